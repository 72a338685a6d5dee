// ----------------------------------------------------------------------------
// msd_event_fifo.sv  Event records from clk_rd to clk_core
// ----------------------------------------------------------------------------

module msd_event_fifo (
  input  logic        clk_write,
  input  logic        rst_write_n,
  input  logic        write_valid,
  input  logic [63:0] write_data,
  input  logic        write_lost,
  output logic [15:0] rd_records,
  output logic [15:0] rd_drops,
  input  logic        clk_read,
  input  logic        rst_read_n,
  input  logic        read_pop,
  output logic        read_empty,
  output logic [63:0] read_data,
  output logic        rd_reset_seen
);

  // ==========================================================================
  // Reset handshake
  // ==========================================================================

  // Each side leaves its reset not ready and holds its pointer at zero. A side becomes ready once it
  // has seen the other side holding, and it holds while it is not ready or while the other side is
  // not ready. Every hold therefore lasts until the other side has seen it, so a short reset on a
  // slow clock is never missed, and neither side resumes against a pointer not yet cleared. The Gray
  // copy of the read pointer is the one exception, kept through a read-side reset until the write
  // side holds.
  logic write_ready;
  logic write_hold;
  logic write_blocked;
  logic read_ready;
  logic read_hold;
  logic read_blocked;
  logic read_ready_seen;
  logic read_hold_seen;
  logic write_ready_seen;
  logic write_hold_seen;

  sync_2ff #(
    .WIDTH       (2),
    .RESET_VALUE (2'b00)
  ) u_read_state_sync (
    .clk   (clk_write),
    .rst_n (rst_write_n),
    .d     ({read_ready, read_hold}),
    .q     ({read_ready_seen, read_hold_seen})
  );

  assign write_blocked = write_hold | ~read_ready_seen;

  always_ff @(posedge clk_write or negedge rst_write_n) begin
    if (!rst_write_n) begin
      write_ready <= 1'b0;
      write_hold  <= 1'b1;
    end else begin
      write_ready <= write_ready | read_hold_seen;
      write_hold  <= ~(write_ready | read_hold_seen) | ~read_ready_seen;
    end
  end

  sync_2ff #(
    .WIDTH       (2),
    .RESET_VALUE (2'b10)
  ) u_write_state_sync (
    .clk   (clk_read),
    .rst_n (rst_read_n),
    .d     ({write_ready, write_hold}),
    .q     ({write_ready_seen, write_hold_seen})
  );

  assign read_blocked = read_hold | write_hold_seen;

  always_ff @(posedge clk_read or negedge rst_read_n) begin
    if (!rst_read_n) begin
      read_ready <= 1'b0;
      read_hold  <= 1'b1;
    end else begin
      read_ready <= read_ready | write_hold_seen;
      read_hold  <= write_hold_seen | ~read_ready;
    end
  end

  // The write side is not ready from its reset until the read side has held for it
  assign rd_reset_seen = ~write_ready_seen;

  // ==========================================================================
  // Pointer crossings
  // ==========================================================================

  // A pointer cleared by a reset or a hold can jump in several Gray bits at once. Each crossing
  // therefore has one register after its synchronizer (the room flags on the write side), so the
  // jump arrives no earlier than the hold that masks it.
  logic [4:0] write_binary;
  logic [4:0] write_gray;
  logic [4:0] read_binary;
  logic [4:0] read_gray;
  logic [4:0] read_gray_synced;
  logic [4:0] write_gray_synced;
  logic [4:0] write_position;
  logic [4:0] read_gray_binary;
  logic [4:0] write_gray_binary;

  sync_2ff #(
    .WIDTH       (5),
    .RESET_VALUE (5'd0)
  ) u_read_pointer_sync (
    .clk   (clk_write),
    .rst_n (rst_write_n),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  sync_2ff #(
    .WIDTH       (5),
    .RESET_VALUE (5'd0)
  ) u_write_pointer_sync (
    .clk   (clk_read),
    .rst_n (rst_read_n),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  // Gray to binary
  for (genvar i = 0; i < 5; i++) begin : decode
    assign read_gray_binary[i]  = ^read_gray_synced[4:i];
    assign write_gray_binary[i] = ^write_gray_synced[4:i];
  end

  always_ff @(posedge clk_read or negedge rst_read_n) begin
    if (!rst_read_n) begin
      write_position <= 5'd0;
    end else begin
      write_position <= write_gray_binary;
    end
  end

  // ==========================================================================
  // Write side
  // ==========================================================================

  logic [4:0]  write_following;
  logic [4:0]  used_following;
  logic        room_record;
  logic        room_marker;
  logic        incoming_record;
  logic        incoming_marker;
  logic        marker_held;
  logic [22:0] held_length;
  logic        held_write;
  logic        marker_write;
  logic        record_write;
  logic        marker_wait;
  logic        write_enable;
  logic [63:0] entry_data;
  logic [4:0]  write_next;

  assign incoming_record = write_valid & ~write_data[63];
  assign incoming_marker = write_valid & write_data[63];

  assign held_write   = ~write_blocked & marker_held & room_marker;
  assign marker_write = ~write_blocked & ~marker_held & incoming_marker & room_marker;
  assign record_write = ~write_blocked & ~marker_held & incoming_record & room_record;
  assign marker_wait  = ~write_blocked & ~marker_held & incoming_marker & ~room_marker;
  assign write_enable = held_write | marker_write | record_write;
  assign entry_data   = marker_held ? {1'b1, 40'd0, held_length} : write_data;
  assign write_next   = write_binary + 5'd1;

  // Room for the next cycle, from the write pointer that this cycle leaves and the read position
  // that the next edge loads. A record leaves one entry free for a marker. A hold ends with both
  // pointers at zero, so both flags are set while the write side is blocked. The read position can
  // reach zero in the same edge as the handshake bit that ends the hold, and is not used then.
  assign write_following = write_enable ? write_next : write_binary;
  assign used_following  = write_following - read_gray_binary;

  always_ff @(posedge clk_write or negedge rst_write_n) begin
    if (!rst_write_n) begin
      room_record <= 1'b1;
      room_marker <= 1'b1;
    end else begin
      room_record <= write_blocked | (used_following < 5'd15);
      room_marker <= write_blocked | (used_following < 5'd16);
    end
  end

  // Holding register
  always_ff @(posedge clk_write or negedge rst_write_n) begin
    if (!rst_write_n) begin
      marker_held <= 1'b0;
    end else begin
      marker_held <= marker_wait | (marker_held & ~write_blocked & ~room_marker);
    end
  end

  always_ff @(posedge clk_write) begin
    if (marker_wait) begin
      held_length <= write_data[22:0];
    end
  end

  // Write pointer. It clears with the hold, one cycle after a read-side reset is seen, so that the
  // flushed entries can still be counted from it.
  always_ff @(posedge clk_write or negedge rst_write_n) begin
    if (!rst_write_n) begin
      write_binary <= 5'd0;
      write_gray   <= 5'd0;
    end else if (write_hold) begin
      write_binary <= 5'd0;
      write_gray   <= 5'd0;
    end else if (write_enable) begin
      write_binary <= write_next;
      write_gray   <= write_next ^ (write_next >> 1);
    end
  end

  // Entries
  logic [63:0] entry [16];

  always_ff @(posedge clk_write) begin
    if (write_enable) begin
      entry[write_binary[3:0]] <= entry_data;
    end
  end

  // ==========================================================================
  // Write-side counters
  // ==========================================================================

  // Records and markers turned away, a held marker flushed by a reset, entries flushed by a read-side
  // reset, and a record lost in the builder
  logic        incoming_drop;
  logic        held_drop;
  logic        flush_drop;
  logic [4:0]  flushed;
  logic [4:0]  drop_count;
  logic [16:0] drops_sum;

  // Count in the second cycle that sees the read side not ready, after a write side that was running.
  // No entry is written in that cycle, so used_following is the last write pointer less the read
  // position kept through the reset. That position was sampled at least one edge after the reset
  // began, so a pointer bit that resolved late has settled.
  always_ff @(posedge clk_write or negedge rst_write_n) begin
    if (!rst_write_n) begin
      flush_drop <= 1'b0;
    end else begin
      flush_drop <= ~read_ready_seen & ~write_hold;
    end
  end

  assign flushed = flush_drop ? used_following : 5'd0;

  assign incoming_drop = write_valid & (write_blocked | marker_held | (incoming_record & ~room_record));
  assign held_drop     = write_blocked & marker_held;
  assign drop_count    = 5'(incoming_drop) + 5'(held_drop) + 5'(write_lost) + flushed;
  assign drops_sum     = {1'b0, rd_drops} + {12'd0, drop_count};

  always_ff @(posedge clk_write or negedge rst_write_n) begin
    if (!rst_write_n) begin
      rd_records <= 16'd0;
      rd_drops   <= 16'd0;
    end else begin
      if (record_write) begin
        rd_records <= rd_records + 16'd1;
      end
      rd_drops <= drops_sum[16] ? 16'hffff : drops_sum[15:0];
    end
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  logic [4:0] read_next;

  assign read_empty = read_blocked | (write_position == read_binary);
  assign read_data  = entry[read_binary[3:0]];
  assign read_next  = read_binary + 5'd1;

  always_ff @(posedge clk_read or negedge rst_read_n) begin
    if (!rst_read_n) begin
      read_binary <= 5'd0;
    end else if (read_blocked) begin
      read_binary <= 5'd0;
    end else if (read_pop & ~read_empty) begin
      read_binary <= read_next;
    end
  end

  // The Gray copy has no reset. It keeps the last read position through a read-side reset until the
  // write side holds, because the write side counts the flushed entries from it.
  always_ff @(posedge clk_read) begin
    if (write_hold_seen) begin
      read_gray <= 5'd0;
    end else if (read_pop & ~read_empty) begin
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

endmodule
