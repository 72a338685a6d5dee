// ----------------------------------------------------------------------------
// merger_miter.sv  Merger against its mutated copy
// ----------------------------------------------------------------------------

module merger_miter #(
  parameter bit PAD_WALK   = 1'b0,
  parameter bit INVARIANTS = 1'b1,
  parameter bit TABLE      = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        join_enable,
  input  logic [7:0]  pad,
  input  logic        walk_start,
  input  logic [13:0] walk_track,
  input  logic [9:0]  walk_previous_count,
  input  logic [9:0]  walk_current_count,
  input  logic [19:0] walk_previous_last,
  input  logic [19:0] walk_current_last,
  input  logic        walk_break,
  input  logic [63:0] current_rdata,
  input  logic [63:0] previous_rdata,
  input  logic [63:0] table_rdata,
  input  logic [8:0]  table_free,
  input  logic        table_any_free,
  input  logic        scan_en
);

  // ==========================================================================
  // Design and mutant
  // ==========================================================================

  logic        walk_busy;
  logic        current_read;
  logic [8:0]  current_address;
  logic        current_write;
  logic [63:0] current_wdata;
  logic        previous_read;
  logic [8:0]  previous_address;
  logic        table_read;
  logic [8:0]  table_read_address;
  logic        table_write;
  logic [8:0]  table_write_address;
  logic [63:0] table_wdata;
  logic        table_valid_set;
  logic [8:0]  table_valid_set_address;
  logic        table_valid_clear;
  logic [8:0]  table_valid_clear_address;
  logic        insert_valid;
  logic [8:0]  insert_key_address;
  logic [63:0] insert_word;
  logic [13:0] bound_track;
  logic [8:0]  bound_address;
  logic        bound_open;
  logic [15:0] join_limits;
  logic [15:0] splits;
  logic [15:0] walk_cycles;
  logic [15:0] walk_events;
  logic [15:0] peak_cycles;
  logic [15:0] peak_events;

  logic [63:0] design_table_rdata;
  logic [8:0]  design_table_free;
  logic        design_table_any_free;

  msd_merger u_design (
    .*,
    .table_rdata    (design_table_rdata),
    .table_free     (design_table_free),
    .table_any_free (design_table_any_free)
  );

  logic        mutant_walk_busy;
  logic        mutant_current_read;
  logic [8:0]  mutant_current_address;
  logic        mutant_current_write;
  logic [63:0] mutant_current_wdata;
  logic        mutant_previous_read;
  logic [8:0]  mutant_previous_address;
  logic        mutant_table_read;
  logic [8:0]  mutant_table_read_address;
  logic        mutant_table_write;
  logic [8:0]  mutant_table_write_address;
  logic [63:0] mutant_table_wdata;
  logic        mutant_table_valid_set;
  logic [8:0]  mutant_table_valid_set_address;
  logic        mutant_table_valid_clear;
  logic [8:0]  mutant_table_valid_clear_address;
  logic        mutant_insert_valid;
  logic [8:0]  mutant_insert_key_address;
  logic [63:0] mutant_insert_word;
  logic [13:0] mutant_bound_track;
  logic [8:0]  mutant_bound_address;
  logic        mutant_bound_open;
  logic [15:0] mutant_join_limits;
  logic [15:0] mutant_splits;
  logic [15:0] mutant_walk_cycles;
  logic [15:0] mutant_walk_events;
  logic [15:0] mutant_peak_cycles;
  logic [15:0] mutant_peak_events;
  logic [63:0] mutant_table_rdata;
  logic [8:0]  mutant_table_free;
  logic        mutant_table_any_free;

  msd_merger_mutant u_mutant (
    .*,
    .table_rdata               (mutant_table_rdata),
    .table_free                (mutant_table_free),
    .table_any_free            (mutant_table_any_free),
    .walk_busy                 (mutant_walk_busy),
    .current_read              (mutant_current_read),
    .current_address           (mutant_current_address),
    .current_write             (mutant_current_write),
    .current_wdata             (mutant_current_wdata),
    .previous_read             (mutant_previous_read),
    .previous_address          (mutant_previous_address),
    .table_read                (mutant_table_read),
    .table_read_address        (mutant_table_read_address),
    .table_write               (mutant_table_write),
    .table_write_address       (mutant_table_write_address),
    .table_wdata               (mutant_table_wdata),
    .table_valid_set           (mutant_table_valid_set),
    .table_valid_set_address   (mutant_table_valid_set_address),
    .table_valid_clear         (mutant_table_valid_clear),
    .table_valid_clear_address (mutant_table_valid_clear_address),
    .insert_valid              (mutant_insert_valid),
    .insert_key_address        (mutant_insert_key_address),
    .insert_word               (mutant_insert_word),
    .bound_track               (mutant_bound_track),
    .bound_address             (mutant_bound_address),
    .bound_open                (mutant_bound_open),
    .join_limits               (mutant_join_limits),
    .splits                    (mutant_splits),
    .walk_cycles               (mutant_walk_cycles),
    .walk_events               (mutant_walk_events),
    .peak_cycles               (mutant_peak_cycles),
    .peak_events               (mutant_peak_events)
  );

  // ==========================================================================
  // Region table
  // ==========================================================================

  // With TABLE each copy drives its own region table, connected as in
  // aizawl_msd.sv, with the SRAM model of sram_macro_model.sv. Without, both
  // copies read the same free table inputs.
  if (TABLE) begin : tables

    msd_region_table u_design_table (
      .clk                 (clk),
      .rst_n               (rst_n),
      .scan_en             (scan_en),
      .read                (table_read),
      .read_address        (table_read_address),
      .rdata               (design_table_rdata),
      .write               (table_write),
      .write_address       (table_write_address),
      .wdata               (table_wdata),
      .valid_set           (table_valid_set),
      .valid_set_address   (table_valid_set_address),
      .valid_clear         (table_valid_clear),
      .valid_clear_address (table_valid_clear_address),
      .free_address        (design_table_free),
      .any_free            (design_table_any_free)
    );

    msd_region_table u_mutant_table (
      .clk                 (clk),
      .rst_n               (rst_n),
      .scan_en             (scan_en),
      .read                (mutant_table_read),
      .read_address        (mutant_table_read_address),
      .rdata               (mutant_table_rdata),
      .write               (mutant_table_write),
      .write_address       (mutant_table_write_address),
      .wdata               (mutant_table_wdata),
      .valid_set           (mutant_table_valid_set),
      .valid_set_address   (mutant_table_valid_set_address),
      .valid_clear         (mutant_table_valid_clear),
      .valid_clear_address (mutant_table_valid_clear_address),
      .free_address        (mutant_table_free),
      .any_free            (mutant_table_any_free)
    );

  end else begin : shared

    assign design_table_rdata    = table_rdata;
    assign design_table_free     = table_free;
    assign design_table_any_free = table_any_free;
    assign mutant_table_rdata    = table_rdata;
    assign mutant_table_free     = table_free;
    assign mutant_table_any_free = table_any_free;

  end

  // ==========================================================================
  // Start from reset
  // ==========================================================================

  // Registers without reset power up alike in both copies
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      assume (!rst_n);
      assume (u_design.m_entry == u_mutant.m_entry);
      assume (u_design.m_num == u_mutant.m_num);
      assume (u_design.absorbed == u_mutant.absorbed);
      assume (u_design.insert_key_address == u_mutant.insert_key_address);
      assume (u_design.insert_word == u_mutant.insert_word);
    end
  end

  if (TABLE) begin : table_start

    // Registers without reset and SRAM contents
    always_comb begin
      if (first_cycle) begin
        assume (tables.u_design_table.u_ram_lo.read_pending == tables.u_mutant_table.u_ram_lo.read_pending);
        assume (tables.u_design_table.u_ram_lo.rdata == tables.u_mutant_table.u_ram_lo.rdata);
        assume (tables.u_design_table.u_ram_lo.u_macro.dout0 == tables.u_mutant_table.u_ram_lo.u_macro.dout0);
        assume (tables.u_design_table.u_ram_lo.u_macro.watch_word == tables.u_mutant_table.u_ram_lo.u_macro.watch_word);
        assume (tables.u_design_table.u_ram_hi.read_pending == tables.u_mutant_table.u_ram_hi.read_pending);
        assume (tables.u_design_table.u_ram_hi.rdata == tables.u_mutant_table.u_ram_hi.rdata);
        assume (tables.u_design_table.u_ram_hi.u_macro.dout0 == tables.u_mutant_table.u_ram_hi.u_macro.dout0);
        assume (tables.u_design_table.u_ram_hi.u_macro.watch_word == tables.u_mutant_table.u_ram_hi.u_macro.watch_word);
      end
    end

    // SRAM model pairs
    // Every macro watches the same address. A read of another address gives
    // the same word to both copies only when both read that address.
    logic [8:0] watch_address;

    assign watch_address = tables.u_design_table.u_ram_lo.u_macro.watch_address;

    always_comb begin
      assume (tables.u_mutant_table.u_ram_lo.u_macro.watch_address == watch_address);
      assume (tables.u_design_table.u_ram_hi.u_macro.watch_address == watch_address);
      assume (tables.u_mutant_table.u_ram_hi.u_macro.watch_address == watch_address);
      if (tables.u_design_table.u_ram_lo.u_macro.port_read && tables.u_mutant_table.u_ram_lo.u_macro.port_read
          && tables.u_design_table.u_ram_lo.u_macro.addr0 == tables.u_mutant_table.u_ram_lo.u_macro.addr0) begin
        assume (tables.u_design_table.u_ram_lo.u_macro.other_word == tables.u_mutant_table.u_ram_lo.u_macro.other_word);
      end
      if (tables.u_design_table.u_ram_hi.u_macro.port_read && tables.u_mutant_table.u_ram_hi.u_macro.port_read
          && tables.u_design_table.u_ram_hi.u_macro.addr0 == tables.u_mutant_table.u_ram_hi.u_macro.addr0) begin
        assume (tables.u_design_table.u_ram_hi.u_macro.other_word == tables.u_mutant_table.u_ram_hi.u_macro.other_word);
      end
    end

  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  // With PAD_WALK the data of a write or insertion is compared only with its
  // strobe, because the mutant's idle-cycle operands reach these registers
  // while the strobe is low. The region table and the sort window read them
  // only with the strobe. With TABLE the signals to the region table stay
  // inside the miter, and the table contents are compared instead.
  logic strobe_write;
  logic strobe_set;
  logic strobe_insert;

  assign strobe_write  = !PAD_WALK || table_write;
  assign strobe_set    = !PAD_WALK || table_valid_set;
  assign strobe_insert = !PAD_WALK || insert_valid;

  always_comb begin
    walk_busy_equal:                 assert (walk_busy == mutant_walk_busy);
    current_read_equal:              assert (current_read == mutant_current_read);
    current_address_equal:           assert (current_address == mutant_current_address);
    current_write_equal:             assert (current_write == mutant_current_write);
    current_wdata_equal:             assert (current_wdata == mutant_current_wdata);
    previous_read_equal:             assert (previous_read == mutant_previous_read);
    previous_address_equal:          assert (previous_address == mutant_previous_address);
    if (!TABLE) begin
      table_read_equal:                assert (table_read == mutant_table_read);
      table_read_address_equal:        assert (table_read_address == mutant_table_read_address);
      table_write_equal:               assert (table_write == mutant_table_write);
      table_write_address_equal:       assert (!strobe_write || table_write_address == mutant_table_write_address);
      table_wdata_equal:               assert (!strobe_write || table_wdata == mutant_table_wdata);
      table_valid_set_equal:           assert (table_valid_set == mutant_table_valid_set);
      table_valid_set_address_equal:   assert (!strobe_set || table_valid_set_address == mutant_table_valid_set_address);
      table_valid_clear_equal:         assert (table_valid_clear == mutant_table_valid_clear);
      table_valid_clear_address_equal: assert (table_valid_clear_address == mutant_table_valid_clear_address);
    end
    insert_valid_equal:              assert (insert_valid == mutant_insert_valid);
    insert_key_address_equal:        assert (!strobe_insert || insert_key_address == mutant_insert_key_address);
    insert_word_equal:               assert (!strobe_insert || insert_word == mutant_insert_word);
    bound_track_equal:               assert (bound_track == mutant_bound_track);
    bound_address_equal:             assert (bound_address == mutant_bound_address);
    bound_open_equal:                assert (bound_open == mutant_bound_open);
    join_limits_equal:               assert (join_limits == mutant_join_limits);
    splits_equal:                    assert (splits == mutant_splits);
    walk_cycles_equal:               assert (walk_cycles == mutant_walk_cycles);
    walk_events_equal:               assert (walk_events == mutant_walk_events);
    peak_cycles_equal:               assert (peak_cycles == mutant_peak_cycles);
    peak_events_equal:               assert (peak_events == mutant_peak_events);
  end

  // Table contents
  // The watched words are compared as outputs, and the SRAM model is sound
  // only while they are equal.
  if (TABLE) begin : table_outputs
    always_comb begin
      table_low_equal:  assert (tables.u_design_table.u_ram_lo.u_macro.watch_word == tables.u_mutant_table.u_ram_lo.u_macro.watch_word);
      table_high_equal: assert (tables.u_design_table.u_ram_hi.u_macro.watch_word == tables.u_mutant_table.u_ram_hi.u_macro.watch_word);
    end
  end

  // ==========================================================================
  // Strengthening invariants
  // ==========================================================================

  if (INVARIANTS) begin : invariants

    // Every register of the two copies holds the same value, so the proof
    // closes by induction over two steps. With PAD_WALK, pad_walk may differ
    // while idle, and each register fed from it one wrap step longer. The
    // strobes that read those registers are low in these windows.
    logic idle;
    logic window_limit;
    logic window_near;
    logic window_step;

    assign idle         = u_design.state == u_design.STATE_IDLE;
    assign window_limit = idle || (u_design.in_wrap && u_design.wrap_step <= 5'd0);
    assign window_near  = idle || (u_design.in_wrap && u_design.wrap_step <= 5'd1);
    assign window_step  = idle || (u_design.in_wrap && u_design.wrap_step <= 5'd2);

    // Walk control
    always_comb begin
      assert (u_design.state == u_mutant.state);
      assert (u_design.wrap_step == u_mutant.wrap_step);
      assert (u_design.apply_phase == u_mutant.apply_phase);
      assert (u_design.track == u_mutant.track);
      assert (u_design.previous_count == u_mutant.previous_count);
      assert (u_design.current_count == u_mutant.current_count);
      assert (u_design.previous_last == u_mutant.previous_last);
      assert (u_design.current_last == u_mutant.current_last);
      assert (u_design.join_on == u_mutant.join_on);
      assert ((PAD_WALK && idle) || u_design.pad_walk == u_mutant.pad_walk);
      assert (u_design.cycle_count == u_mutant.cycle_count);
    end

    // Walk indices
    always_comb begin
      assert (u_design.i == u_mutant.i);
      assert (u_design.i_next == u_mutant.i_next);
      assert (u_design.previous_live == u_mutant.previous_live);
      assert (u_design.previous_ending == u_mutant.previous_ending);
      assert (u_design.j == u_mutant.j);
      assert (u_design.j_next == u_mutant.j_next);
      assert (u_design.current_live == u_mutant.current_live);
      assert (u_design.current_ending == u_mutant.current_ending);
    end

    // Wrap operands and wrap regions
    always_comb begin
      assert ((PAD_WALK && window_limit) || u_design.wrap_limit == u_mutant.wrap_limit);
      assert ((PAD_WALK && window_near) || u_design.wrap_near == u_mutant.wrap_near);
      assert (u_design.wrap_key == u_mutant.wrap_key);
      assert (u_design.wrap_age == u_mutant.wrap_age);
      assert (u_design.wrap_index == u_mutant.wrap_index);
      assert (u_design.wrap_join == u_mutant.wrap_join);
      assert (u_design.first_set == u_mutant.first_set);
      assert (u_design.first_num == u_mutant.first_num);
      assert (u_design.last_set == u_mutant.last_set);
      assert (u_design.last_num == u_mutant.last_num);
    end

    // Decision registers
    always_comb begin
      assert (u_design.d_valid == u_mutant.d_valid);
      assert (u_design.d_met == u_mutant.d_met);
      assert (u_design.d_allocate == u_mutant.d_allocate);
      assert (u_design.d_refuse == u_mutant.d_refuse);
      assert (u_design.d_split == u_mutant.d_split);
      assert (u_design.d_advance_previous == u_mutant.d_advance_previous);
      assert (u_design.d_advance_current == u_mutant.d_advance_current);
      assert (u_design.d_close_table == u_mutant.d_close_table);
      assert (u_design.m_absorb == u_mutant.m_absorb);
      assert ((PAD_WALK && window_step) || u_design.m_entry == u_mutant.m_entry);
      assert ((PAD_WALK && window_step) || u_design.m_num == u_mutant.m_num);
      assert ((PAD_WALK && window_step) || u_design.absorbed == u_mutant.absorbed);
      assert (!(PAD_WALK && window_step) || !u_design.d_valid);
    end

    // Working registers
    always_comb begin
      assert (u_design.p_start == u_mutant.p_start);
      assert (u_design.p_end == u_mutant.p_end);
      assert (u_design.p_table == u_mutant.p_table);
      assert (u_design.p_num == u_mutant.p_num);
      assert (u_design.p_entry == u_mutant.p_entry);
      assert (u_design.p_loaded == u_mutant.p_loaded);
      assert (u_design.p_reach == u_mutant.p_reach);
      assert (u_design.c_start == u_mutant.c_start);
      assert (u_design.c_end == u_mutant.c_end);
      assert (u_design.c_loaded == u_mutant.c_loaded);
      assert (u_design.c_reach == u_mutant.c_reach);
      assert (u_design.x_valid == u_mutant.x_valid);
      assert (u_design.x_num == u_mutant.x_num);
      assert (u_design.x_entry == u_mutant.x_entry);
      assert (u_design.spare_valid == u_mutant.spare_valid);
      assert (u_design.spare_num == u_mutant.spare_num);
      assert (u_design.spare_entry == u_mutant.spare_entry);
    end

    // Region words
    always_comb begin
      assert (u_design.insert_valid == u_mutant.insert_valid);
      assert ((PAD_WALK && window_step) || u_design.insert_key_address == u_mutant.insert_key_address);
      assert ((PAD_WALK && window_step) || u_design.insert_word == u_mutant.insert_word);
      assert (!(PAD_WALK && window_step) || !u_design.insert_valid);
    end

    // Prefetch slots
    always_comb begin
      assert (u_design.fetch_index == u_mutant.fetch_index);
      assert (u_design.label_pending == u_mutant.label_pending);
      assert (u_design.label_index == u_mutant.label_index);
      assert (u_design.entry_pending == u_mutant.entry_pending);
      assert (u_design.entry_index == u_mutant.entry_index);
      assert (u_design.cfetch_index == u_mutant.cfetch_index);
      assert (u_design.cread_pending == u_mutant.cread_pending);
      assert (u_design.cread_index == u_mutant.cread_index);
      for (int k = 0; k < 4; k++) begin
        assert (u_design.slot_start[k] == u_mutant.slot_start[k]);
        assert (u_design.slot_end[k] == u_mutant.slot_end[k]);
        assert (u_design.slot_table[k] == u_mutant.slot_table[k]);
        assert (u_design.slot_num[k] == u_mutant.slot_num[k]);
        assert (u_design.slot_entry[k] == u_mutant.slot_entry[k]);
        assert (u_design.slot_full[k] == u_mutant.slot_full[k]);
        assert (u_design.slot_ok[k] == u_mutant.slot_ok[k]);
      end
      for (int k = 0; k < 2; k++) begin
        assert (u_design.cslot_start[k] == u_mutant.cslot_start[k]);
        assert (u_design.cslot_end[k] == u_mutant.cslot_end[k]);
        assert (u_design.cslot_full[k] == u_mutant.cslot_full[k]);
      end
    end

    // Forward list
    // Entries 0 to 7 fill from entry 0 and empty together, so a valid entry
    // has every lower entry valid.
    always_comb begin
      for (int k = 0; k < 16; k++) begin
        assert (u_design.forward_valid[k] == u_mutant.forward_valid[k]);
        assert (u_design.forward_source[k] == u_mutant.forward_source[k]);
        assert (u_design.forward_target[k] == u_mutant.forward_target[k]);
      end
      for (int k = 1; k < 8; k++) begin
        assert (!u_design.forward_valid[k] || u_design.forward_valid[k - 1]);
      end
    end

    // Release bound
    // The counts take the keys of a step only with d_valid, which is low
    // while m_entry, m_num and absorbed may differ, so they need no window.
    always_comb begin
      assert (u_design.count_track == u_mutant.count_track);
      for (int k = 0; k < 17; k++) begin
        assert (u_design.age_count[k] == u_mutant.age_count[k]);
      end
      for (int k = 0; k < 3; k++) begin
        assert (u_design.age_low[k] == u_mutant.age_low[k]);
        for (int b = 0; b < 32; b++) begin
          assert (u_design.age_bucket[k][b] == u_mutant.age_bucket[k][b]);
        end
      end
      assert (u_design.term_valid == u_mutant.term_valid);
      assert (u_design.term_track == u_mutant.term_track);
      assert (u_design.term_address == u_mutant.term_address);
      assert (u_design.i_late == u_mutant.i_late);
      assert (u_design.walked == u_mutant.walked);
      assert (u_design.walk_track_term == u_mutant.walk_track_term);
      assert (u_design.walk_address_term == u_mutant.walk_address_term);
    end

    // Region table registers
    // Equal in every cycle, since the table takes the operands that may
    // differ only with their strobes. The merger's signals to the table are
    // held as they are compared without TABLE.
    if (TABLE) begin : table_state
      always_comb begin
        assert (table_read == mutant_table_read);
        assert (table_read_address == mutant_table_read_address);
        assert (table_write == mutant_table_write);
        assert (!strobe_write || table_write_address == mutant_table_write_address);
        assert (!strobe_write || table_wdata == mutant_table_wdata);
        assert (table_valid_set == mutant_table_valid_set);
        assert (!strobe_set || table_valid_set_address == mutant_table_valid_set_address);
        assert (table_valid_clear == mutant_table_valid_clear);
        assert (table_valid_clear_address == mutant_table_valid_clear_address);
      end

      always_comb begin
        assert (tables.u_design_table.valid == tables.u_mutant_table.valid);
        assert (tables.u_design_table.second == tables.u_mutant_table.second);
        assert (tables.u_design_table.any_free == tables.u_mutant_table.any_free);
        assert (tables.u_design_table.free_address == tables.u_mutant_table.free_address);
        assert (tables.u_design_table.u_ram_lo.read_pending == tables.u_mutant_table.u_ram_lo.read_pending);
        assert (tables.u_design_table.u_ram_lo.rdata == tables.u_mutant_table.u_ram_lo.rdata);
        assert (!tables.u_design_table.u_ram_lo.read_pending || tables.u_design_table.u_ram_lo.u_macro.dout0 == tables.u_mutant_table.u_ram_lo.u_macro.dout0);
        assert (tables.u_design_table.u_ram_hi.read_pending == tables.u_mutant_table.u_ram_hi.read_pending);
        assert (tables.u_design_table.u_ram_hi.rdata == tables.u_mutant_table.u_ram_hi.rdata);
        assert (!tables.u_design_table.u_ram_hi.read_pending || tables.u_design_table.u_ram_hi.u_macro.dout0 == tables.u_mutant_table.u_ram_hi.u_macro.dout0);
      end
    end

  end

endmodule
