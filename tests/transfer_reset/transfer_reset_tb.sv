// ----------------------------------------------------------------------------
// transfer_reset_tb.sv  Far-side resets at a bundle transfer's load edges
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

// The defaults are u_config_rd's: clk_ring to clk_rd, 23 bits. Every trial
// starts on a common edge of both clocks, so that each one repeats the
// calibration run up to its reset, and TRIAL must be a multiple of both
// periods.
module transfer_reset_tb #(
  parameter int  WIDTH              = 23,
  parameter real SOURCE_PERIOD      = 40.0,
  parameter real DESTINATION_PERIOD = 10.0,
  parameter real TRIAL              = 4000.0
);

  // ==========================================================================
  // Clocks and figures
  // ==========================================================================

  localparam real DESTINATION_START  = 1.3;

  localparam real RELEASE    = 100.0;
  localparam real NEW_AT     = 1500.0;
  localparam real CHECK_FROM = 1400.0;
  localparam real END_CHECK  = 3900.0;
  localparam real FAR_RESET  = 200.0;

  // Far reset offsets from the calibrated edge
  localparam real SWEEP_FROM = -4.0;
  localparam real SWEEP_STEP = 0.02;
  localparam int  SWEEP_SIZE = 251;

  // Alternate bits, and their inverse
  localparam logic [WIDTH-1:0] OLD = WIDTH'({(WIDTH + 1) / 2 {2'b10}});
  localparam logic [WIDTH-1:0] NEW = ~OLD;

  reg              source_clk        = 1'b0;
  reg              destination_clk   = 1'b0;
  reg              source_rst_n      = 1'b0;
  reg              destination_rst_n = 1'b0;
  reg  [WIDTH-1:0] source_data       = OLD;
  wire [WIDTH-1:0] destination_data;
  wire             destination_loaded;
  wire [WIDTH-1:0] holding;

  always #(SOURCE_PERIOD / 2.0) source_clk = ~source_clk;

  initial begin
    #(DESTINATION_START);
    forever #(DESTINATION_PERIOD / 2.0) destination_clk = ~destination_clk;
  end

  // ==========================================================================
  // Unit under test
  // ==========================================================================

  msd_bundle_transfer dut (
`ifdef TEST_MODE_PORT
    .test_mode          (1'b0),
`endif
    .source_clk         (source_clk),
    .source_rst_n       (source_rst_n),
    .source_data        (source_data),
    .destination_clk    (destination_clk),
    .destination_rst_n  (destination_rst_n),
    .destination_data   (destination_data),
    .destination_loaded (destination_loaded)
  );

  `include "probes.vh"
  `include "checks.vh"

  string sdf_file;

  initial begin
    if (!$value$plusargs("sdf=%s", sdf_file)) begin
      $display("FAIL setup: no +sdf= file");
      $finish;
    end
    $sdf_annotate(sdf_file, dut, , , "MAXIMUM");
  end

  // ==========================================================================
  // Trials
  // ==========================================================================

  integer  passed = 0;
  integer  failed = 0;
  integer  reported = 0;
  realtime copy_edge = 0.0;
  realtime load_edge = 0.0;
  realtime last_destination_edge = 0.0;
  realtime last_source_edge = 0.0;
  integer  violations_before = 0;

  always @(posedge destination_clk) last_destination_edge = $realtime;
  always @(posedge source_clk) last_source_edge = $realtime;

  function automatic bit whole(input logic [WIDTH-1:0] value);
    return value === OLD || value === NEW;
  endfunction

  // Both resets held, then released just after their own edges, with the
  // old bundle at the source
  task automatic start_trial(input integer index);
    #(index * TRIAL - $realtime);
    source_rst_n      = 1'b0;
    destination_rst_n = 1'b0;
    source_data       = OLD;
    #(RELEASE);
    @(posedge source_clk);
    #1.0 source_rst_n = 1'b1;
    @(posedge destination_clk);
    #1.0 destination_rst_n = 1'b1;
  endtask

  task automatic far_reset(input bit source_side, input realtime at);
    #(at - $realtime);
    if (source_side) begin
      destination_rst_n = 1'b0;
      #(FAR_RESET);
      @(posedge destination_clk);
      #1.0 destination_rst_n = 1'b1;
    end else begin
      source_rst_n = 1'b0;
      #(FAR_RESET);
      @(posedge source_clk);
      #1.0 source_rst_n = 1'b1;
    end
  endtask

  // The watched register must hold the old or the new bundle whole after
  // every edge of its clock from before the new bundle to the trial's end,
  // and the destination must end with the new bundle.
  task automatic watch(input bit source_side, input realtime start, input string label, inout bit torn);
    logic [WIDTH-1:0] value;
    string            register_name;
    register_name = source_side ? "holding" : "destination_data";
    #(start + CHECK_FROM - $realtime);
    while ($realtime < start + END_CHECK) begin
      if (source_side) begin
        @(posedge source_clk);
      end else begin
        @(posedge destination_clk);
      end
      #2.0;
      value = source_side ? holding : destination_data;
      if (!whole(value) && !(!source_side && destination_rst_n === 1'b0) && !torn) begin
        torn = 1'b1;
        if (reported < 4) begin
          $display("TORN %s: %s is %b at %0.3f ns of its trial", label, register_name, value, $realtime - start);
        end
        reported = reported + 1;
      end
    end
    if (destination_data !== NEW && !torn) begin
      torn = 1'b1;
      if (reported < 4) begin
        $display("TORN %s: destination_data ends as %b, not the new bundle", label, destination_data);
      end
      reported = reported + 1;
    end
  endtask

  task automatic sweep(input bit source_side, input integer first, output integer torn_count);
    realtime edge_at;
    realtime offset;
    string   label;
    bit      torn;
    torn_count = 0;
    reported = 0;
    for (int step = 0; step < SWEEP_SIZE; step++) begin
      offset = SWEEP_FROM + step * SWEEP_STEP;
      start_trial(first + step);
      edge_at = (first + step) * TRIAL + (source_side ? load_edge : copy_edge) + offset;
      if (source_side) begin
        label = $sformatf("destination_rst_n at the holding load edge %+0.2f ns", offset);
      end else begin
        label = $sformatf("source_rst_n at the copy edge %+0.2f ns", offset);
      end
      torn = 1'b0;
      violations_before = violation_count();
      source_data_switch(first + step);
      fork
        far_reset(source_side, edge_at);
        watch(source_side, (first + step) * TRIAL, label, torn);
      join
      if (torn || violation_count() != violations_before) begin
        torn_count = torn_count + 1;
        failed = failed + 1;
      end else begin
        passed = passed + 1;
      end
    end
  endtask

  task automatic source_data_switch(input integer index);
    fork
      begin
        #(index * TRIAL + NEW_AT + 2.0 - $realtime);
        source_data = NEW;
      end
    join_none
  endtask

  function automatic integer violation_count();
    integer total;
    total = 0;
    `include "violations.vh"
    return total;
  endfunction

  initial begin : run
    realtime trial_start;
    integer  torn_destination;
    integer  torn_source;
    integer  violations_destination;
    integer  violations_source;

    // Calibration: the edges that take the new bundle without a reset
    start_trial(0);
    source_data_switch(0);
    #(NEW_AT - $realtime);
    if (destination_data !== OLD || destination_loaded !== 1'b1) begin
      $display("FAIL calibration: the old bundle had not arrived by %0.1f ns (%b)", NEW_AT, destination_data);
      $display("0 passed, 1 failed");
      $finish;
    end
    fork
      begin
        wait (holding === NEW);
        load_edge = last_source_edge;
      end
      begin
        wait (destination_data === NEW);
        copy_edge = last_destination_edge;
      end
    join
    if (violation_count() != 0) begin
      $display("FAIL calibration: %0d timing violations without a far reset", violation_count());
      $display("0 passed, 1 failed");
      $finish;
    end
    $display("CALIBRATE holding loads at %0.3f ns, destination_data copies at %0.3f ns of a trial", load_edge, copy_edge);

    violations_destination = violation_count();
    sweep(1'b0, 1, torn_destination);
    violations_destination = violation_count() - violations_destination;
    $display("SWEEP destination: source_rst_n at the copy edge %+0.2f to %+0.2f ns: %0d trials, %0d failed, %0d timing violations",
             SWEEP_FROM, SWEEP_FROM + (SWEEP_SIZE - 1) * SWEEP_STEP, SWEEP_SIZE, torn_destination, violations_destination);

    violations_source = violation_count();
    sweep(1'b1, 1 + SWEEP_SIZE, torn_source);
    violations_source = violation_count() - violations_source;
    $display("SWEEP source: destination_rst_n at the holding load edge %+0.2f to %+0.2f ns: %0d trials, %0d failed, %0d timing violations",
             SWEEP_FROM, SWEEP_FROM + (SWEEP_SIZE - 1) * SWEEP_STEP, SWEEP_SIZE, torn_source, violations_source);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
