// ----------------------------------------------------------------------------
// scan_shift_tb.sv  Shift through every scan chain of the netlist
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS      = 8;
  localparam int  PATTERN     = 256;
  localparam int  MAX_CYCLES  = 8192;
  localparam real SCAN_PERIOD = 40.0;
  localparam real RD_PERIOD   = 10.0;
  localparam real CORE_PERIOD = 12.0;
  localparam real RING_PERIOD = 40.0;

  // ==========================================================================
  // Block under test
  // ==========================================================================

  logic        clk_rd           = 1'b0;
  logic        clk_core         = 1'b0;
  logic        clk_ring         = 1'b0;
  logic        scan_clk         = 1'b0;
  logic        rst_rd_n         = 1'b0;
  logic        rst_core_n       = 1'b0;
  logic        rst_ring_n       = 1'b0;
  logic        test_mode        = 1'b0;
  logic        scan_en          = 1'b0;
  logic        occ_trigger_rd   = 1'b0;
  logic        occ_trigger_core = 1'b0;
  logic [7:0]  scan_in          = '0;
  wire  [7:0]  scan_out;
  wire         defect_valid;
  wire  [63:0] defect_data;
  wire         ring_out_valid;
  wire         ring_out_write;
  wire         ring_out_ack;
  wire  [3:0]  ring_out_hop;
  wire  [7:0]  ring_out_addr;
  wire  [31:0] ring_out_data;

  aizawl_msd dut (
    .clk_rd           (clk_rd),
    .rst_rd_n         (rst_rd_n),
    .rd_valid         (1'b0),
    .rd_sample        (48'd0),
    .rd_strobe        (8'd0),
    .rd_lock          (1'b0),
    .rd_gate          (1'b0),
    .rd_index         (1'b0),
    .defect_valid     (defect_valid),
    .defect_data      (defect_data),
    .defect_ready     (1'b0),
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .clk_ring         (clk_ring),
    .rst_ring_n       (rst_ring_n),
    .ring_in_valid    (1'b0),
    .ring_in_write    (1'b0),
    .ring_in_ack      (1'b0),
    .ring_in_hop      (4'd0),
    .ring_in_addr     (8'd0),
    .ring_in_data     (32'd0),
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

  // Functional clocks run throughout, so a leak through a controller's gate
  // would corrupt the shifted data.
  always #(RD_PERIOD / 2.0)   clk_rd   = ~clk_rd;
  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  always #(RING_PERIOD / 2.0) clk_ring = ~clk_ring;

  // ==========================================================================
  // Patterns
  // ==========================================================================

  logic [CHAINS-1:0] sent [0:MAX_CYCLES-1];
  logic [CHAINS-1:0] seen [0:MAX_CYCLES-1];
  int                length [CHAINS];
  int                cycles;
  int                passed = 0;
  int                failed = 0;

  // A lone one, then a lone zero, walk the chain ahead of a pseudo-random
  // sequence that differs per chain.
  task automatic make_patterns;
    logic [15:0] lfsr;
    for (int i = 0; i < CHAINS; i++) begin
      lfsr = 16'h7a3b ^ (16'h1021 * (i + 1));
      for (int k = 0; k < cycles; k++) begin
        if (k < 32)
          sent[k][i] = (k == 8);
        else if (k < 64)
          sent[k][i] = (k != 40);
        else begin
          sent[k][i] = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end
      end
    end
  endtask

  function automatic string domain_name(input int chain);
    if (chain < 2)
      return "clk_rd";
    if (chain < 7)
      return "clk_core";
    return "clk_ring";
  endfunction

  // Delay of the first bit out: the smallest lag at which every strobed bit
  // agrees with what went in, 0 when none does
  function automatic int first_bit_lag(input int chain);
    bit agrees;
    for (int lag = 1; lag <= cycles - PATTERN; lag++) begin
      agrees = 1'b1;
      for (int k = lag; k < cycles && agrees; k++)
        if (seen[k][chain] !== sent[k - lag][chain])
          agrees = 1'b0;
      if (agrees)
        return lag;
    end
    return 0;
  endfunction

  // ==========================================================================
  // Tester
  // ==========================================================================

  // Triggers move during the shift and must reach nothing
  initial begin : triggers
    #(1000.0);
    forever begin
      #(97.3)  occ_trigger_rd   = ~occ_trigger_rd;
      #(151.1) occ_trigger_core = ~occ_trigger_core;
    end
  end

  initial begin : run
    int longest;
    int lag;
    int wrong;
    int unknown;
    int traced;

    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", i), traced))
        $fatal(1, "FAIL no traced length for chain %0d", i);
      length[i] = traced;
      if (length[i] > longest)
        longest = length[i];
    end
    cycles = longest + PATTERN;
    if (cycles > MAX_CYCLES)
      $fatal(1, "FAIL chain of %0d registers exceeds the bench", longest);
    make_patterns();

    // Resets act in func, then release
    #(100.0);
    rst_rd_n   = 1'b1;
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;

    // Shift entry, scan_clk low: test_mode first, scan_en two or more
    // functional cycles later
    #(100.0);
    test_mode = 1'b1;
    #(100.0);
    scan_en = 1'b1;
    #(SCAN_PERIOD);

    // One bit per scan_clk cycle: drive after the falling edge, strobe
    // before the rising edge
    for (int k = 0; k < cycles; k++) begin
      #(SCAN_PERIOD / 8.0);
      scan_in = sent[k];
      #(SCAN_PERIOD / 4.0);
      seen[k] = scan_out;
      #(SCAN_PERIOD / 8.0);
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2.0);
      scan_clk = 1'b0;
    end

    for (int i = 0; i < CHAINS; i++) begin
      lag = first_bit_lag(i);
      wrong = 0;
      unknown = 0;
      for (int k = length[i]; k < cycles; k++) begin
        if (seen[k][i] !== 1'b0 && seen[k][i] !== 1'b1)
          unknown = unknown + 1;
        else if (seen[k][i] !== sent[k - length[i]][i])
          wrong = wrong + 1;
      end
      if (length[i] > 0 && lag == length[i] && wrong == 0 && unknown == 0) begin
        passed = passed + 1;
        $display("PASS chain %0d %-8s length %0d: first bit out after %0d shifts, %0d bits compared",
                 i, domain_name(i), length[i], lag, cycles - length[i]);
      end
      else begin
        failed = failed + 1;
        $display("FAIL chain %0d %-8s traced length %0d: first bit out after %0d shifts (0: never), %0d of %0d bits wrong, %0d unknown",
                 i, domain_name(i), length[i], lag, wrong, cycles - length[i], unknown);
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
