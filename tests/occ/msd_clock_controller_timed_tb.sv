// ----------------------------------------------------------------------------
// msd_clock_controller_timed_tb.sv  Capture pulses at the controllers and clock pins
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module msd_clock_controller_timed_tb;

  // ==========================================================================
  // Clocks and figures
  // ==========================================================================

  localparam real RD_PERIOD   = 10.0;
  localparam real CORE_PERIOD = 12.0;
  localparam real SCAN_PERIOD = 40.0;
  localparam real RD_START    = 1.3;
  localparam real CORE_START  = 4.1;

  // A high or low phase may differ from half the functional period by this
  // much, for the rise and fall delays that differ along a tree. A glitch is
  // far shorter. Rising edges pass the same arcs each time, so their spacing
  // keeps the period to the picosecond.
  localparam real PHASE_TOLERANCE = 0.5;
  localparam real EDGE_TOLERANCE  = 0.01;

  // Longer than any insertion delay, so that each window sees its own edges
  localparam real SETTLE = 8.0;

  reg clk_rd       = 1'b0;
  reg clk_core     = 1'b0;
  reg scan_clk     = 1'b0;
  reg test_mode    = 1'b0;
  reg scan_en      = 1'b0;
  reg trigger_rd   = 1'b0;
  reg trigger_core = 1'b0;

  // ==========================================================================
  // Controllers under test
  // ==========================================================================

`ifdef NETLIST
  `include "probe_count.vh"

  aizawl_msd_clock_network dut (
    .clk_rd           (clk_rd),
    .clk_core         (clk_core),
    .scan_clk         (scan_clk),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .occ_trigger_rd   (trigger_rd),
    .occ_trigger_core (trigger_core)
  );

  wire out_rd   = dut.\u_clock_rd/u_mux/u_cell .X;
  wire out_core = dut.\u_clock_core/u_mux/u_cell .X;
