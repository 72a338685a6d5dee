// ----------------------------------------------------------------------------
// fifo_reset_tb.sv  Event FIFO reset of one side in mid-traffic
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module fifo_reset_tb;

  // ==========================================================================
  // Sweep
  // ==========================================================================

  localparam real RD_PERIOD    = 10.0;
  localparam real CORE_PERIOD  = 12.0;
  localparam int  PHASES       = 8;
  localparam int  OFFSETS      = 10;
  localparam int  SKEWS        = 4;
  localparam int  WIDTHS       = 2;
  localparam int  FILLS        = 2;
  localparam real START_AT     = 350.0;
  localparam real PAUSE_AT     = 450.0;
  localparam real RESUME_AT    = 650.0;
  localparam real TRAFFIC_TIME = 1500.0;
  localparam real DRAIN_TIME   = 600.0;
  localparam int  WRITE_RATE   = 45;
  localparam int  READ_RATE    = 60;
  localparam int  MIN_PASSED   = 40;
  localparam int  RECORDS      = 4096;
  localparam int  SHOWN        = 20;
  localparam int  FLUSH_EDGES  = 6;

  // The edges of a 10 ns and a 12 ns clock repeat their relative positions
  // every 2 ns of phase and every 60 ns of time, so these phases and reset
  // offsets cover both periods. No phase or offset puts two events on the
  // same instant.
  real phase_list  [PHASES]  = '{0.05, 0.30, 0.55, 0.80, 1.05, 1.30, 1.55, 1.80};
  real offset_list [OFFSETS] = '{0.37, 6.47, 12.57, 18.67, 24.77, 30.87, 36.97, 43.07, 49.17, 55.27};
  real width_list  [WIDTHS]  = '{1.0, 150.0};
  string skew_name [SKEWS]   = '{"none", "pointer", "ready-late", "hold-late"};
  string fill_name [FILLS]   = '{"paused", "steady"};

  // Read by the synchronizer model
  logic [1:0] handshake_late     = 2'b00;
  bit         pointer_metastable = 1'b0;
  real        metastable_window  = 0.5;
  int         late_handshake     = 0;
  int         late_pointer       = 0;

  // ==========================================================================
  // Clocks, resets and the FIFO
  // ==========================================================================

  logic        clk_rd         = 1'b0;
  logic        clk_core       = 1'b0;
  bit          clocks_on      = 1'b0;
  real         core_phase     = 0.0;
  logic        rst_rd_port_n  = 1'b0;
  logic        rst_core_port_n = 1'b0;
  logic        rst_write_n;
  logic        rst_read_n;
  logic        write_valid    = 1'b0;
  logic [63:0] write_data     = '0;
  logic [15:0] rd_records;
  logic [15:0] rd_drops;
  logic        read_want      = 1'b0;
  logic        read_pop;
  logic        read_empty;
  logic [63:0] read_data;
  logic        rd_reset_seen;

  initial begin : clock_rd
    forever begin
      wait (clocks_on);
      while (clocks_on) begin
        clk_rd = 1'b1;
        #(RD_PERIOD / 2.0);
        clk_rd = 1'b0;
        #(RD_PERIOD / 2.0);
      end
    end
  end

  initial begin : clock_core
    forever begin
      wait (clocks_on);
      #(core_phase);
      while (clocks_on) begin
        clk_core = 1'b1;
        #(CORE_PERIOD / 2.0);
        clk_core = 1'b0;
        #(CORE_PERIOD / 2.0);
      end
    end
  end

  msd_reset_sync u_reset_rd (
    .clk        (clk_rd),
    .rst_port_n (rst_rd_port_n),
    .test_mode  (1'b0),
    .rst_n      (rst_write_n)
  );

  msd_reset_sync u_reset_core (
    .clk        (clk_core),
    .rst_port_n (rst_core_port_n),
    .test_mode  (1'b0),
    .rst_n      (rst_read_n)
  );

  // The track writer pops in the same cycle that it sees an entry
  assign read_pop = read_want & ~read_empty;

  msd_event_fifo dut (
    .clk_write     (clk_rd),
    .rst_write_n   (rst_write_n),
    .write_valid   (write_valid),
    .write_data    (write_data),
    .write_lost    (1'b0),
    .rd_records    (rd_records),
    .rd_drops      (rd_drops),
    .clk_read      (clk_core),
    .rst_read_n    (rst_read_n),
    .read_pop      (read_pop),
    .read_empty    (read_empty),
    .read_data     (read_data),
    .rd_reset_seen (rd_reset_seen)
  );

  // ==========================================================================
  // Record book
  // ==========================================================================

  // Outcome of each record offered to the write side
  typedef enum int {
    UNSENT,
    REQUIRED,
    OPTIONAL,
    DROPPED
  } state_t;

  state_t state     [RECORDS];
  bit     delivered [RECORDS];
  bit     after_reset [RECORDS];
  bit     taken     [RECORDS];

  int  case_number   = 0;
  int  next_sequence = 0;
  int  last_sequence = -1;
  bit  traffic       = 1'b0;
  bit  read_paused   = 1'b0;
  bit  reset_applied = 1'b0;
  bit  read_side     = 1'b0;
  real released_at   = 0.0;

  // Per-case findings
  int    errors;
  int    lost;
  int    duplicates;
  int    disorders;
  int    corrupt;
  int    dropped_delivered;
  int    miscounts;
  int    empty_faults;
  int    passed_after;
  int    accepted_count;
  int    turned_away;
  int    flush_counted;
  int    flush_rises;
  int    flushed;
  int    occupancy;
  real   recovery;
  string first_error;

  // Sweep totals
  int  passed         = 0;
  int  failed         = 0;
  int  shown          = 0;
  int  total_required = 0;
  int  total_optional = 0;
  int  total_optional_delivered = 0;
  int  total_dropped  = 0;
  int  total_flushed  = 0;
  int  flushed_max    = 0;
  int  occupancy_min  = 99;
  int  occupancy_max  = -1;
  int  steady_max     = -1;
  real recovery_max   = 0.0;

  function automatic logic [63:0] record_word(input int sequence_number);
    logic [15:0] check;
    check = 16'(sequence_number * 40503 + case_number * 977) ^ 16'h5a3c;
    return {1'b0, 15'(case_number), check, 32'(sequence_number)};
  endfunction

  task automatic error(input string message);
    errors = errors + 1;
    if (first_error == "")
      first_error = $sformatf("%s at %0.2f ns", message, $realtime);
  endtask

  // ==========================================================================
  // Write side
  // ==========================================================================

  // The builder is reset with the write side and offers nothing in its
  // reset. A record's outcome shows in RD_RECORDS or RD_DROPS one edge after
  // it is offered. The entries that a read-side reset flushes are added to
  // RD_DROPS in one step within FLUSH_EDGES clk_rd edges of the reset.
  bit         offered       = 1'b0;
  int         offered_number;
  int         drops_then    = 0;
  int         records_then  = 0;
  bit         write_reset_between = 1'b0;
  int         read_reset_edges = 1000;
  logic       write_reset_was = 1'b0;

  // Both counters restart with the write side
  always @(negedge rst_write_n) begin
    write_reset_between = 1'b1;
    accepted_count      = 0;
    turned_away         = 0;
    flush_counted       = 0;
    for (int i = 0; i < RECORDS; i++)
      taken[i] = 1'b0;
  end

  always @(negedge rst_read_n)
    read_reset_edges = 0;

  always @(posedge clk_rd) begin : write_monitor
    int drops_now;
    int records_now;
    int drops_rise;
    int records_rise;
    int flush_rise;
    drops_now   = rd_drops;
    records_now = rd_records;
    if (read_reset_edges < 1000)
      read_reset_edges = read_reset_edges + 1;

    // outcome of the record offered at the previous edge
    if (write_reset_between) begin
      if (offered)
        state[offered_number] = OPTIONAL;
    end else begin
      drops_rise   = int'(16'(drops_now - drops_then));
      records_rise = int'(16'(records_now - records_then));
      flush_rise   = drops_rise;
      if (offered && records_rise == 1) begin
        taken[offered_number] = 1'b1;
        accepted_count = accepted_count + 1;
        // Two synchronizer stages and one edge of skew before the write
        // side can see a read-side reset
        if (read_reset_edges <= 4)
          state[offered_number] = OPTIONAL;
        else
          state[offered_number] = REQUIRED;
      end else if (offered && records_rise == 0) begin
        state[offered_number] = DROPPED;
        turned_away = turned_away + 1;
        flush_rise  = drops_rise - 1;
      end else if (records_rise != 0) begin
        miscounts = miscounts + 1;
        error($sformatf("RD_RECORDS went from %0d to %0d %s", records_then, records_now,
                        offered ? "for one record" : "with no record offered"));
        if (offered)
          state[offered_number] = OPTIONAL;
      end
      if (flush_rise < 0 || flush_rise > 16) begin
        miscounts = miscounts + 1;
        error($sformatf("RD_DROPS went from %0d to %0d %s", drops_then, drops_now,
                        offered ? "for one record" : "with no record offered"));
      end else if (flush_rise > 0) begin
        flush_rises   = flush_rises + 1;
        flush_counted = flush_counted + flush_rise;
        if (!(read_side && reset_applied) || read_reset_edges > FLUSH_EDGES || flush_rises > 1) begin
          miscounts = miscounts + 1;
          error($sformatf("RD_DROPS went from %0d to %0d, %0d more than the records turned away, %0d edges after a read-side reset",
                          drops_then, drops_now, flush_rise, read_reset_edges));
        end
      end
    end
    drops_then          = drops_now;
    records_then        = records_now;
    write_reset_between = 1'b0;

    // record offered at this edge
    offered = write_valid & rst_write_n;
    offered_number = next_sequence - 1;
  end

  // Inputs change on the falling edge, first cycle out of reset included
  always @(negedge clk_rd) begin : write_driver
    bit first;
    first = rst_write_n & ~write_reset_was;
    write_reset_was = rst_write_n;
    if (traffic && rst_write_n && (first || $urandom % 100 < WRITE_RATE) && next_sequence < RECORDS) begin
      write_valid   = 1'b1;
      write_data    = record_word(next_sequence);
      after_reset[next_sequence] = reset_applied;
      next_sequence = next_sequence + 1;
    end else begin
      write_valid = 1'b0;
      write_data  = '0;
    end
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  logic read_reset_was = 1'b0;
  int   write_reset_edges = 0;

  always @(posedge clk_core) begin : read_monitor
    int number;

    // A write-side reset must empty the read side within the synchronizer
    // delay plus one edge of skew
    if (!rst_write_n)
      write_reset_edges = write_reset_edges + 1;
    else
      write_reset_edges = 0;
    if ((!rst_read_n || write_reset_edges >= 4) && read_empty !== 1'b1) begin
      empty_faults = empty_faults + 1;
      error("read side not empty while a side is in reset");
    end

    if (rst_read_n && read_pop === 1'b1) begin
      number = int'(read_data[31:0]);
      if (read_data[63] !== 1'b0 || read_data[62:48] !== 15'(case_number) ||
          number < 0 || number >= next_sequence || read_data !== record_word(number)) begin
        corrupt = corrupt + 1;
        error($sformatf("record %h is not one that was written", read_data));
      end else begin
        if (delivered[number]) begin
          duplicates = duplicates + 1;
          error($sformatf("record %0d read twice", number));
        end else if (number <= last_sequence) begin
          disorders = disorders + 1;
          error($sformatf("record %0d read after record %0d", number, last_sequence));
        end
        if (state[number] == DROPPED) begin
          dropped_delivered = dropped_delivered + 1;
          error($sformatf("record %0d was counted as dropped and read", number));
        end
        if (reset_applied && after_reset[number] && passed_after == 0)
          recovery = $realtime - released_at;
        if (reset_applied && after_reset[number])
          passed_after = passed_after + 1;
        delivered[number] = 1'b1;
        if (number > last_sequence)
          last_sequence = number;
      end
    end
  end

  always @(negedge clk_core) begin : read_driver
    bit first;
    first = rst_read_n & ~read_reset_was;
    read_reset_was = rst_read_n;
    read_want = rst_read_n && !read_paused && (first || $urandom % 100 < READ_RATE);
  end

  // Records in the FIFO when a reset begins may be lost
  task automatic mark_in_flight();
    occupancy = 0;
    for (int i = 0; i < next_sequence; i++) begin
      if (state[i] == REQUIRED && !delivered[i]) begin
        state[i] = OPTIONAL;
        occupancy = occupancy + 1;
      end
    end
  endtask

  // ==========================================================================
  // One case
  // ==========================================================================

  task automatic run_case(input int side, input int skew, input int fill, input real width,
                          input real phase, input real offset);
    real start;
    bit  ok;

    // both sides in reset, clocks stopped
    clocks_on       = 1'b0;
    traffic         = 1'b0;
    read_paused     = 1'b0;
    reset_applied   = 1'b0;
    rst_rd_port_n   = 1'b0;
    rst_core_port_n = 1'b0;
    #(30.0);

    case_number   = case_number + 1;
    next_sequence = 0;
    last_sequence = -1;
    for (int i = 0; i < RECORDS; i++) begin
      state[i]       = UNSENT;
      delivered[i]   = 1'b0;
      after_reset[i] = 1'b0;
      taken[i]       = 1'b0;
    end
    errors            = 0;
    lost              = 0;
    duplicates        = 0;
    disorders         = 0;
    corrupt           = 0;
    dropped_delivered = 0;
    miscounts         = 0;
    empty_faults      = 0;
    passed_after      = 0;
    accepted_count    = 0;
    turned_away       = 0;
    flush_counted     = 0;
    flush_rises       = 0;
    flushed           = 0;
    occupancy         = 0;
    recovery          = 0.0;
    first_error       = "";
    read_reset_edges  = 1000;
    handshake_late     = (skew == 2) ? 2'b10 : (skew == 3) ? 2'b01 : 2'b00;
    pointer_metastable = (skew != 0);
    core_phase         = phase;
    read_side          = (side == 1);

    // start-up of both sides together
    clocks_on = 1'b1;
    start     = $realtime;
    #(31.7);
    rst_rd_port_n   = 1'b1;
    rst_core_port_n = 1'b1;
    #(START_AT - 31.7);
    traffic = 1'b1;

    // fill partly, then read again
    #(PAUSE_AT - START_AT);
    read_paused = (fill == 0);
    #(RESUME_AT - PAUSE_AT);
    read_paused = 1'b0;
    #(offset);

    // one side alone
    mark_in_flight();
    reset_applied = 1'b1;
    if (side == 0)
      rst_rd_port_n = 1'b0;
    else
      rst_core_port_n = 1'b0;
    #(width);
    rst_rd_port_n   = 1'b1;
    rst_core_port_n = 1'b1;
    released_at     = $realtime;

    // traffic after the reset, then a drain
    #(TRAFFIC_TIME);
    traffic = 1'b0;
    #(DRAIN_TIME);

    // every record taken after the reset must have passed
    for (int i = 0; i < next_sequence; i++) begin
      if (state[i] == REQUIRED) begin
        total_required = total_required + 1;
        if (!delivered[i]) begin
          lost = lost + 1;
          error($sformatf("record %0d taken and never read", i));
        end
      end else if (state[i] == OPTIONAL) begin
        total_optional = total_optional + 1;
        if (delivered[i])
          total_optional_delivered = total_optional_delivered + 1;
      end else if (state[i] == DROPPED) begin
        total_dropped = total_dropped + 1;
      end
    end
    if (passed_after < MIN_PASSED)
      error($sformatf("wedged, %0d records passed after the reset", passed_after));
    if (read_empty !== 1'b1)
      error("FIFO not empty after the drain");
    if (rd_records !== 16'(accepted_count)) begin
      miscounts = miscounts + 1;
      error($sformatf("RD_RECORDS %0d against %0d records taken", rd_records, accepted_count));
    end

    // Every record taken since the write side's last reset and never read was
    // flushed by the read-side reset, and RD_DROPS must count each one
    for (int i = 0; i < next_sequence; i++)
      if (taken[i] && !delivered[i])
        flushed = flushed + 1;
    if (flush_counted != flushed) begin
      miscounts = miscounts + 1;
      error($sformatf("RD_DROPS counted %0d flushed records, but %0d records were taken and never read",
                      flush_counted, flushed));
    end
    if (rd_drops !== 16'(turned_away + flushed)) begin
      miscounts = miscounts + 1;
      error($sformatf("RD_DROPS %0d against %0d records turned away and %0d taken and flushed",
                      rd_drops, turned_away, flushed));
    end
    total_flushed = total_flushed + flushed;
    if (flushed > flushed_max)
      flushed_max = flushed;

    ok = (errors == 0);
    if (ok)
      passed = passed + 1;
    else
      failed = failed + 1;
    if (fill == 0 && occupancy < occupancy_min)
      occupancy_min = occupancy;
    if (fill == 0 && occupancy > occupancy_max)
      occupancy_max = occupancy;
    if (fill == 1 && occupancy > steady_max)
      steady_max = occupancy;
    if (recovery > recovery_max)
      recovery_max = recovery;
    if (!ok && shown < SHOWN) begin
      shown = shown + 1;
      $display("FAIL case %0d side %s skew %s fill %s width %0.1f phase %0.2f offset %0.2f: %s (lost %0d, duplicate %0d, out of order %0d, corrupt %0d, dropped read %0d, miscount %0d, not empty %0d, passed after %0d)",
               case_number, side == 0 ? "write" : "read", skew_name[skew], fill_name[fill],
               width, phase, offset,
               first_error, lost, duplicates, disorders, corrupt, dropped_delivered, miscounts,
               empty_faults, passed_after);
    end

    clocks_on = 1'b0;
    #(2.0 * CORE_PERIOD);
  endtask

  // ==========================================================================
  // Sweep
  // ==========================================================================

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    for (int side = 0; side < 2; side++)
      for (int skew = 0; skew < SKEWS; skew++)
        for (int fill = 0; fill < FILLS; fill++)
          for (int w = 0; w < WIDTHS; w++)
            for (int p = 0; p < PHASES; p++)
              for (int o = 0; o < OFFSETS; o++)
                run_case(side, skew, fill, width_list[w], phase_list[p], offset_list[o]);

    $display("records required %0d, optional %0d (read %0d), dropped and counted %0d",
             total_required, total_optional, total_optional_delivered, total_dropped);
    $display("records taken and flushed by a read-side reset %0d, at most %0d in one reset",
             total_flushed, flushed_max);
    $display("entries in flight at the reset %0d to %0d after a read pause, 0 to %0d in steady traffic",
             occupancy_min, occupancy_max, steady_max);
    $display("first record after a reset read within %0.1f ns of the release", recovery_max);
    $display("handshake bits crossed a cycle late %0d times, pointer bits resolved late %0d times",
             late_handshake, late_pointer);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "FIFO reset checks failed");
    $finish;
  end

endmodule
