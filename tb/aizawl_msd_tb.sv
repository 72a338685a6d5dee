// ----------------------------------------------------------------------------
// aizawl_msd_tb.sv  Self-checking top-level testbench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module aizawl_msd_tb;

  // ==========================================================================
  // Sizes and constants
  // ==========================================================================

  localparam int STIM_LINES     = 65536;
  localparam int EXPECT_WORDS   = 4096;
  localparam int CONFIG_LINES   = 1024;
  localparam int SCHED_LINES    = 8192;
  localparam int COUNTER_LINES  = 256;
  localparam int TAGS           = 4096;

  localparam real CORE_PERIOD   = 12.0;
  localparam real RING_PERIOD   = 40.0;
  localparam real CORE_START    = 3.1;
  localparam real RING_START    = 7.3;
  localparam real DRIVE_DELAY   = 2.0;
  localparam real SAMPLE_LEAD   = 0.5;

  localparam logic [63:0] END_64     = 64'hffff_ffff_ffff_ffff;
  localparam logic [39:0] END_40     = 40'hff_ffff_ffff;
  localparam logic [71:0] END_72     = 72'hff_ffff_ffff_ffff_ffff;
  localparam logic [63:0] BLANK_64   = 64'heeee_eeee_eeee_eeee;
  localparam logic [39:0] BLANK_40   = 40'hee_eeee_eeee;
  localparam logic [71:0] BLANK_72   = 72'hee_eeee_eeee_eeee_eeee;

  // register map
  localparam logic [7:0] REG_ID            = 8'h00;
  localparam logic [7:0] REG_CONTROL       = 8'h01;
  localparam logic [7:0] REG_DETECT        = 8'h02;
  localparam logic [7:0] REG_PADDING       = 8'h03;
  localparam logic [7:0] REG_RD_RECORDS    = 8'h08;
  localparam logic [7:0] REG_RD_DROPS      = 8'h09;
  localparam logic [7:0] REG_TRACKS        = 8'h0A;
  localparam logic [7:0] REG_REGIONS       = 8'h0C;
  localparam logic [7:0] REG_REGION_DROPS  = 8'h0D;
  localparam logic [7:0] REG_TYPE_COUNTS   = 8'h10;
  localparam logic [7:0] REG_WALK_CYCLES   = 8'h12;
  localparam logic [7:0] REG_WALK_EVENTS   = 8'h13;
  localparam logic [7:0] REG_PEAK_CYCLES   = 8'h14;
  localparam logic [7:0] REG_PEAK_EVENTS   = 8'h15;

  // Status reads at clk_ring edges 5 to 10 after a ring reset
  localparam int         STATUS_PROBES     = 6;
  localparam logic [7:0] STATUS_PROBE_ADDR [STATUS_PROBES] =
    '{REG_REGIONS, REG_RD_DROPS, REG_TYPE_COUNTS, REG_RD_RECORDS, REG_TRACKS, REG_RD_RECORDS};

  localparam logic [31:0] ID_VALUE         = 32'h4D53_4401;
  localparam logic [31:0] CONTROL_RESET    = 32'h0000_0003;
  localparam logic [31:0] DETECT_RESET     = 32'h3506_1C08;
  localparam logic [31:0] PADDING_RESET    = 32'h0000_0002;
  localparam logic [31:0] CONTROL_MASK     = 32'h0000_0003;
  localparam logic [31:0] DETECT_MASK      = 32'h770F_3F3F;
  localparam logic [31:0] PADDING_MASK     = 32'h0000_00FF;

  // scheduled actions
  localparam logic [7:0] ACT_RESET_RD      = 8'h01;
  localparam logic [7:0] ACT_RESET_CORE    = 8'h02;
  localparam logic [7:0] ACT_RESET_RING    = 8'h03;
  localparam logic [7:0] ACT_READY         = 8'h04;
  localparam logic [7:0] ACT_RING_WRITE    = 8'h05;
  localparam logic [7:0] ACT_RING_CHECK    = 8'h06;
  localparam logic [7:0] ACT_END           = 8'h07;
  localparam logic [7:0] ACT_CAPTURE       = 8'h08;
  localparam logic [7:0] ACT_DATA          = 8'hff;

  // ring operations
  localparam logic [1:0] OP_IDLE           = 2'd0;
  localparam logic [1:0] OP_FRAME          = 2'd1;
  localparam logic [1:0] OP_RESET          = 2'd2;

  localparam logic [2:0] CHECK_NONE        = 3'd0;
  localparam logic [2:0] CHECK_SCHED       = 3'd1;
  localparam logic [2:0] CHECK_COUNTER     = 3'd2;
  localparam logic [2:0] CHECK_AFTER_CORE  = 3'd3;
  localparam logic [2:0] CHECK_AFTER_RING  = 3'd4;
  localparam logic [2:0] CHECK_RING_ZERO   = 3'd5;

  typedef struct packed {
    logic [1:0]  kind;
    logic [2:0]  check;
    logic [11:0] tag;
    logic        write;
    logic        ack;
    logic [3:0]  hop;
    logic [7:0]  addr;
    logic [31:0] data;
    logic [31:0] mask;
    logic [31:0] value;
  } ring_op_t;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        clk_rd           = 1'b0;
  logic        rst_rd_n         = 1'b1;
  logic        rd_valid         = 1'b0;
  logic [47:0] rd_sample        = '0;
  logic [7:0]  rd_strobe        = '0;
  logic        rd_lock          = 1'b0;
  logic        rd_gate          = 1'b0;
  logic        rd_index         = 1'b0;
  wire         defect_valid;
  wire  [63:0] defect_data;
  logic        defect_ready     = 1'b1;
  logic        clk_core         = 1'b0;
  logic        rst_core_n       = 1'b1;
  logic        clk_ring         = 1'b0;
  logic        rst_ring_n       = 1'b1;
  logic        ring_in_valid    = 1'b0;
  logic        ring_in_write    = 1'b0;
  logic        ring_in_ack      = 1'b0;
  logic [3:0]  ring_in_hop      = '0;
  logic [7:0]  ring_in_addr     = '0;
  logic [31:0] ring_in_data     = '0;
  wire         ring_out_valid;
  wire         ring_out_write;
  wire         ring_out_ack;
  wire  [3:0]  ring_out_hop;
  wire  [7:0]  ring_out_addr;
  wire  [31:0] ring_out_data;
  logic        scan_clk         = 1'b0;
  logic        test_mode        = 1'b0;
  logic        scan_en          = 1'b0;
  logic        occ_trigger_rd   = 1'b0;
  logic        occ_trigger_core = 1'b0;
  logic [7:0]  scan_in          = '0;
  wire  [7:0]  scan_out;

  aizawl_msd dut (
    .clk_rd           (clk_rd),
    .rst_rd_n         (rst_rd_n),
    .rd_valid         (rd_valid),
    .rd_sample        (rd_sample),
    .rd_strobe        (rd_strobe),
    .rd_lock          (rd_lock),
    .rd_gate          (rd_gate),
    .rd_index         (rd_index),
    .defect_valid     (defect_valid),
    .defect_data      (defect_data),
    .defect_ready     (defect_ready),
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .clk_ring         (clk_ring),
    .rst_ring_n       (rst_ring_n),
    .ring_in_valid    (ring_in_valid),
    .ring_in_write    (ring_in_write),
    .ring_in_ack      (ring_in_ack),
    .ring_in_hop      (ring_in_hop),
    .ring_in_addr     (ring_in_addr),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_write   (ring_out_write),
    .ring_out_ack     (ring_out_ack),
    .ring_out_hop     (ring_out_hop),
    .ring_out_addr    (ring_out_addr),
    .ring_out_data    (ring_out_data),
    .scan_clk         (scan_clk),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .occ_trigger_rd   (occ_trigger_rd),
    .occ_trigger_core (occ_trigger_core),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  string       test_name        = "";
  bit          drops_run        = 1'b0;
  real         rd_period        = 10.0;
  real         watchdog_ns      = 0.0;
  int          errors           = 0;
  int          word_errors      = 0;
  int          other_errors     = 0;

  logic [63:0] stim     [0:STIM_LINES-1];
  logic [39:0] writes   [0:CONFIG_LINES-1];
  logic [63:0] sched    [0:SCHED_LINES-1];
  logic [63:0] expected [0:EXPECT_WORDS-1];
  logic [71:0] counters [0:COUNTER_LINES-1];
  int          stim_count       = 0;
  int          config_count     = 0;
  int          sched_count      = 0;
  int          expect_count     = 0;
  int          counter_count    = 0;

  bit          stim_go          = 1'b0;
  int          stim_cycle       = 0;
  int          sched_index      = 0;
  int          rd_reset_left    = 0;
  bit          end_marked       = 1'b0;
  int          drain_cycles     = 0;
  bit          checks_on        = 1'b0;
  bit          capture_now      = 1'b0;
  bit          ring_clock_held  = 1'b0;

  bit          ready_request    = 1'b1;
  int          ready_force      = 0;
  int          core_reset_left  = 0;
  int          core_reset_queue [$];
  int          core_edges       = 0;

  int          received         = 0;
  int          words_since_core = 0;
  int          match_index      = 0;
  bit          hold_pending     = 1'b0;
  logic [63:0] hold_data        = '0;

  ring_op_t    ring_ops [$];
  ring_op_t    ring_drive_op    = '0;
  ring_op_t    ring_last_op     = '0;
  logic        last_in_valid    = 1'b0;
  logic        last_in_write    = 1'b0;
  logic        last_in_ack      = 1'b0;
  logic [3:0]  last_in_hop      = '0;
  logic [7:0]  last_in_addr     = '0;
  logic [31:0] last_in_data     = '0;
  int          ring_edges       = 0;
  int          ring_outstanding = 0;
  int          ring_resets      = 0;
  int          probes_dropped   = 0;
  logic [11:0] next_tag         = 12'd1;
  bit          ring_done   [0:TAGS-1];
  bit          ring_dropped[0:TAGS-1];
  logic [31:0] ring_result [0:TAGS-1];
  logic [31:0] last_read   [0:255];
  logic [31:0] shadow_control = CONTROL_RESET;
  logic [31:0] shadow_detect  = DETECT_RESET;
  logic [31:0] shadow_padding = PADDING_RESET;

  event        core_sample;
  event        ring_sample;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // clk_rd takes +period_ns, the first clock of the design
  initial begin : clock_rd
    if (!$value$plusargs("period_ns=%f", rd_period))
      rd_period = 10.0;
    forever begin
      #(rd_period / 2.0);
      clk_rd = 1'b1;
      #(rd_period / 2.0);
      clk_rd = 1'b0;
    end
  end

  // Outputs are sampled just before each rising edge, so zero-delay and
  // netlist runs see the value that the next edge registers.
  initial begin : clock_core
    #(CORE_START);
    forever begin
      clk_core = 1'b1;
      #(CORE_PERIOD / 2.0);
      clk_core = 1'b0;
      #(CORE_PERIOD / 2.0 - SAMPLE_LEAD);
      -> core_sample;
      #(SAMPLE_LEAD);
    end
  end

  // clk_ring stops low while the ring node runs on scan_clk in test mode
  initial begin : clock_ring
    #(RING_START);
    forever begin
      clk_ring = 1'b1;
      #(RING_PERIOD / 2.0);
      clk_ring = 1'b0;
      #(RING_PERIOD / 2.0 - SAMPLE_LEAD);
      -> ring_sample;
      #(SAMPLE_LEAD);
      while (ring_clock_held)
        #(RING_PERIOD);
    end
  end

  // ==========================================================================
  // Reporting
  // ==========================================================================

  // Region word mismatches are printed up to a limit of their own, so that
  // the counter checks after them still show.
  task automatic fail(input string message, input bit word = 1'b0);
    errors = errors + 1;
    if (word) begin
      word_errors = word_errors + 1;
      if (word_errors <= 10)
        $display("BENCH FAIL: %s (at %0t ns)", message, $time);
      else if (word_errors == 11)
        $display("BENCH FAIL: further region word failures not printed");
    end
    else begin
      other_errors = other_errors + 1;
      if (other_errors <= 40)
        $display("BENCH FAIL: %s (at %0t ns)", message, $time);
      else if (other_errors == 41)
        $display("BENCH FAIL: further failures not printed");
    end
  endtask

  // $finish ends the run only at the end of the time step, so the caller is
  // held here to keep it from going on.
  task automatic stop_now(input string message);
    fail(message);
    $display("BENCH FAIL: run %s stopped after %0d failures", test_name, errors);
    $finish;
    forever
      #1000;
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================

  function automatic int count_64(input int limit, input bit is_stim);
    int n;
    n = 0;
    while (n < limit) begin
      if (is_stim) begin
        if (stim[n] === END_64)
          return n;
        if (stim[n] === BLANK_64 || $isunknown(stim[n]) || stim[n][63:60] != 4'h0)
          return -1;
      end
      else begin
        if (sched[n] === END_64)
          return n;
        if (sched[n] === BLANK_64 || $isunknown(sched[n]))
          return -1;
      end
      n = n + 1;
    end
    return -1;
  endfunction

  task automatic load_cases;
    string base;
    int    n;

    base = {"tests/cases/", test_name, "/"};
    for (int i = 0; i < STIM_LINES; i++)
      stim[i] = BLANK_64;
    for (int i = 0; i < SCHED_LINES; i++)
      sched[i] = BLANK_64;
    for (int i = 0; i < EXPECT_WORDS; i++)
      expected[i] = BLANK_64;
    for (int i = 0; i < CONFIG_LINES; i++)
      writes[i] = BLANK_40;
    for (int i = 0; i < COUNTER_LINES; i++)
      counters[i] = BLANK_72;

    $readmemh({base, "stim.hex"}, stim);
    $readmemh({base, "config.hex"}, writes);
    $readmemh({base, "sched.hex"}, sched);
    $readmemh({base, "expect.hex"}, expected);
    $readmemh({base, "counters.hex"}, counters);

    stim_count = count_64(STIM_LINES, 1'b1);
    if (stim_count < 0)
      stop_now({base, "stim.hex is missing, malformed or has no end line"});
    sched_count = count_64(SCHED_LINES, 1'b0);
    if (sched_count < 0)
      stop_now({base, "sched.hex is missing, malformed or has no end line"});

    n = 0;
    expect_count = -1;
    while (n < EXPECT_WORDS && expect_count < 0) begin
      if (expected[n] === END_64)
        expect_count = n;
      else if (expected[n] === BLANK_64 || $isunknown(expected[n]) || expected[n][43:40] != 4'h0)
        stop_now({base, "expect.hex is missing, malformed or has no end line"});
      n = n + 1;
    end
    if (expect_count < 0)
      stop_now({base, "expect.hex has no end line"});

    n = 0;
    config_count = -1;
    while (n < CONFIG_LINES && config_count < 0) begin
      if (writes[n] === END_40)
        config_count = n;
      else if (writes[n] === BLANK_40 || $isunknown(writes[n]))
        stop_now({base, "config.hex is missing, malformed or has no end line"});
      n = n + 1;
    end
    if (config_count < 0)
      stop_now({base, "config.hex has no end line"});

    n = 0;
    counter_count = -1;
    while (n < COUNTER_LINES && counter_count < 0) begin
      if (counters[n] === END_72)
        counter_count = n;
      else if (counters[n] === BLANK_72 || $isunknown(counters[n]))
        stop_now({base, "counters.hex is missing, malformed or has no end line"});
      n = n + 1;
    end
    if (counter_count < 0)
      stop_now({base, "counters.hex has no end line"});

    $display("case %s: %0d stimulus cycles, %0d config writes, %0d actions, %0d region words, %0d counter checks",
             test_name, stim_count, config_count, sched_count, expect_count, counter_count);
  endtask

  // Expected run time, so that the watchdog scales with the case
  task automatic set_watchdog;
    real  setup_ns;
    real  stim_ns;
    real  drain_ns;
    real  final_ns;
    int   last_cycle;
    int   drain_units;

    last_cycle  = stim_count;
    drain_units = 0;
    for (int i = 0; i < sched_count; i++) begin
      if (sched[i][31:24] != ACT_DATA && sched[i][63:32] + 1 > last_cycle)
        last_cycle = sched[i][63:32] + 1;
      if (sched[i][31:24] == ACT_END)
        drain_units = int'(sched[i][23:0]);
    end
    setup_ns    = 20.0 * RING_PERIOD + 2.0 * (config_count + 20) * RING_PERIOD + 2000.0;
    stim_ns     = last_cycle * rd_period;
    drain_ns    = drain_units * 1000.0 * CORE_PERIOD;
    final_ns    = 2.0 * (counter_count + sched_count + 10) * RING_PERIOD;
    watchdog_ns = 1.5 * (setup_ns + stim_ns + drain_ns + final_ns) + 20000.0;
    $display("watchdog at %0.0f ns", watchdog_ns);
  endtask

  initial begin : watchdog
    #1;
    while (watchdog_ns == 0.0)
      #1000;
    #(watchdog_ns);
    stop_now("watchdog: run exceeded its expected time");
  end

  // ==========================================================================
  // Register ring
  // ==========================================================================

  function automatic logic [11:0] take_tag;
    logic [11:0] tag;
    tag = next_tag;
    next_tag = (next_tag == 12'(TAGS - 1)) ? 12'd1 : next_tag + 12'd1;
    ring_done[tag] = 1'b0;
    ring_dropped[tag] = 1'b0;
    return tag;
  endfunction

  function automatic ring_op_t make_frame(input logic write, input logic ack, input logic [3:0] hop,
                                          input logic [7:0] addr, input logic [31:0] data,
                                          input logic [2:0] check, input logic [31:0] mask,
                                          input logic [31:0] value);
    ring_op_t op;
    op.kind  = OP_FRAME;
    op.check = check;
    op.tag   = take_tag();
    op.write = write;
    op.ack   = ack;
    op.hop   = hop;
    op.addr  = addr;
    op.data  = data;
    op.mask  = mask;
    op.value = value;
    return op;
  endfunction

  function automatic logic [11:0] queue_write(input logic [7:0] addr, input logic [31:0] data);
    ring_op_t op;
    op = make_frame(1'b1, 1'b0, 4'd0, addr, data, CHECK_NONE, '0, '0);
    ring_ops.push_back(op);
    return op.tag;
  endfunction

  function automatic logic [11:0] queue_read(input logic [7:0] addr, input logic [2:0] check,
                                             input logic [31:0] mask, input logic [31:0] value);
    ring_op_t op;
    op = make_frame(1'b0, 1'b0, 4'd0, addr, {24'h5A5A00, addr}, check, mask, value);
    ring_ops.push_back(op);
    return op.tag;
  endfunction

  task automatic wait_tag(input logic [11:0] tag);
    while (!ring_done[tag])
      @(ring_sample);
  endtask

  task automatic ring_read(input logic [7:0] addr, output logic [31:0] value);
    logic [11:0] tag;
    tag = queue_read(addr, CHECK_NONE, '0, '0);
    wait_tag(tag);
    if (ring_dropped[tag])
      fail($sformatf("ring read of 0x%02h was not taken", addr));
    value = ring_result[tag];
  endtask

  task automatic ring_drain;
    while (ring_ops.size() != 0 || ring_outstanding != 0)
      @(ring_sample);
  endtask

  // Between frames the fields hold a write of PADDING, so a node that
  // ignores ring_in_valid corrupts a register the bench reads back.
  task automatic ring_idle;
    ring_in_valid = 1'b0;
    ring_in_write = 1'b1;
    ring_in_ack   = 1'b0;
    ring_in_hop   = 4'd0;
    ring_in_addr  = REG_PADDING;
    ring_in_data  = 32'hA5A5_A5A5;
    ring_drive_op = '0;
  endtask

  task automatic ring_drive(input ring_op_t op);
    ring_in_valid = 1'b1;
    ring_in_write = op.write;
    ring_in_ack   = op.ack;
    ring_in_hop   = op.hop;
    ring_in_addr  = op.addr;
    ring_in_data  = op.data;
    ring_drive_op = op;
    ring_outstanding = ring_outstanding + 1;
  endtask

  // Frames go out one per clk_ring cycle, back to back while queued
  initial begin : ring_driver
    ring_op_t op;
    ring_op_t probe;
    ring_idle();
    forever begin
      @(posedge clk_ring);
      #(DRIVE_DELAY);
      if (ring_ops.size() == 0)
        ring_idle();
      else begin
        op = ring_ops.pop_front();
        if (op.kind == OP_RESET) begin
          // frames in flight come back before the reset starts
          ring_idle();
          while (ring_outstanding != 0)
            @(ring_sample);
          @(posedge clk_ring);
          #(DRIVE_DELAY);

          // a write of CONTROL offered in every reset cycle must not be taken
          ring_in_valid = 1'b1;
          ring_in_addr  = REG_CONTROL;
          ring_in_data  = 32'h0;
          rst_ring_n = 1'b0;
          ring_resets = ring_resets + 1;
          repeat (op.data) @(posedge clk_ring);
          #(DRIVE_DELAY);
          rst_ring_n = 1'b1;

          // reads from the first cycle after release on
          for (int i = 0; i < 4; i++) begin
            probe = make_frame(1'b0, 1'b0, 4'd0, (i == 3) ? REG_CONTROL : REG_ID, 32'h0,
                               CHECK_AFTER_RING, '0, '0);
            ring_drive(probe);
            @(posedge clk_ring);
            #(DRIVE_DELAY);
          end

          // Status reads up to the tenth edge after release, where no round
          // can have completed, alternating between the two status domains
          for (int i = 0; i < STATUS_PROBES; i++) begin
            probe = make_frame(1'b0, 1'b0, 4'd0, STATUS_PROBE_ADDR[i], 32'h0, CHECK_RING_ZERO, '0, 32'(i + 5));
            ring_drive(probe);
            @(posedge clk_ring);
            #(DRIVE_DELAY);
          end
          ring_idle();
        end
        else
          ring_drive(op);
      end
    end
  end

  always @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n)
      ring_edges <= 0;
    else if (ring_edges < 15)
      ring_edges <= ring_edges + 1;
  end

  function automatic logic [31:0] register_expected(input logic [7:0] addr, output bit known);
    known = 1'b1;
    case (addr)
      REG_ID:      return ID_VALUE;
      REG_CONTROL: return shadow_control;
      REG_DETECT:  return shadow_detect;
      REG_PADDING: return shadow_padding;
      8'h04, 8'h05, 8'h06, 8'h07:
        return 32'h0;
      default: begin
        if (addr >= 8'h16)
          return 32'h0;
        known = 1'b0;
        return 32'h0;
      end
    endcase
  endfunction

  task automatic ring_finish(input ring_op_t op, input bit dropped, input logic [31:0] data);
    if (op.kind != OP_FRAME)
      return;
    ring_done[op.tag] = 1'b1;
    ring_dropped[op.tag] = dropped;
    ring_result[op.tag] = data;
    ring_outstanding = ring_outstanding - 1;
    if (dropped) begin
      if (op.check == CHECK_AFTER_RING)
        probes_dropped = probes_dropped + 1;
      else
        fail($sformatf("ring frame to 0x%02h was dropped outside a reset", op.addr));
      return;
    end
    case (op.check)
      CHECK_SCHED:
        if ((data & op.mask) !== op.value)
          fail($sformatf("scheduled check of register 0x%02h: expected 0x%08h under mask 0x%08h, got 0x%08h",
                         op.addr, op.value, op.mask, data));
      CHECK_COUNTER:
        if ((data & op.mask) !== op.value)
          fail($sformatf("final check of register 0x%02h: expected 0x%08h under mask 0x%08h, got 0x%08h",
                         op.addr, op.value, op.mask, data));
      CHECK_RING_ZERO:
        if (data !== 32'h0)
          fail($sformatf("status read of 0x%02h at clk_ring edge %0d after the ring reset gave 0x%08h, expected 0",
                         op.addr, op.value, data));
      // A status round may or may not have completed since the core reset
      CHECK_AFTER_CORE:
        if (data !== 32'h0 && data !== last_read[op.addr])
          fail($sformatf("read of 0x%02h right after the core reset gave 0x%08h, neither 0 nor the earlier 0x%08h",
                         op.addr, data, last_read[op.addr]));
      default: ;
    endcase
    if (!op.write)
      last_read[op.addr] = data;
  endtask

  // Every output frame is the input frame of the cycle before, taken,
  // forwarded or dropped as the node rules give.
  initial begin : ring_monitor
    logic [3:0]  hop_expected;
    logic        ack_expected;
    logic [31:0] data_expected;
    logic [31:0] register_value;
    bit          taken;
    bit          known;
    bit          may_drop;

    forever begin
      @(ring_sample);

      if (checks_on && $isunknown(ring_out_valid))
        fail("ring_out_valid is unknown after reset");

      if (!rst_ring_n) begin
        shadow_control = CONTROL_RESET;
        shadow_detect  = DETECT_RESET;
        shadow_padding = PADDING_RESET;
      end

      // The node leaves reset through a two-stage synchronizer, so a frame
      // captured on the first two edges after release may still be lost.
      may_drop = (!rst_ring_n) || (ring_edges <= 2);

      if (checks_on && !rst_ring_n && ring_out_valid !== 1'b0)
        fail("ring_out_valid is high while rst_ring_n is low");
      else if (!last_in_valid) begin
        if (checks_on && ring_out_valid !== 1'b0)
          fail("ring_out_valid is high one cycle after a cycle with no frame");
      end
      else if (ring_out_valid !== 1'b1 && may_drop)
        ring_finish(ring_last_op, 1'b1, 32'h0);
      else if (ring_out_valid !== 1'b1) begin
        fail($sformatf("frame (write %0d, ack %0d, hop %0d, addr 0x%02h) did not leave one cycle later",
                       last_in_write, last_in_ack, last_in_hop, last_in_addr));
        ring_finish(ring_last_op, 1'b0, 32'hx);
      end
      else if ($isunknown({ring_out_write, ring_out_ack, ring_out_hop, ring_out_addr, ring_out_data})) begin
        fail("ring_out frame has unknown bits");
        ring_finish(ring_last_op, 1'b0, 32'hx);
      end
      else begin
        taken = !last_in_ack && last_in_hop == 4'd0;
        if (taken) begin
          ack_expected = 1'b1;
          hop_expected = 4'd0;
        end
        else begin
          ack_expected = last_in_ack;
          hop_expected = (last_in_hop == 4'd0) ? 4'd0 : last_in_hop - 4'd1;
        end
        data_expected = last_in_data;

        if (ring_out_write !== last_in_write || ring_out_addr !== last_in_addr ||
            ring_out_ack !== ack_expected || ring_out_hop !== hop_expected)
          fail($sformatf("frame in (write %0d, ack %0d, hop %0d, addr 0x%02h) left as (write %0d, ack %0d, hop %0d, addr 0x%02h), expected ack %0d hop %0d",
                         last_in_write, last_in_ack, last_in_hop, last_in_addr,
                         ring_out_write, ring_out_ack, ring_out_hop, ring_out_addr,
                         ack_expected, hop_expected));

        if (taken && !last_in_write) begin
          register_value = register_expected(last_in_addr, known);
          if (known && ring_out_data !== register_value)
            fail($sformatf("ring read of 0x%02h: expected 0x%08h, got 0x%08h",
                           last_in_addr, register_value, ring_out_data));
        end
        else if (ring_out_data !== data_expected)
          fail($sformatf("frame to 0x%02h left with data 0x%08h, expected it unchanged as 0x%08h",
                         last_in_addr, ring_out_data, data_expected));

        if (taken && last_in_write) begin
          case (last_in_addr)
            REG_CONTROL: shadow_control = last_in_data & CONTROL_MASK;
            REG_DETECT:  shadow_detect  = last_in_data & DETECT_MASK;
            REG_PADDING: shadow_padding = last_in_data & PADDING_MASK;
            default: ;
          endcase
        end

        ring_finish(ring_last_op, 1'b0, ring_out_data);
      end

      last_in_valid = ring_in_valid;
      last_in_write = ring_in_write;
      last_in_ack   = ring_in_ack;
      last_in_hop   = ring_in_hop;
      last_in_addr  = ring_in_addr;
      last_in_data  = ring_in_data;
      ring_last_op  = ring_drive_op;
    end
  end

  // ==========================================================================
  // Defect stream
  // ==========================================================================

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n)
      core_edges <= 0;
    else if (core_edges < 15)
      core_edges <= core_edges + 1;
  end

  initial begin : core_driver
    logic [11:0] tag;
    forever begin
      @(posedge clk_core);
      #(DRIVE_DELAY);
      if (core_reset_left > 0) begin
        core_reset_left = core_reset_left - 1;
        if (core_reset_left == 0) begin
          rst_core_n = 1'b1;
          ready_force = 2;
          tag = queue_read(REG_REGION_DROPS, CHECK_AFTER_CORE, '0, '0);
        end
      end
      else if (core_reset_queue.size() != 0) begin
        core_reset_left = core_reset_queue.pop_front();
        if (core_reset_left < 1)
          core_reset_left = 1;
        rst_core_n = 1'b0;
      end

      // Ready is forced high in the first two cycles after a core reset, where
      // defect_valid must still be low, so that an early transfer is seen.
      defect_ready = (ready_force > 0) ? 1'b1 : ready_request;
      if (ready_force > 0)
        ready_force = ready_force - 1;
    end
  end

  // Says where a wrong word stands in the expected list, to tell order from content
  function automatic string place_of(input logic [63:0] word);
    for (int i = 0; i < expect_count; i++)
      if (expected[i] === word)
        return $sformatf("expected as word %0d", i);
    return "not in the expected list";
  endfunction

  task automatic accept_word(input logic [63:0] word);
    received = received + 1;
    words_since_core = words_since_core + 1;
    if (!drops_run) begin
      if (received > expect_count)
        fail($sformatf("region word %0d: got 0x%016h beyond the %0d expected", received - 1, word, expect_count), 1'b1);
      else if (word !== expected[received - 1])
        fail($sformatf("region word %0d: expected 0x%016h, got 0x%016h (%s)", received - 1,
                       expected[received - 1], word, place_of(word)), 1'b1);
    end
    else begin
      while (match_index < expect_count && expected[match_index] !== word)
        match_index = match_index + 1;
      if (match_index >= expect_count)
        fail($sformatf("region word %0d: 0x%016h is not in order in the expected list", received - 1, word), 1'b1);
      else
        match_index = match_index + 1;
    end
  endtask

  initial begin : defect_monitor
    logic        valid;
    logic        ready;
    logic [63:0] data;

    forever begin
      @(core_sample);
      valid = defect_valid;
      ready = defect_ready;
      data  = defect_data;

      if (!checks_on) begin
        hold_pending = 1'b0;
      end
      else if (!rst_core_n) begin
        if (valid !== 1'b0)
          fail("defect_valid is high while rst_core_n is low");
        hold_pending = 1'b0;
        words_since_core = 0;
      end
      else begin
        if ($isunknown(valid))
          fail("defect_valid is unknown after reset");
        else if (core_edges <= 2 && valid)
          fail("defect_valid is high in the first cycles after the core reset");
        else if (valid && $isunknown(data))
          fail("defect_data has unknown bits while defect_valid is high");

        if (hold_pending && (valid !== 1'b1 || data !== hold_data))
          fail($sformatf("defect word 0x%016h was withdrawn or changed before it was taken (now valid %0d, 0x%016h)",
                         hold_data, valid, data));

        if (valid === 1'b1 && ready === 1'b1)
          accept_word(data);

        hold_pending = (valid === 1'b1) && (ready !== 1'b1);
        hold_data    = data;
      end
    end
  end

  // ==========================================================================
  // Stimulus and scheduled actions
  // ==========================================================================

  // A data line carries its action code in bits 31:24, so its 32-bit value
  // stands in the cycle field.
  function automatic logic [31:0] action_data(input logic [63:0] line);
    return line[63:32];
  endfunction

  task automatic apply_action;
    logic [31:0] cycle;
    logic [7:0]  action;
    logic [23:0] argument;
    logic [11:0] tag;
    ring_op_t    op;

    {cycle, action, argument} = sched[sched_index];
    sched_index = sched_index + 1;
    case (action)
      ACT_RESET_RD: begin
        rst_rd_n = 1'b0;
        rd_reset_left = (argument == 0) ? 1 : int'(argument);
      end
      ACT_RESET_CORE:
        core_reset_queue.push_back(int'(argument));
      ACT_RESET_RING: begin
        op = '0;
        op.kind = OP_RESET;
        op.data = (argument == 0) ? 32'd1 : 32'(argument);
        ring_ops.push_back(op);
      end
      ACT_READY:
        ready_request = argument[0];
      ACT_RING_WRITE, ACT_RING_CHECK: begin
        if (sched_index >= sched_count || sched[sched_index][31:24] != ACT_DATA)
          stop_now($sformatf("sched.hex line %0d: ring action without its data line", sched_index - 1));
        if (action == ACT_RING_WRITE)
          tag = queue_write(argument[23:16], action_data(sched[sched_index]));
        else
          tag = queue_read(argument[23:16], CHECK_SCHED, 32'hffff_ffff, action_data(sched[sched_index]));
        sched_index = sched_index + 1;
      end
      ACT_END: begin
        drain_cycles = int'(argument) * 1000;
        end_marked = 1'b1;
      end
      ACT_CAPTURE: begin
        if (cycle + 1 >= stim_count || stim[cycle] !== stim[cycle + 1] || !stim[cycle][59])
          stop_now($sformatf("sched.hex line %0d: capture of a line that is not valid and repeated", sched_index - 1));
        capture_now = 1'b1;
      end
      default:
        stop_now($sformatf("sched.hex line %0d: unknown action 0x%02h", sched_index - 1, action));
    endcase
  endtask

  task automatic drive_word(input logic [63:0] word);
    rd_valid  = word[59];
    rd_gate   = word[58];
    rd_lock   = word[57];
    rd_index  = word[56];
    rd_strobe = word[55:48];
    rd_sample = word[47:0];
  endtask

  // Capture of one word by two clk_rd pulses
  // Entered from the stimulus just after a clk_rd edge. Bubbles are driven
  // while test_mode changes, so the pulses that pass on either mode change
  // take no bit cells, and the word is held over the whole trigger window.
  // test_mode changes while clk_ring is low, so the ring clock mux gives no
  // extra edge. No ring frame is in flight, since the node stops in capture.
  task automatic capture_rd(input logic [63:0] word);
    drive_word(64'h0);
    ring_drain();
    repeat (4) @(posedge clk_rd);
    @(negedge clk_ring);
    #(DRIVE_DELAY);
    test_mode = 1'b1;

    repeat (4) @(posedge clk_rd);
    #(DRIVE_DELAY);
    drive_word(word);
    occ_trigger_rd = 1'b1;
    repeat (12) @(posedge clk_rd);
    #(DRIVE_DELAY);
    occ_trigger_rd = 1'b0;
    drive_word(64'h0);

    repeat (4) @(posedge clk_rd);
    @(negedge clk_ring);
    #(DRIVE_DELAY);
    test_mode = 1'b0;
    repeat (4) @(posedge clk_rd);
    #(DRIVE_DELAY);
  endtask

  // Line k is driven in clk_rd cycle k, inside the 1.0 ns hold and 4.0 ns valid window
  initial begin : stimulus
    logic [63:0] word;
    while (!stim_go)
      @(posedge clk_rd);
    forever begin
      @(posedge clk_rd);
      #(DRIVE_DELAY);

      if (rd_reset_left > 0) begin
        rd_reset_left = rd_reset_left - 1;
        if (rd_reset_left == 0)
          rst_rd_n = 1'b1;
      end

      word = (stim_cycle < stim_count) ? stim[stim_cycle] : 64'h0;
      drive_word(word);

      while (sched_index < sched_count && sched[sched_index][63:32] <= 32'(stim_cycle)) begin
        if (sched[sched_index][63:32] < 32'(stim_cycle) || sched[sched_index][31:24] == ACT_DATA)
          stop_now($sformatf("sched.hex line %0d is out of order", sched_index));
        apply_action();
      end

      // The captured word stands for its line and the repeat on the next
      if (capture_now) begin
        capture_now = 1'b0;
        capture_rd(word);
        stim_cycle = stim_cycle + 1;
      end

      stim_cycle = stim_cycle + 1;
    end
  end

  // ==========================================================================
  // Run sequence
  // ==========================================================================

  task automatic check_ring_rules;
    logic [11:0] tag;
    ring_op_t    op;

    // identity and reset values
    tag = queue_read(REG_ID,      CHECK_NONE, '0, '0);
    tag = queue_read(REG_CONTROL, CHECK_NONE, '0, '0);
    tag = queue_read(REG_DETECT,  CHECK_NONE, '0, '0);
    tag = queue_read(REG_PADDING, CHECK_NONE, '0, '0);
    tag = queue_read(8'h04,       CHECK_NONE, '0, '0);
    tag = queue_read(8'h16,       CHECK_NONE, '0, '0);

    // frames for later nodes pass with hop decremented, acknowledged ones unchanged
    op = make_frame(1'b1, 1'b0, 4'd3,  REG_CONTROL, 32'h0000_0000, CHECK_NONE, '0, '0);
    ring_ops.push_back(op);
    op = make_frame(1'b0, 1'b0, 4'd1,  REG_ID,      32'h1234_5678, CHECK_NONE, '0, '0);
    ring_ops.push_back(op);
    op = make_frame(1'b1, 1'b1, 4'd0,  REG_PADDING, 32'h0000_0077, CHECK_NONE, '0, '0);
    ring_ops.push_back(op);
    op = make_frame(1'b0, 1'b1, 4'd15, REG_DETECT,  32'h8765_4321, CHECK_NONE, '0, '0);
    ring_ops.push_back(op);
    op = make_frame(1'b1, 1'b0, 4'd0,  REG_ID,      32'hFFFF_FFFF, CHECK_NONE, '0, '0);
    ring_ops.push_back(op);
    tag = queue_read(REG_CONTROL, CHECK_NONE, '0, '0);
    tag = queue_read(REG_PADDING, CHECK_NONE, '0, '0);
    tag = queue_read(REG_ID,      CHECK_NONE, '0, '0);

    // a write is seen by a read in the next cycle
    tag = queue_write(REG_PADDING, 32'hFFFF_FF5A);
    tag = queue_read(REG_PADDING, CHECK_NONE, '0, '0);
    tag = queue_write(REG_PADDING, PADDING_RESET);
    tag = queue_read(REG_PADDING, CHECK_NONE, '0, '0);
    ring_drain();
  endtask

  task automatic write_config;
    logic [11:0] tag;
    for (int i = 0; i < config_count; i++) begin
      tag = queue_write(writes[i][39:32], writes[i][31:0]);
      tag = queue_read(writes[i][39:32], CHECK_NONE, '0, '0);
    end
    ring_drain();
  endtask

  task automatic final_checks;
    logic [31:0] regions;
    logic [31:0] region_drops;
    logic [31:0] peak_cycles;
    logic [31:0] peak_events;
    logic [31:0] walk_cycles;
    logic [31:0] walk_events;
    logic [11:0] tag;
    int          missing;

    ring_read(REG_REGIONS, regions);
    ring_read(REG_REGION_DROPS, region_drops);
    for (int i = 0; i < counter_count; i++)
      tag = queue_read(counters[i][71:64], CHECK_COUNTER, counters[i][63:32], counters[i][31:0]);
    ring_drain();

    if (regions[15:0] !== 16'(words_since_core))
      fail($sformatf("REGIONS reads %0d, but %0d region words were taken since the core reset",
                     regions[15:0], words_since_core));

    $display("FIGURE %s_region_drops %0d", test_name, region_drops[15:0]);
    if (!drops_run) begin
      if (received < expect_count)
        fail($sformatf("%0d region words taken of %0d expected; first missing is word %0d, 0x%016h",
                       received, expect_count, received, expected[received]));
      if (region_drops[15:0] !== 16'h0)
        fail($sformatf("REGION_DROPS reads %0d in a run that expects no drops", region_drops[15:0]));
    end
    else begin
      missing = expect_count - received;
      $display("drops: %0d of %0d expected region words missing, REGION_DROPS reads %0d",
               missing, expect_count, region_drops[15:0]);
      if (region_drops[15:0] !== 16'(missing))
        fail($sformatf("REGION_DROPS reads %0d, but %0d of the %0d expected words are missing",
                       region_drops[15:0], missing, expect_count));
    end

    // Every case ends on an empty track, so its last walk makes no merge
    ring_read(REG_WALK_CYCLES, walk_cycles);
    ring_read(REG_WALK_EVENTS, walk_events);
    if (walk_cycles[15:0] < 2 * walk_events[15:0] || walk_cycles[15:0] > 2 * walk_events[15:0] + 52)
      fail($sformatf("last walk took %0d cycles for %0d events, outside 2 per event plus at most 52",
                     walk_cycles[15:0], walk_events[15:0]));

    ring_read(REG_PEAK_CYCLES, peak_cycles);
    ring_read(REG_PEAK_EVENTS, peak_events);
    if (peak_cycles[15:0] < 2 * peak_events[15:0])
      fail($sformatf("largest walk took %0d cycles for %0d events, under 2 per event",
                     peak_cycles[15:0], peak_events[15:0]));
    if (test_name == "workload") begin
      $display("FIGURE track_pair_cycles %0d", peak_cycles[15:0]);
      $display("FIGURE track_pair_events %0d", peak_events[15:0]);
    end

    if (sched_index != sched_count)
      fail($sformatf("%0d scheduled actions were never applied", sched_count - sched_index));
  endtask

  // ==========================================================================
  // Ring node on scan_clk
  // ==========================================================================

  // A frame is driven with scan_clk low and must leave on the next rising
  // edge of scan_clk, while clk_ring stands still.
  task automatic scan_frame(input logic valid, input logic write, input logic ack, input logic [3:0] hop,
                            input logic [7:0] addr, input logic [31:0] data, input logic [31:0] data_out);
    logic       ack_out;
    logic [3:0] hop_out;

    ring_in_valid = valid;
    ring_in_write = write;
    ring_in_ack   = ack;
    ring_in_hop   = hop;
    ring_in_addr  = addr;
    ring_in_data  = data;
    #(RING_PERIOD / 2.0);
    scan_clk = 1'b1;
    #(RING_PERIOD / 2.0 - SAMPLE_LEAD);

    ack_out = ack | (hop == 4'd0);
    hop_out = (hop == 4'd0) ? 4'd0 : hop - 4'd1;
    if (!valid) begin
      if (ring_out_valid !== 1'b0)
        fail("in capture, ring_out_valid is high one scan_clk cycle after a cycle with no frame");
    end
    else if (ring_out_valid !== 1'b1 || ring_out_write !== write || ring_out_ack !== ack_out ||
             ring_out_hop !== hop_out || ring_out_addr !== addr || ring_out_data !== data_out)
      fail($sformatf("in capture, frame (write %0d, ack %0d, hop %0d, addr 0x%02h) left on scan_clk as (valid %b, write %b, ack %b, hop %0d, addr 0x%02h, data 0x%08h), expected ack %0d hop %0d data 0x%08h",
                     write, ack, hop, addr, ring_out_valid, ring_out_write, ring_out_ack, ring_out_hop,
                     ring_out_addr, ring_out_data, ack_out, hop_out, data_out));

    #(SAMPLE_LEAD);
    scan_clk = 1'b0;
  endtask

  // The check runs in capture, where the ring domain takes scan_clk with its
  // functional inputs. In shift the stitched chains would load the node's
  // registers from scan_in instead. test_mode changes with scan_clk and
  // clk_ring low, and the ring frame checks are held while clk_ring stands
  // still.
  task automatic check_scan_ring;
    logic [31:0] value;

    ring_drain();
    @(ring_sample);
    ring_clock_held = 1'b1;
    #(2 * RING_PERIOD);
    test_mode = 1'b1;
    #(RING_PERIOD);

    // frames on scan_clk edges
    ring_in_valid = 1'b1;
    ring_in_write = 1'b0;
    ring_in_ack   = 1'b0;
    ring_in_hop   = 4'd0;
    ring_in_addr  = REG_ID;
    #(RING_PERIOD);
    if (ring_out_valid !== 1'b0)
      fail("in capture, a frame left the ring node without a scan_clk edge");
    scan_frame(1'b1, 1'b0, 1'b0, 4'd0, REG_ID,      32'h0000_0000, ID_VALUE);
    scan_frame(1'b1, 1'b0, 1'b0, 4'd3, REG_ID,      32'h1357_9BDF, 32'h1357_9BDF);
    scan_frame(1'b1, 1'b1, 1'b1, 4'd0, REG_CONTROL, 32'h0000_0000, 32'h0000_0000);
    scan_frame(1'b1, 1'b0, 1'b0, 4'd0, REG_PADDING, 32'h0000_0000, shadow_padding);
    scan_frame(1'b0, 1'b0, 1'b0, 4'd0, REG_ID,      32'h0000_0000, 32'h0000_0000);

    // back to func, then a read on clk_ring
    test_mode = 1'b0;
    ring_idle();
    #(RING_PERIOD);
    ring_clock_held = 1'b0;
    ring_read(REG_ID, value);
    if (value !== ID_VALUE)
      fail($sformatf("read of ID after capture gave 0x%08h", value));
  endtask

  initial begin : run
    for (int i = 0; i < 256; i++)
      last_read[i] = 32'h0;
    for (int i = 0; i < TAGS; i++) begin
      ring_done[i] = 1'b0;
      ring_dropped[i] = 1'b0;
      ring_result[i] = 32'h0;
    end

    if (!$value$plusargs("test=%s", test_name))
      stop_now("no +test=<run> given");
    // Runs that fill the sort window on purpose lose regions, and their
    // words are matched as an in-order part of the full list.
    drops_run = (test_name == "backpressure") || (test_name == "table_fill");
    load_cases();
    set_watchdog();

    // all resets, asserted by a falling edge so that every domain sees it
    #1;
    rst_rd_n   = 1'b0;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    repeat (8) @(posedge clk_ring);
    @(ring_sample);
    if (defect_valid !== 1'b0 || ring_out_valid !== 1'b0)
      fail($sformatf("in reset, defect_valid is %b and ring_out_valid is %b", defect_valid, ring_out_valid));

    @(posedge clk_rd);
    #(DRIVE_DELAY);
    rst_rd_n = 1'b1;
    @(posedge clk_core);
    #(DRIVE_DELAY);
    rst_core_n = 1'b1;
    @(posedge clk_ring);
    #(DRIVE_DELAY);
    rst_ring_n = 1'b1;
    checks_on = 1'b1;
    repeat (4) @(posedge clk_ring);

    // ring rules and configuration
    check_ring_rules();
    write_config();
    #2000;

    // stimulus, then the drain
    stim_go = 1'b1;
    while (!end_marked)
      @(posedge clk_core);
    repeat (drain_cycles) @(posedge clk_core);
    while (stim_cycle < stim_count)
      @(posedge clk_rd);
    while (core_reset_left != 0 || core_reset_queue.size() != 0)
      @(posedge clk_core);
    ring_drain();

    final_checks();
    if (test_name == "reset_ring")
      check_scan_ring();

    if (ring_resets != 0)
      $display("ring resets: %0d, reads in the first cycles after release not taken: %0d of %0d",
               ring_resets, probes_dropped, 4 * ring_resets);
    $display("run %s: %0d region words taken, %0d expected, %0d stimulus cycles, ended at %0t ns",
             test_name, received, expect_count, stim_cycle, $time);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: run %s had %0d failures", test_name, errors);
    $finish;
  end

endmodule
