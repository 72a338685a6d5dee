// ----------------------------------------------------------------------------
// msd_track_writer.sv  Event records into the writing track buffer
// ----------------------------------------------------------------------------

module msd_track_writer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        break_request,
  input  logic [7:0]  pad,

  input  logic        fifo_empty,
  input  logic [63:0] fifo_data,
  output logic        fifo_pop,

  output logic        write_valid,
  output logic [8:0]  write_address,
  output logic [63:0] write_data,
  output logic        rotate,

  input  logic        walk_busy,
  output logic        walk_start,
  output logic [13:0] walk_track,
  output logic [9:0]  walk_previous_count,
  output logic [9:0]  walk_current_count,
  output logic [19:0] walk_previous_last,
  output logic [19:0] walk_current_last,
  output logic        walk_break,

  output logic [15:0] tracks,
  output logic [15:0] track_drops,
  output logic [23:0] type_counts,
  output logic [5:0]  depth_max
);

  // ==========================================================================
  // Entry decode
  // ==========================================================================

  logic        entry_marker;
  logic [2:0]  entry_types;
  logic [5:0]  entry_depth;
  logic [19:0] entry_start;
  logic [19:0] entry_end;
  logic [22:0] entry_length;
  logic [19:0] entry_last;

  assign entry_marker = fifo_data[63];
  assign entry_types  = fifo_data[62:60];
  assign entry_depth  = fifo_data[59:54];
  assign entry_start  = fifo_data[45:26];
  assign entry_end    = fifo_data[22:3];
  assign entry_length = fifo_data[22:0];

  // Last word angle of the finished track
  always_comb begin
    entry_last = '0;
    if (entry_length != '0) begin
      entry_last = 20'((entry_length - 23'd1) >> 3);
    end
  end

  // ==========================================================================
  // FIFO pop
  // ==========================================================================

  logic break_previous;
  logic break_edge;
  logic break_pending;
  logic synced;
  logic marker_ready;
  logic take_record;
  logic take_marker;

  assign break_edge = break_request & ~break_previous;

  // walk_busy rises only in the cycle after walk_start, so a marker is also
  // held in the walk_start cycle to keep two rotations from overlapping.
  assign marker_ready = ~synced | (~walk_busy & ~walk_start);

  assign fifo_pop    = ~fifo_empty & ~break_edge & (~entry_marker | marker_ready);
  assign take_record = fifo_pop & ~entry_marker & synced;
  assign take_marker = fifo_pop & entry_marker;

  // ==========================================================================
  // Break and start-up state
  // ==========================================================================

  // The FIFO's write-state synchronizer resets to ready, so break_request is
  // low for two cycles after the core's reset. A clk_rd reset that is still
  // held then raises it, and the core sets a break with no regions open.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      break_previous <= 1'b1;
      break_pending  <= 1'b0;
      synced         <= 1'b0;
    end else begin
      break_previous <= break_request;
      if (break_edge) begin
        break_pending <= 1'b1;
      end else if (take_marker & synced) begin
        break_pending <= 1'b0;
      end
      if (take_marker) begin
        synced <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Writing buffer
  // ==========================================================================

  logic [9:0]  write_count;
  logic        track_full;
  logic [19:0] last_start;
  logic [19:0] last_end;
  logic [19:0] entry_gap;
  logic        entry_joins;
  logic        entry_stored;

  assign track_full = write_count[9];

  // A record within the padding of the one before extends it in place, so
  // the padded events of a list never overlap and the walk sees every pair.
  assign entry_gap    = entry_start - last_end;
  assign entry_joins  = (write_count != '0) & (entry_gap <= {11'd0, pad} + 20'd1);
  assign entry_stored = take_record & (entry_joins | ~track_full);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_count   <= '0;
      write_valid   <= 1'b0;
      write_address <= '0;
      write_data    <= '0;
      track_drops   <= '0;
    end else begin
      write_valid <= entry_stored;
      if (entry_stored & entry_joins) begin
        write_address <= 9'(write_count - 10'd1);
        write_data    <= {24'd0, last_start, entry_end};
      end else if (entry_stored) begin
        write_address <= write_count[8:0];
        write_data    <= {24'd0, entry_start, entry_end};
      end

      if (break_edge | take_marker) begin
        write_count <= '0;
      end else if (entry_stored & ~entry_joins) begin
        write_count <= write_count + 10'd1;
      end

      if (take_record & ~entry_stored & (track_drops != 16'hffff)) begin
        track_drops <= track_drops + 16'd1;
      end
    end
  end

  // Last event of the writing buffer
  always_ff @(posedge clk) begin
    if (entry_stored & ~entry_joins) begin
      last_start <= entry_start;
    end
    if (entry_stored) begin
      last_end <= entry_end;
    end
  end

  // ==========================================================================
  // Rotation and walk start
  // ==========================================================================

  logic rotate_now;

  assign rotate_now = take_marker & synced;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotate              <= 1'b0;
      walk_start          <= 1'b0;
      walk_break          <= 1'b0;
      tracks              <= '0;
      walk_previous_count <= '0;
      walk_current_count  <= '0;
      walk_previous_last  <= '0;
      walk_current_last   <= '0;
    end else begin
      rotate     <= rotate_now;
      walk_start <= rotate_now;
      walk_break <= rotate_now & break_pending;
      if (rotate_now) begin
        tracks              <= tracks + 16'd1;
        walk_previous_count <= walk_current_count;
        walk_current_count  <= write_count;
        walk_previous_last  <= walk_current_last;
        walk_current_last   <= entry_last;
      end
    end
  end

  // Track numbers wrap at 14 bits, so T is the low part of the rotation count
  assign walk_track = tracks[13:0];

  // ==========================================================================
  // Track statistics
  // ==========================================================================

  // Only records written into the buffer are counted, not those dropped at a
  // full track, so the figures describe the list the merger walks.
  logic [7:0] dropout_count;
  logic [7:0] asperity_count;
  logic [7:0] missing_count;
  logic [5:0] depth_largest;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropout_count  <= '0;
      asperity_count <= '0;
      missing_count  <= '0;
      depth_largest  <= '0;
      type_counts    <= '0;
      depth_max      <= '0;
    end else if (break_edge | take_marker) begin
      dropout_count  <= '0;
      asperity_count <= '0;
      missing_count  <= '0;
      depth_largest  <= '0;
      if (rotate_now) begin
        type_counts <= {missing_count, asperity_count, dropout_count};
        depth_max   <= depth_largest;
      end
    end else if (entry_stored) begin
      if (entry_types[0] & (dropout_count != 8'hff)) begin
        dropout_count <= dropout_count + 8'd1;
      end
      if (entry_types[1] & (asperity_count != 8'hff)) begin
        asperity_count <= asperity_count + 8'd1;
      end
      if (entry_types[2] & (missing_count != 8'hff)) begin
        missing_count <= missing_count + 8'd1;
      end
      if (entry_depth > depth_largest) begin
        depth_largest <= entry_depth;
      end
    end
  end

endmodule
