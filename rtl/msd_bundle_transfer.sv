// ----------------------------------------------------------------------------
// msd_bundle_transfer.sv  Whole-bundle handshake between two clock domains
// ----------------------------------------------------------------------------

module msd_bundle_transfer #(
  parameter int WIDTH = 8
) (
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

  logic             source_ready;
  logic             source_hold;
  logic             source_blocked;
  logic             source_hold_seen;
  logic             destination_ready;
  logic             destination_hold;
  logic             destination_blocked;
  logic             destination_ready_seen;
  logic             destination_hold_seen;
  logic             request;
  logic             request_synced;
  logic             request_seen;
  logic             acknowledge;
  logic             acknowledge_synced;
  logic             acknowledge_seen;
  logic             round_done;
  logic             load;
  logic             copy;
  logic [WIDTH-1:0] holding;

  // ==========================================================================
  // Reset handshake
  // ==========================================================================

  // Each side resets only its own registers and learns of the other side's
  // reset from a hold level through two flops. A side leaves its reset not
  // ready, becomes ready once it has seen the other side holding, and holds
  // while it is not ready or while the other side is not ready. Each hold
  // therefore lasts until the other side has seen it, and both sides clear
  // their toggles synchronously while either one holds.
  sync_2ff #(
    .WIDTH       (2),
    .RESET_VALUE (2'b00)
  ) u_destination_state_sync (
    .clk   (source_clk),
    .rst_n (source_rst_n),
    .d     ({destination_ready, destination_hold}),
    .q     ({destination_ready_seen, destination_hold_seen})
  );

  assign source_blocked = source_hold | ~destination_ready_seen;

  always_ff @(posedge source_clk or negedge source_rst_n) begin
    if (!source_rst_n) begin
      source_ready <= 1'b0;
      source_hold  <= 1'b1;
    end else begin
      source_ready <= source_ready | destination_hold_seen;
      source_hold  <= ~(source_ready | destination_hold_seen) | ~destination_ready_seen;
    end
  end

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_source_state_sync (
    .clk   (destination_clk),
    .rst_n (destination_rst_n),
    .d     (source_hold),
    .q     (source_hold_seen)
  );

  assign destination_blocked = destination_hold | source_hold_seen;

  always_ff @(posedge destination_clk or negedge destination_rst_n) begin
    if (!destination_rst_n) begin
      destination_ready <= 1'b0;
      destination_hold  <= 1'b1;
    end else begin
      destination_ready <= destination_ready | source_hold_seen;
      destination_hold  <= source_hold_seen | ~destination_ready;
    end
  end

  // ==========================================================================
  // Source side
  // ==========================================================================

  // The toggles take one register more than the hold levels, so that a toggle
  // cleared by a reset arrives no earlier than the hold that masks it.
  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_sync_acknowledge (
    .clk   (source_clk),
    .rst_n (source_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_synced)
  );

  always_ff @(posedge source_clk or negedge source_rst_n) begin
    if (!source_rst_n) begin
      acknowledge_seen <= 1'b0;
    end else begin
      acknowledge_seen <= acknowledge_synced;
    end
  end

  assign round_done = (acknowledge_seen == request);

  // The holding register loads on the edge that toggles the request. Its
  // enable is a register that resets low, so a reset never raises it.
  always_ff @(posedge source_clk or negedge source_rst_n) begin
    if (!source_rst_n) begin
      load    <= 1'b0;
      request <= 1'b0;
    end else if (source_blocked) begin
      load    <= 1'b0;
      request <= 1'b0;
    end else begin
      load    <= round_done & ~load;
      request <= request ^ load;
    end
  end

  // Holding register
  always_ff @(posedge source_clk) begin
    if (load) begin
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
    .rst_n (destination_rst_n),
    .d     (request),
    .q     (request_synced)
  );

  always_ff @(posedge destination_clk or negedge destination_rst_n) begin
    if (!destination_rst_n) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= request_synced;
    end
  end

  assign copy = (request_seen != acknowledge) & ~destination_blocked;

  always_ff @(posedge destination_clk or negedge destination_rst_n) begin
    if (!destination_rst_n) begin
      acknowledge <= 1'b0;
    end else if (destination_blocked) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_seen;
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