`else
  localparam int PROBES = 2;

  wire out_rd;
  wire out_core;

  msd_clock_controller rd_controller (
    .clk_func  (clk_rd),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .trigger   (trigger_rd),
    .clk_out   (out_rd)
  );

  msd_clock_controller core_controller (
    .clk_func  (clk_core),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .trigger   (trigger_core),
    .clk_out   (out_core)
  );
`endif

  // The two functional clocks start out of phase and never share an edge
  initial begin : clock_rd
    #(RD_START);
    forever begin
      clk_rd = 1'b1;
      #(RD_PERIOD / 2.0);
      clk_rd = 1'b0;
      #(RD_PERIOD / 2.0);
    end
  end

  initial begin : clock_core
    #(CORE_START);
    forever begin
      clk_core = 1'b1;
      #(CORE_PERIOD / 2.0);
      clk_core = 1'b0;
      #(CORE_PERIOD / 2.0);
    end
  end

  function automatic real period_of(input int domain);
    return (domain == 0) ? RD_PERIOD : CORE_PERIOD;
  endfunction

  function automatic string domain_name(input int domain);
    return (domain == 0) ? "clk_rd" : "clk_core";
  endfunction

  // Time since the last rising edge of the domain's clock at its port
  function automatic real since_source(input int domain, input real now);
    real start;
    real period;
    start  = (domain == 0) ? RD_START : CORE_START;
    period = period_of(domain);
    return (now - start) - period * $floor((now - start + 0.0005) / period);
  endfunction

  // Rising edges of the domain's clock at its port in [start, stop)
  function automatic int source_rises(input int domain, input real start, input real stop);
    real edge_time;
    int  count;
    edge_time = start - since_source(domain, start);
    if (edge_time < start - 0.001)
      edge_time = edge_time + period_of(domain);
    count = 0;
    while (edge_time < stop) begin
      count = count + 1;
      edge_time = edge_time + period_of(domain);
    end
    return count;
  endfunction

  // ==========================================================================
  // Probe records
  // ==========================================================================

  int    probe_domain    [0:PROBES-1];
  string probe_name      [0:PROBES-1];
  real   last_rise       [0:PROBES-1];
  real   last_fall       [0:PROBES-1];
  int    phases          [0:PROBES-1];
  int    narrow          [0:PROBES-1];
  int    unknown         [0:PROBES-1];
  real   narrowest       [0:PROBES-1];
  real   latency         [0:PROBES-1];
  real   shift_latency   [0:PROBES-1];

  // capture window
  int    window_rises    [0:PROBES-1];
  int    window_falls    [0:PROBES-1];
  real   rise_1          [0:PROBES-1];
  real   rise_2          [0:PROBES-1];
  real   fall_1          [0:PROBES-1];
  real   fall_2          [0:PROBES-1];

  // func and shift windows
  int    func_rises      [0:PROBES-1];
  int    func_spacing    [0:PROBES-1];
  real   func_last       [0:PROBES-1];
  int    shift_rises     [0:PROBES-1];
  int    shift_falls     [0:PROBES-1];
  int    quiet_edges     [0:PROBES-1];

  // figures over every trigger
  int    pulses_min      [0:PROBES-1];
  int    pulses_max      [0:PROBES-1];
  real   high_min        [0:PROBES-1];
  real   high_max        [0:PROBES-1];
  real   spacing_min     [0:PROBES-1];
  real   spacing_max     [0:PROBES-1];
  real   gap_min         [0:PROBES-1];
  real   gap_max         [0:PROBES-1];

  bit    watching        = 1'b0;
  bit    measuring       = 1'b0;
  bit    capture_open    = 1'b0;
  bit    func_open       = 1'b0;
  bit    shift_open      = 1'b0;
  bit    measuring_shift = 1'b0;
  bit    quiet_open      = 1'b0;
  real   func_start      = 0.0;
  real   func_stop       = 1.0e9;
  real   scan_rise       = -1.0e9;
  int    scan_rises      = 0;
  int    scan_falls      = 0;
  int    switches        = 0;
  int    triggers        [0:1];
  int    shift_extra     [0:1];
  int    switch_edges    [0:1];
  int    reported        = 0;
  int    passed          = 0;
  int    failed          = 0;

  function automatic real minimum_phase(input int domain);
    return period_of(domain) / 2.0 - PHASE_TOLERANCE;
  endfunction

  // Every phase of every probe must last at least half of the functional
  // period, whatever the mode, so that no glitch passes unseen.
  task automatic watch(input int probe, input logic value, input real now);
    real width;
    if (!watching)
      return;
    width = (value === 1'b1) ? now - last_fall[probe] : now - last_rise[probe];
    phases[probe] = phases[probe] + 1;
    if (width < narrowest[probe])
      narrowest[probe] = width;
    if (width < minimum_phase(probe_domain[probe])) begin
      narrow[probe] = narrow[probe] + 1;
      if (reported < 20) begin
        reported = reported + 1;
        $display("  %s %s phase of %0.3f ns ending at %0.3f ns", probe_name[probe],
                 (value === 1'b1) ? "low" : "high", width, now);
      end
    end
  endtask

  task automatic probe_edge(input int probe, input logic value);
    real now;
    int  domain;
    now    = $realtime;
    domain = probe_domain[probe];
    if (value !== 1'b0 && value !== 1'b1) begin
      if (watching)
        unknown[probe] = unknown[probe] + 1;
      return;
    end
    watch(probe, value, now);

    // A falling edge of scan_clk may still be on its way down the tree
    // when a quiet window opens, so only rising edges count there.
    if (quiet_open && value === 1'b1)
      quiet_edges[probe] = quiet_edges[probe] + 1;

    if (value === 1'b1) begin
      if (measuring && latency[probe] < 0.0)
        latency[probe] = since_source(domain, now);
      if (measuring_shift && shift_latency[probe] < 0.0)
        shift_latency[probe] = now - scan_rise;
      if (capture_open) begin
        window_rises[probe] = window_rises[probe] + 1;
        if (window_rises[probe] == 1)
          rise_1[probe] = now;
        else if (window_rises[probe] == 2)
          rise_2[probe] = now;
      end
      if (func_open && now >= func_start + latency[probe] && now < func_stop + latency[probe]) begin
        func_rises[probe] = func_rises[probe] + 1;
        if (func_last[probe] > 0.0 && (now - func_last[probe] - period_of(domain) > EDGE_TOLERANCE ||
                                       period_of(domain) - (now - func_last[probe]) > EDGE_TOLERANCE))
          func_spacing[probe] = func_spacing[probe] + 1;
        func_last[probe] = now;
      end
      if (shift_open)
        shift_rises[probe] = shift_rises[probe] + 1;
      last_rise[probe] = now;
    end
    else begin
      if (capture_open) begin
        window_falls[probe] = window_falls[probe] + 1;
        if (window_falls[probe] == 1)
          fall_1[probe] = now;
        else if (window_falls[probe] == 2)
          fall_2[probe] = now;
      end
      if (shift_open)
        shift_falls[probe] = shift_falls[probe] + 1;
      last_fall[probe] = now;
    end
  endtask

  always @(out_rd)
    probe_edge(0, out_rd);

  always @(out_core)
    probe_edge(1, out_core);

`ifdef NETLIST
  `include "probes.vh"
`endif

  // ==========================================================================
  // Checks
  // ==========================================================================

  task automatic report(input bit ok, input string name, input string detail);
    if (ok) begin
      passed = passed + 1;
      $display("PASS %s: %s", name, detail);
    end
    else begin
      failed = failed + 1;
      $display("FAIL %s: %s", name, detail);
    end
  endtask

  function automatic bit near(input real a, input real b, input real tolerance);
    return (a - b <= tolerance) && (b - a <= tolerance);
  endfunction

  function automatic int pins_of(input int domain);
    int count;
    count = 0;
    for (int p = 2; p < PROBES; p++)
      if (probe_domain[p] == domain)
        count = count + 1;
    return count;
  endfunction

  // ==========================================================================
  // Tester actions
  // ==========================================================================

  task automatic scan_pulses(input int count);
    for (int i = 0; i < count; i++) begin
      #(SCAN_PERIOD / 2.0);
      scan_rise = $realtime;
      scan_rises = scan_rises + 1;
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2.0);
      scan_falls = scan_falls + 1;
      scan_clk = 1'b0;
    end
  endtask

  task automatic pulse_trigger(input int domain, input real width);
    if (domain == 0)
      trigger_rd = 1'b1;
    else
      trigger_core = 1'b1;
    #(width);
    trigger_rd = 1'b0;
    trigger_core = 1'b0;
  endtask

  // Mode ports change only while scan_clk is low and no capture window is
  // open. Between two test modes no probe may move.
  task automatic switch_mode(input logic mode, input logic enable, input real offset);
    bit quiet;
    #(offset);
    quiet = test_mode && mode;
    test_mode = mode;
    scan_en   = enable;
    switches  = switches + 1;
    if (quiet) begin
      for (int p = 0; p < PROBES; p++)
        quiet_edges[p] = 0;
      quiet_open = 1'b1;
    end
    #(SCAN_PERIOD);
    if (quiet) begin
      quiet_open = 1'b0;
      for (int p = 0; p < PROBES; p++)
        switch_edges[probe_domain[p]] += quiet_edges[p];
    end
  endtask

  // ==========================================================================
  // Check sequences
  // ==========================================================================

  // In func every probe repeats its domain's clock, one rising edge for each
  // at the port, a period apart, late by the probe's own insertion delay.
  task automatic check_func(input string when);
    int expected [0:1];
    int faults   [0:1];
    for (int p = 0; p < PROBES; p++) begin
      func_rises[p]   = 0;
      func_spacing[p] = 0;
      func_last[p]    = -1.0;
    end
    func_start = $realtime;
    func_stop  = 1.0e9;
    func_open  = 1'b1;
    scan_pulses(6);
    func_stop = $realtime;
    #(SETTLE);
    func_open = 1'b0;

    for (int d = 0; d < 2; d++) begin
      expected[d] = source_rises(d, func_start, func_stop);
      faults[d]   = 0;
    end
    for (int p = 0; p < PROBES; p++) begin
      int d;
      d = probe_domain[p];
      if (func_rises[p] != expected[d] || func_spacing[p] != 0) begin
        faults[d] = faults[d] + 1;
        if (faults[d] <= 3)
          $display("  %s: %0d rising edges, %0d off the period", probe_name[p], func_rises[p], func_spacing[p]);
      end
    end
    for (int d = 0; d < 2; d++)
      report(faults[d] == 0, {"func ", domain_name(d), " ", when},
             $sformatf("%0d rising edges a period apart at the output and at %0d clock pins, %0d probes off",
                       expected[d], pins_of(d), faults[d]));
  endtask

  // One trigger edge must give two pulses of the functional clock's shape
  // at the controller's output and at every clock pin of its domain, and
  // none in the other domain.
  task automatic check_capture(input int domain, input real offset, input string when);
    real   trigger_time;
    real   period;
    real   half;
    real   high;
    real   spacing;
    real   gap;
    int    bad;
    int    other_edges;
    int    first_bad;
    string name;

    period = period_of(domain);
    half   = period / 2.0;
    name   = {"capture ", domain_name(domain), " ", when};
    for (int p = 0; p < PROBES; p++) begin
      window_rises[p] = 0;
      window_falls[p] = 0;
    end

    #(offset);
    trigger_time = $realtime;
    capture_open = 1'b1;
    pulse_trigger(domain, 4.0 * period);
    #(12.0 * period);
    capture_open = 1'b0;
    triggers[domain] = triggers[domain] + 1;

    bad         = 0;
    other_edges = 0;
    first_bad   = -1;
    for (int p = 0; p < PROBES; p++) begin
      bit ok;
      if (probe_domain[p] != domain) begin
        other_edges = other_edges + window_rises[p] + window_falls[p];
        continue;
      end
      if (window_rises[p] < pulses_min[p])
        pulses_min[p] = window_rises[p];
      if (window_rises[p] > pulses_max[p])
        pulses_max[p] = window_rises[p];
      ok = window_rises[p] == 2 && window_falls[p] == 2;
      if (ok) begin
        spacing = rise_2[p] - rise_1[p];
        gap     = rise_1[p] - trigger_time;
        for (int k = 0; k < 2; k++) begin
          high = (k == 0) ? fall_1[p] - rise_1[p] : fall_2[p] - rise_2[p];
          ok = ok && high >= half - PHASE_TOLERANCE && high <= half + PHASE_TOLERANCE;
          if (high < high_min[p])
            high_min[p] = high;
          if (high > high_max[p])
            high_max[p] = high;
        end
        ok = ok && near(spacing, period, EDGE_TOLERANCE) && rise_2[p] - fall_1[p] >= half - PHASE_TOLERANCE;
        if (spacing < spacing_min[p])
          spacing_min[p] = spacing;
        if (spacing > spacing_max[p])
          spacing_max[p] = spacing;
        if (gap < gap_min[p])
          gap_min[p] = gap;
        if (gap > gap_max[p])
          gap_max[p] = gap;
      end
      if (!ok) begin
        bad = bad + 1;
        if (first_bad < 0)
          first_bad = p;
      end
    end

    if (bad == 0)
      report(1'b1, name,
             $sformatf("2 pulses at the output and at %0d clock pins; output high %0.3f and %0.3f ns, rising edges %0.3f ns apart, first %0.3f ns after the trigger",
                       pins_of(domain), fall_1[domain] - rise_1[domain], fall_2[domain] - rise_2[domain],
                       rise_2[domain] - rise_1[domain], rise_1[domain] - trigger_time));
    else
      report(1'b0, name,
             $sformatf("%0d of %0d probes off; %s has %0d rising and %0d falling edges after one trigger edge, 2 pulses of %0.1f ns high expected",
                       bad, pins_of(domain) + 1, probe_name[first_bad], window_rises[first_bad],
                       window_falls[first_bad], half));
    report(other_edges == 0, {name, " other domain"},
           $sformatf("%0d edges in the untriggered domain", other_edges));
  endtask

  // In shift every probe follows scan_clk, and triggers reach nothing
  task automatic check_shift;
    int rises;
    int falls;
    int extra [0:1];

    for (int p = 0; p < PROBES; p++) begin
      shift_rises[p] = 0;
      shift_falls[p] = 0;
    end
    rises = scan_rises;
    falls = scan_falls;
    shift_open = 1'b1;
    measuring_shift = 1'b1;
    fork
      scan_pulses(10);
      begin
        #(37.3);
        pulse_trigger(0, 4.0 * RD_PERIOD);
        #(61.7);
        pulse_trigger(1, 4.0 * CORE_PERIOD);
        #(83.1);
        pulse_trigger(0, 4.0 * RD_PERIOD);
        pulse_trigger(1, 4.0 * CORE_PERIOD);
      end
    join
    #(SETTLE);
    shift_open = 1'b0;
    measuring_shift = 1'b0;
    rises = scan_rises - rises;
    falls = scan_falls - falls;

    extra[0] = 0;
    extra[1] = 0;
    for (int p = 0; p < PROBES; p++) begin
      int d;
      d = probe_domain[p];
      extra[d] = extra[d] + (shift_rises[p] > rises ? shift_rises[p] - rises : rises - shift_rises[p]) +
                 (shift_falls[p] > falls ? shift_falls[p] - falls : falls - shift_falls[p]);
    end
    for (int d = 0; d < 2; d++) begin
      shift_extra[d] = shift_extra[d] + extra[d];
      report(extra[d] == 0, {"shift ", domain_name(d), " scan_clk passes"},
             $sformatf("%0d scan_clk pulses, triggers given; %0d edges more or fewer over the output and %0d clock pins",
                       rises, extra[d], pins_of(d)));
    end

    // scan_clk held low
    for (int p = 0; p < PROBES; p++)
      quiet_edges[p] = 0;
    quiet_open = 1'b1;
    #(23.9);
    pulse_trigger(0, 4.0 * RD_PERIOD);
    #(17.2);
    pulse_trigger(1, 4.0 * CORE_PERIOD);
    #(300.0);
    quiet_open = 1'b0;
    extra[0] = 0;
    extra[1] = 0;
    for (int p = 0; p < PROBES; p++)
      extra[probe_domain[p]] += quiet_edges[p];
    for (int d = 0; d < 2; d++) begin
      shift_extra[d] = shift_extra[d] + extra[d];
      report(extra[d] == 0, {"shift ", domain_name(d), " no functional pulse"},
             $sformatf("%0d rising edges over the output and %0d clock pins in 400 ns with scan_clk low and triggers given",
                       extra[d], pins_of(d)));
    end
  endtask

  // ==========================================================================
  // Figures
  // ==========================================================================

  string source = "RTL";
  string table_path = "";
  int    table_file;

  function automatic string span(input real low, input real high);
    if (low > 1.0e8)
      return "-\t-";
    return $sformatf("%0.3f\t%0.3f", low, high);
  endfunction

  // One row for a set of probes of one domain
  task automatic write_row(input int domain, input string point, input int first, input int last, input bit pins_only);
    int  count;
    int  pulses_low;
    int  pulses_high;
    int  glitches;
    real values [0:11];
    count       = 0;
    pulses_low  = 1000;
    pulses_high = 0;
    glitches    = 0;
    for (int k = 0; k < 12; k += 2) begin
      values[k]     = 1.0e9;
      values[k + 1] = -1.0e9;
    end
    for (int p = first; p <= last; p++) begin
      if (probe_domain[p] != domain || (pins_only && p < 2))
        continue;
      count = count + 1;
      pulses_low  = pulses_min[p] < pulses_low ? pulses_min[p] : pulses_low;
      pulses_high = pulses_max[p] > pulses_high ? pulses_max[p] : pulses_high;
      glitches    = glitches + narrow[p] + unknown[p];
      if (high_min[p] < values[0])     values[0]  = high_min[p];
      if (high_max[p] > values[1])     values[1]  = high_max[p];
      if (spacing_min[p] < values[2])  values[2]  = spacing_min[p];
      if (spacing_max[p] > values[3])  values[3]  = spacing_max[p];
      if (gap_min[p] < values[4])      values[4]  = gap_min[p];
      if (gap_max[p] > values[5])      values[5]  = gap_max[p];
      if (narrowest[p] < values[6])    values[6]  = narrowest[p];
      if (narrowest[p] > values[7])    values[7]  = narrowest[p];
      if (latency[p] < values[8])      values[8]  = latency[p];
      if (latency[p] > values[9])      values[9]  = latency[p];
      if (shift_latency[p] < values[10]) values[10] = shift_latency[p];
      if (shift_latency[p] > values[11]) values[11] = shift_latency[p];
    end
    $fdisplay(table_file, "%s\t%s\t%s\t%0d\t%0d\t%0d\t%0d\t%s\t%s\t%s\t%0.3f\t%0d\t%0d\t%0d\t%s\t%s",
              source, domain_name(domain), point, count, triggers[domain], pulses_low, pulses_high,
              span(values[0], values[1]), span(values[2], values[3]), span(values[4], values[5]),
              values[6], glitches, shift_extra[domain], switch_edges[domain],
              span(values[8], values[9]), span(values[10], values[11]));
  endtask

  // The output, the earliest and the latest clock pin in func, the first
  // SRAM clock pin, and every clock pin together
  task automatic write_table;
    table_file = $fopen(table_path, "w");
    if (table_file == 0)
      $fatal(1, "cannot write %s", table_path);
    $fdisplay(table_file, "source\tdomain\tpoint\tprobes\ttriggers\tpulses_min\tpulses_max\thigh_min_ns\thigh_max_ns\tspacing_min_ns\tspacing_max_ns\tgap_min_ns\tgap_max_ns\tnarrowest_phase_ns\tglitches\tshift_extra_edges\tswitch_edges\tinsertion_min_ns\tinsertion_max_ns\tshift_insertion_min_ns\tshift_insertion_max_ns");
    for (int d = 0; d < 2; d++) begin
      int    earliest;
      int    latest;
      int    sram;
      string name;
      write_row(d, "controller output", d, d, 1'b0);
      if (PROBES <= 2)
        continue;
      earliest = -1;
      latest   = -1;
      sram     = -1;
      for (int p = 2; p < PROBES; p++) begin
        if (probe_domain[p] != d)
          continue;
        if (earliest < 0 || latency[p] < latency[earliest])
          earliest = p;
        if (latest < 0 || latency[p] > latency[latest])
          latest = p;
        name = probe_name[p];
        if (sram < 0 && name.len() > 5 && name.substr(name.len() - 5, name.len() - 1) == "/clk0")
          sram = p;
      end
      write_row(d, {"earliest pin ", probe_name[earliest]}, earliest, earliest, 1'b1);
      write_row(d, {"latest pin ", probe_name[latest]}, latest, latest, 1'b1);
      if (sram >= 0)
        write_row(d, {"SRAM pin ", probe_name[sram]}, sram, sram, 1'b1);
      write_row(d, "every clock pin", 2, PROBES - 1, 1'b1);
    end
    $fclose(table_file);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : run
    string sdf;
    if (!$value$plusargs("table=%s", table_path))
      $fatal(1, "no +table=FILE for the figures");
    if (!$value$plusargs("source=%s", source))
      source = "RTL";
`ifdef NETLIST
    if (!$value$plusargs("sdf=%s", sdf))
      $fatal(1, "no +sdf=FILE for the netlist run");
    if (sdf != "none")
      $sdf_annotate(sdf, dut);
`endif

    probe_domain[0] = 0;
    probe_domain[1] = 1;
    probe_name[0]   = "u_clock_rd output";
    probe_name[1]   = "u_clock_core output";
    for (int p = 0; p < PROBES; p++) begin
      last_rise[p]     = -1000.0;
      last_fall[p]     = -1000.0;
      phases[p]        = 0;
      narrow[p]        = 0;
      unknown[p]       = 0;
      narrowest[p]     = 1.0e9;
      latency[p]       = -1.0;
      shift_latency[p] = -1.0;
      pulses_min[p]    = 1000;
      pulses_max[p]    = 0;
      high_min[p]      = 1.0e9;
      high_max[p]      = -1.0e9;
      spacing_min[p]   = 1.0e9;
      spacing_max[p]   = -1.0e9;
      gap_min[p]       = 1.0e9;
      gap_max[p]       = -1.0e9;
    end
    for (int d = 0; d < 2; d++) begin
      triggers[d]     = 0;
      shift_extra[d]  = 0;
      switch_edges[d] = 0;
    end

    // settle in func, then the insertion delay of every probe
    #(200.0);
    watching = 1'b1;
    measuring = 1'b1;
    #(3.0 * CORE_PERIOD);
    measuring = 1'b0;

    check_func("at start");

    // capture
    switch_mode(1'b1, 1'b0, 3.7);
    check_capture(0, 0.0, "trigger 1");
    check_capture(0, 3.3, "trigger 2");
    check_capture(0, 7.9, "trigger 3");
    check_capture(1, 0.0, "trigger 1");
    check_capture(1, 2.9, "trigger 2");
    check_capture(1, 8.3, "trigger 3");

    // shift and back
    switch_mode(1'b1, 1'b1, 1.1);
    check_shift();
    switch_mode(1'b1, 1'b0, 5.3);
    check_capture(0, 1.9, "after shift");
    check_capture(1, 4.4, "after shift");
    switch_mode(1'b1, 1'b1, 6.6);
    scan_pulses(3);
    switch_mode(1'b1, 1'b0, 2.2);

    // back to func
    switch_mode(1'b0, 1'b0, 9.1);
    check_func("after test");
    switch_mode(1'b1, 1'b0, 4.8);
    switch_mode(1'b0, 1'b0, 7.6);
    check_func("after a second capture entry");

    // further switches across the functional clocks' phases
    for (int k = 0; k < 12; k++) begin
      switch_mode(1'b1, 1'b0, 0.9 * k);
      switch_mode(1'b1, 1'b1, 1.3 * k);
      scan_pulses(2);
      switch_mode(1'b1, 1'b0, 0.7 * k);
      switch_mode(1'b0, 1'b0, 1.1 * k);
    end
    check_func("after the switch series");

    // glitch watch over every switch above
    for (int d = 0; d < 2; d++) begin
      int  glitches;
      int  unknowns;
      int  count;
      real narrowest_phase;
      glitches = 0;
      unknowns = 0;
      count    = 0;
      narrowest_phase = 1.0e9;
      for (int p = 0; p < PROBES; p++) begin
        if (probe_domain[p] != d)
          continue;
        glitches = glitches + narrow[p];
        unknowns = unknowns + unknown[p];
        count    = count + phases[p];
        if (narrowest[p] < narrowest_phase)
          narrowest_phase = narrowest[p];
      end
      report(glitches == 0 && unknowns == 0, {"switching ", domain_name(d), " no glitch"},
             $sformatf("%0d phases over %0d mode changes at the output and %0d clock pins, %0d narrower than %0.2f ns, narrowest %0.3f ns, %0d unknown",
                       count, switches, pins_of(d), glitches, minimum_phase(d), narrowest_phase, unknowns));
      report(switch_edges[d] == 0, {"switching ", domain_name(d), " between test modes"},
             $sformatf("%0d rising edges while capture and shift changed places", switch_edges[d]));
    end

    write_table();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "clock controller checks failed");
    $finish;
  end

endmodule
