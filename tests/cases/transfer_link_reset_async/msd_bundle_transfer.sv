// ----------------------------------------------------------------------------
// msd_bundle_transfer.sv  Whole-bundle handshake between two clock domains
// ----------------------------------------------------------------------------

module msd_bundle_transfer #(
  parameter int WIDTH = 8
) (
  input  logic             test_mode,

  // Source side
  input  logic             source_clk,
  input  logic             source_rst_n,
  input  logic [WIDTH-1:0] source_data,

  // Destination side
  input  logic             destination_clk,
  input  logic             destination_rst_n,
  output logic [WIDTH-1:0] destination_data,
  output logic             destination_loaded
);

  logic             source_far_rst_n;
  logic             source_link_rst_n;
  logic             destination_far_rst_n;
  logic             destination_link_rst_n;
  logic             request;
  logic             request_synced;
  logic             acknowledge;
  logic             acknowledge_synced;
  logic             round_done;
  logic             copy;
  logic [WIDTH-1:0] holding;

  // ==========================================================================
  // Link reset
  // ==========================================================================

  // The toggles on both sides are reset together when either domain is
  // reset, so that no stale toggle left in a synchronizer can start a copy
  // while the holding register is being reloaded.
  msd_reset_sync u_source_far_reset (
    .clk        (source_clk),
    .rst_port_n (destination_rst_n),
    .test_mode  (test_mode),
    .rst_n      (source_far_rst_n)
  );

  msd_reset_sync u_destination_far_reset (
    .clk        (destination_clk),
    .rst_port_n (source_rst_n),
    .test_mode  (test_mode),
    .rst_n      (destination_far_rst_n)
  );

  assign source_link_rst_n      = source_rst_n & source_far_rst_n;
  assign destination_link_rst_n = destination_rst_n & destination_far_rst_n;

  // ==========================================================================
  // Source side
  // ==========================================================================

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_sync_acknowledge (
    .clk   (source_clk),
    .rst_n (source_link_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_synced)
  );

  assign round_done = (acknowledge_synced == request);

  always_ff @(posedge source_clk or negedge source_link_rst_n) begin
    if (!source_link_rst_n) begin
      request <= 1'b0;
    end else if (round_done) begin
      request <= ~request;
    end
  end

  // Holding register
  // Loaded only with a request toggle, so it is steady whenever the far side
  // may copy it. It has no reset, and it does not load while the link is in
  // reset: a reset clears both toggles, which would otherwise reload it on
  // every edge while the far side's copy enable is still being cleared.
  always_ff @(posedge source_clk) begin
    if (round_done && source_link_rst_n) begin
      holding <= source_data;
    end
  end

  // ==========================================================================
  // Destination side
  // ==========================================================================

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_sync_request (
    .clk   (destination_clk),
    .rst_n (destination_link_rst_n),
    .d     (request),
    .q     (request_synced)
  );

  assign copy = (request_synced != acknowledge);

  always_ff @(posedge destination_clk or negedge destination_link_rst_n) begin
    if (!destination_link_rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_synced;
    end
  end

  always_ff @(posedge destination_clk or negedge destination_rst_n) begin
    if (!destination_rst_n) begin
      destination_data   <= '0;
      destination_loaded <= 1'b0;
    end else if (copy) begin
      destination_data   <= holding;
      destination_loaded <= 1'b1;
    end
  end

endmodule
