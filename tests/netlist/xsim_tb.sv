// ----------------------------------------------------------------------------
// xsim_tb.sv  Four-state reset and traffic run of the netlist
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module xsim_tb;

  localparam real RD_PERIOD    = 10.0;
  localparam real CORE_PERIOD  = 12.0;
  localparam real RING_PERIOD  = 40.0;
  localparam int  TRACK_WORDS  = 160;
  localparam int  SETTLE       = 4;
  localparam int  AFTER_RELEASE = 16;
  localparam logic [31:0] ID_VALUE = 32'h4D53_4401;

  // ==========================================================================
  // Block under test
  // ==========================================================================

  logic        clk_rd           = 1'b0;
  logic        clk_core         = 1'b0;
  logic        clk_ring         = 1'b0;
  logic        rst_rd_n         = 1'b1;
  logic        rst_core_n       = 1'b1;
  logic        rst_ring_n       = 1'b1;
  logic        rd_valid         = 1'b0;
  logic [47:0] rd_sample        = '0;
  logic [7:0]  rd_strobe        = '0;
  logic        rd_lock          = 1'b0;
  logic        rd_gate          = 1'b0;
  logic        rd_index         = 1'b0;
  logic        defect_ready     = 1'b0;
  logic        ring_in_valid    = 1'b0;
  logic        ring_in_write    = 1'b0;
  logic        ring_in_ack      = 1'b0;
  logic [3:0]  ring_in_hop      = '0;
  logic [7:0]  ring_in_addr     = '0;
  logic [31:0] ring_in_data     = '0;
  wire         defect_valid;
  wire  [63:0] defect_data;
  wire         ring_out_valid;
  wire         ring_out_write;
  wire         ring_out_ack;
  wire  [3:0]  ring_out_hop;
  wire  [7:0]  ring_out_addr;
  wire  [31:0] ring_out_data;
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
    .scan_clk         (1'b0),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .occ_trigger_rd   (1'b0),
    .occ_trigger_core (1'b0),
    .scan_in          (8'd0),
    .scan_out         (scan_out)
  );

  // The clocks start apart and never share an edge
  initial begin
    #(1.3);
    forever #(RD_PERIOD / 2.0) clk_rd = ~clk_rd;
  end

  initial begin
    #(2.9);
    forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #(7.7);
    forever #(RING_PERIOD / 2.0) clk_ring = ~clk_ring;
  end

  // ==========================================================================
  // Phase bookkeeping
  // ==========================================================================

  string phase        = "";
  bit    watching     = 1'b0;
  bit    rd_traffic   = 1'b0;
  bit    ring_traffic = 1'b0;
  int    samples      = 0;
  int    unknowns     = 0;
  int    held_low     = 0;
  int    frame_checks = 0;
  int    frame_faults = 0;
  int    stream_faults = 0;
  int    words_taken  = 0;
  int    passed       = 0;
  int    failed       = 0;

  task automatic flag(input string message);
    if (unknowns + held_low + frame_faults + stream_faults < 12)
      $display("  %0.1f ns %s: %s", $realtime, phase, message);
  endtask

  task automatic begin_phase(input string name);
    phase         = name;
    samples       = 0;
    unknowns      = 0;
    held_low      = 0;
    frame_checks  = 0;
    frame_faults  = 0;
    stream_faults = 0;
    words_taken   = 0;
  endtask

  task automatic end_phase(input string detail);
    if (samples > 0 && unknowns == 0 && held_low == 0 && frame_faults == 0 && stream_faults == 0) begin
      passed = passed + 1;
      $display("PASS %s: %0d output samples, none unknown; %s; %0d ring frames as specified, %0d region words taken",
               phase, samples, detail, frame_checks, words_taken);
    end
    else begin
      failed = failed + 1;
      $display("FAIL %s: %0d of %0d output samples unknown, %0d valid while in reset, %0d ring frame faults, %0d stream faults",
               phase, unknowns, samples, held_low, frame_faults, stream_faults);
    end
  endtask

  // ==========================================================================
  // Output watch
  // ==========================================================================

  // Outputs are sampled mid-cycle of their own clock. A control output must
  // never be unknown once reset has acted; data must be known while valid.
  // defect_ready is driven in the same step, low one cycle in four.
  logic        last_valid = 1'b0;
  logic        last_ready = 1'b0;
  logic        last_reset = 1'b0;
  logic [63:0] last_data  = '0;
  int          core_cycle = 0;

  always @(negedge clk_core) begin
    if (watching) begin
      samples = samples + 1;
      if (defect_valid !== 1'b0 && defect_valid !== 1'b1) begin
        unknowns = unknowns + 1;
        flag($sformatf("defect_valid is %b", defect_valid));
      end
      else if (defect_valid && ^defect_data === 1'bx) begin
        unknowns = unknowns + 1;
        flag($sformatf("defect_data is %h while valid", defect_data));
      end
      if (!rst_core_n && defect_valid !== 1'b0) begin
        held_low = held_low + 1;
        flag("defect_valid is not low while rst_core_n is asserted");
      end
      if (rst_core_n && !last_reset && last_valid === 1'b1 && last_ready !== 1'b1 &&
          (defect_valid !== 1'b1 || defect_data !== last_data)) begin
        stream_faults = stream_faults + 1;
        flag("defect_valid dropped or defect_data changed before the word was taken");
      end
    end

    core_cycle   = core_cycle + 1;
    defect_ready = rd_traffic && (core_cycle % 4 != 1);
    if (watching && defect_valid === 1'b1 && defect_ready && rst_core_n)
      words_taken = words_taken + 1;

    last_valid = defect_valid;
    last_ready = defect_ready;
    last_reset = !rst_core_n;
    last_data  = defect_data;
  end

  always @(negedge clk_ring) begin
    if (watching) begin
      samples = samples + 1;
      if (^{ring_out_valid, ring_out_write, ring_out_ack, ring_out_hop} === 1'bx) begin
        unknowns = unknowns + 1;
        flag($sformatf("ring_out valid %b write %b ack %b hop %b", ring_out_valid, ring_out_write,
                       ring_out_ack, ring_out_hop));
      end
      else if (ring_out_valid && ^{ring_out_addr, ring_out_data} === 1'bx) begin
        unknowns = unknowns + 1;
        flag($sformatf("ring_out addr %h data %h while valid", ring_out_addr, ring_out_data));
      end
      if (!rst_ring_n && ring_out_valid !== 1'b0) begin
        held_low = held_low + 1;
        flag("ring_out_valid is not low while rst_ring_n is asserted");
      end
    end
  end

  // ==========================================================================
  // Register ring traffic
  // ==========================================================================

  // Frames cycle through a read of ID, a pass-through, a frame already taken,
  // an idle slot and a write of PADDING with its reset value. Each is checked
  // one cycle later once the node has been out of reset for SETTLE cycles.
  int          ring_step    = 0;
  int          ring_ready   = 0;
  logic [46:0] ring_expect;
  bit          ring_expecting = 1'b0;

  function automatic logic [46:0] frame(input logic valid, input logic write, input logic ack,
                                        input logic [3:0] hop, input logic [7:0] addr,
                                        input logic [31:0] data);
    return {valid, write, ack, hop, addr, data};
  endfunction

  always @(negedge clk_ring) begin
    logic [46:0] next;

    if (!rst_ring_n)
      ring_ready = 0;
    else if (ring_ready < SETTLE + 2)
      ring_ready = ring_ready + 1;

    if (ring_expecting && ring_traffic && ring_ready > SETTLE) begin
      frame_checks = frame_checks + 1;
      if ({ring_out_valid, ring_out_write, ring_out_ack, ring_out_hop, ring_out_addr, ring_out_data}
          !== ring_expect) begin
        frame_faults = frame_faults + 1;
        flag($sformatf("ring_out %b %b %b %h %h %h, expected %h", ring_out_valid, ring_out_write,
                       ring_out_ack, ring_out_hop, ring_out_addr, ring_out_data, ring_expect));
      end
    end

    next = frame(1'b0, 1'b0, 1'b0, 4'd0, 8'd0, 32'd0);
    ring_expect = next;
    if (ring_traffic) begin
      case (ring_step % 5)
        0: begin
          next        = frame(1'b1, 1'b0, 1'b0, 4'd0, 8'h00, 32'h1234_5678);
          ring_expect = frame(1'b1, 1'b0, 1'b1, 4'd0, 8'h00, ID_VALUE);
        end
        1: begin
          next        = frame(1'b1, 1'b1, 1'b0, 4'd3, 8'h01, 32'h0000_0000);
          ring_expect = frame(1'b1, 1'b1, 1'b0, 4'd2, 8'h01, 32'h0000_0000);
        end
        2: begin
          next        = frame(1'b1, 1'b0, 1'b1, 4'd0, 8'h0c, 32'h3c3c_a5a5);
          ring_expect = frame(1'b1, 1'b0, 1'b1, 4'd0, 8'h0c, 32'h3c3c_a5a5);
        end
        3: begin
          next        = frame(1'b0, 1'b0, 1'b0, 4'd0, 8'h00, 32'h0000_0000);
          ring_expect = frame(1'b0, 1'b0, 1'b0, 4'd0, 8'h00, 32'h0000_0000);
        end
        4: begin
          next        = frame(1'b1, 1'b1, 1'b0, 4'd0, 8'h03, 32'h0000_0002);
          ring_expect = frame(1'b1, 1'b1, 1'b1, 4'd0, 8'h03, 32'h0000_0002);
        end
      endcase
      ring_step = ring_step + 1;
    end
    ring_expecting = ring_traffic && ring_ready > SETTLE;
    {ring_in_valid, ring_in_write, ring_in_ack, ring_in_hop, ring_in_addr, ring_in_data} = next;
  end

  // ==========================================================================
  // Read channel and defect stream traffic
  // ==========================================================================

  // Samples alternate +20 and -20 with every strobe set. A dropout over words
  // 40 to 51 of three tracks in every four, and an asperity at word 100 of
  // every fourth track, give records, regions and region words.
  int rd_word  = 0;
  int rd_track = 0;

  always @(negedge clk_rd) begin
    logic signed [5:0] value;
    bit                dropout;
    if (rd_traffic) begin
      dropout = rd_track % 4 != 3 && rd_word >= 40 && rd_word <= 51;
      for (int i = 0; i < 8; i++) begin
        value = (i % 2 == 0) ? 6'sd20 : -6'sd20;
        if (dropout)
          value = 6'sd0;
        if (rd_track % 4 == 1 && rd_word == 100 && i == 3)
          value = 6'sd31;
        rd_sample[6*i +: 6] = value;
      end
      rd_valid  = 1'b1;
      rd_gate   = 1'b1;
      rd_lock   = 1'b1;
      rd_strobe = 8'hff;
      rd_index  = (rd_word == 0);
      if (rd_word == TRACK_WORDS - 1) begin
        rd_word  = 0;
        rd_track = rd_track + 1;
      end
      else
        rd_word = rd_word + 1;
    end
    else begin
      rd_valid  = 1'b0;
      rd_gate   = 1'b0;
      rd_lock   = 1'b0;
      rd_index  = 1'b0;
      rd_strobe = 8'h00;
      rd_sample = '0;
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic wait_rd(input int count);
    repeat (count) @(posedge clk_rd);
  endtask

  task automatic wait_core(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_ring(input int count);
    repeat (count) @(posedge clk_ring);
  endtask

  initial begin : run
    // Power-on reset with the clocks running; the watch starts once every
    // domain has seen SETTLE edges in reset
    #(3.0);
    rst_rd_n   = 1'b0;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    begin_phase("power-on reset");
    wait_ring(SETTLE);
    watching = 1'b1;
    wait_ring(8);
    @(negedge clk_ring);
    #(3.1);
    rst_ring_n = 1'b1;
    #(4.3);
    rst_rd_n   = 1'b1;
    #(5.2);
    rst_core_n = 1'b1;
    wait_ring(AFTER_RELEASE);
    end_phase($sformatf("resets held %0d clk_ring cycles, watched through %0d cycles after release",
                        SETTLE + 8, AFTER_RELEASE));

    begin_phase("traffic");
    ring_traffic = 1'b1;
    rd_traffic   = 1'b1;
    wait_rd(8 * TRACK_WORDS);
    end_phase($sformatf("%0d tracks of %0d words", rd_track, TRACK_WORDS));

    begin_phase("rst_core_n alone");
    @(negedge clk_core);
    #(2.2);
    rst_core_n = 1'b0;
    wait_core(20);
    #(1.7);
    rst_core_n = 1'b1;
    wait_rd(3 * TRACK_WORDS);
    end_phase("20 clk_core cycles in reset mid-traffic, three tracks after");

    begin_phase("rst_ring_n alone");
    @(negedge clk_ring);
    #(5.9);
    rst_ring_n = 1'b0;
    wait_ring(10);
    #(2.3);
    rst_ring_n = 1'b1;
    wait_rd(2 * TRACK_WORDS);
    end_phase("10 clk_ring cycles in reset mid-traffic, two tracks after");

    begin_phase("rst_rd_n alone");
    @(negedge clk_rd);
    #(1.1);
    rst_rd_n = 1'b0;
    wait_rd(30);
    #(2.6);
    rst_rd_n = 1'b1;
    wait_rd(3 * TRACK_WORDS);
    end_phase("30 clk_rd cycles in reset mid-traffic, three tracks after");

    watching     = 1'b0;
    ring_traffic = 1'b0;
    rd_traffic   = 1'b0;
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
