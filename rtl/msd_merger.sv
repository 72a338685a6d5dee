// ----------------------------------------------------------------------------
// msd_merger.sv  Two-list walk joining events into regions
// ----------------------------------------------------------------------------

module msd_merger (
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
  output logic        walk_busy,

  output logic        current_read,
  output logic [8:0]  current_address,
  input  logic [63:0] current_rdata,
  output logic        current_write,
  output logic [63:0] current_wdata,
  output logic        previous_read,
  output logic [8:0]  previous_address,
  input  logic [63:0] previous_rdata,

  output logic        table_read,
  output logic [8:0]  table_read_address,
  input  logic [63:0] table_rdata,
  output logic        table_write,
  output logic [8:0]  table_write_address,
  output logic [63:0] table_wdata,
  output logic        table_valid_set,
  output logic [8:0]  table_valid_set_address,
  output logic        table_valid_clear,
  output logic [8:0]  table_valid_clear_address,
  input  logic [8:0]  table_free,
  input  logic        table_any_free,

  output logic        insert_valid,
  output logic [8:0]  insert_key_address,
  output logic [63:0] insert_word,

  output logic [13:0] bound_track,
  output logic [8:0]  bound_address,
  output logic        bound_open,

  output logic [15:0] join_limits,
  output logic [15:0] splits,
  output logic [15:0] walk_cycles,
  output logic [15:0] walk_events,
  output logic [15:0] peak_cycles,
  output logic [15:0] peak_events
);

  // Region-table entry: [63] last parity, [62:58] first track bits 4:0,
  // [57:49] key address, [48:40] tail, [39:20] minimum, [19:0] maximum.
  // Track buffer word: [63:55] label, [54] labelled, [39:20] start, [19:0] end.

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic logic key_less(
    input logic [13:0] a_track,
    input logic [8:0]  a_address,
    input logic [13:0] b_track,
    input logic [8:0]  b_address
  );
    logic [13:0] difference;
    difference = a_track - b_track;
    if (difference != 14'd0) begin
      return difference[13];
    end
    return a_address < b_address;
  endfunction

  function automatic logic [19:0] minimum(input logic [19:0] a, input logic [19:0] b);
    return (a < b) ? a : b;
  endfunction

  function automatic logic [19:0] maximum(input logic [19:0] a, input logic [19:0] b);
    return (a > b) ? a : b;
  endfunction

  // end + pad with the upper bits carry-selected, so the load path holds only
  // an 8-bit adder after the slot select
  function automatic logic [20:0] padded(input logic [19:0] event_end, input logic [7:0] limit);
    logic [8:0]  low;
    logic [12:0] high;
    low  = {1'b0, event_end[7:0]} + {1'b0, limit};
    high = {1'b0, event_end[19:8]} + 13'd1;
    return low[8] ? {high, low[7:0]} : {1'b0, event_end[19:8], low[7:0]};
  endfunction

  function automatic logic [8:0] larger(input logic [8:0] a, input logic [8:0] b);
    return (a > b) ? a : b;
  endfunction

  // ==========================================================================
  // Walk control
  // ==========================================================================

  localparam logic [2:0] STATE_IDLE   = 3'd0;
  localparam logic [2:0] STATE_WRAP   = 3'd1;
  localparam logic [2:0] STATE_MAIN   = 3'd2;
  localparam logic [2:0] STATE_RETIRE = 3'd3;

  // Wrap sequence steps
  localparam logic [4:0] WRAP_READ_FIRST    = 5'd0;
  localparam logic [4:0] WRAP_LOAD_FIRST    = 5'd2;
  localparam logic [4:0] WRAP_ENTRY_FIRST   = 5'd4;
  localparam logic [4:0] WRAP_DECIDE_FIRST  = 5'd5;
  localparam logic [4:0] WRAP_READ_SECOND   = 5'd7;
  localparam logic [4:0] WRAP_LOAD_SECOND   = 5'd9;
  localparam logic [4:0] WRAP_READ_THIRD    = 5'd10;
  localparam logic [4:0] WRAP_ENTRY_SECOND  = 5'd11;
  localparam logic [4:0] WRAP_DECIDE_SECOND = 5'd12;
  localparam logic [4:0] WRAP_LOAD_THIRD    = 5'd14;
  localparam logic [4:0] WRAP_DECIDE_THIRD  = 5'd16;
  localparam logic [4:0] WRAP_LAST          = 5'd18;

  logic [2:0]  state;
  logic [4:0]  wrap_step;
  logic        apply_phase;
  logic [13:0] track;
  logic [9:0]  previous_count;
  logic [9:0]  current_count;
  logic [19:0] previous_last;
  logic [19:0] current_last;
  logic        join_on;
  logic [7:0]  pad_walk;
  logic        in_wrap;
  logic        in_main;
  logic        main_done;
  logic        retire_done;

  assign in_wrap   = state == STATE_WRAP;
  assign in_main   = state == STATE_MAIN;
  assign walk_busy = state != STATE_IDLE;

  // ==========================================================================
  // Working registers
  // ==========================================================================

  // Previous event and its region (R)
  logic [19:0] p_start;
  logic [19:0] p_end;
  logic        p_table;
  logic [8:0]  p_num;
  logic [63:0] p_entry;
  logic        p_loaded;
  logic [20:0] p_reach;

  // Current event and its region (X)
  logic [19:0] c_start;
  logic [19:0] c_end;
  logic        c_loaded;
  logic [20:0] c_reach;
  logic        x_valid;
  logic [8:0]  x_num;
  logic [63:0] x_entry;

  // Region of C[n_c - 1], held coherent until j reaches it
  logic        spare_valid;
  logic [8:0]  spare_num;
  logic [63:0] spare_entry;

  // Regions set on P[0] and P[n_p - 1] by the wrap joins
  logic        first_set;
  logic [8:0]  first_num;
  logic        last_set;
  logic [8:0]  last_num;

  // Walk indices and wrap operands
  logic [9:0]  i;
  logic [9:0]  j;
  logic [8:0]  wrap_key;
  logic        wrap_age;
  logic [8:0]  wrap_index;
  logic [1:0]  wrap_join;

  // Operand keys of the step
  logic [8:0]  key_p;
  logic        age_p;
  logic [8:0]  c_index;

  assign key_p   = in_main ? i[8:0] : wrap_key;
  assign age_p   = in_main | wrap_age;
  assign c_index = in_main ? j[8:0] : wrap_index;

  // ==========================================================================
  // Forward list
  // ==========================================================================

  // Entries 0 to 7 are made in the running walk, 8 to 15 in the walk before
  logic        forward_valid  [16];
  logic [8:0]  forward_source [16];
  logic [8:0]  forward_target [16];
  logic        forward_full;

  always_comb begin
    forward_full = 1'b1;
    for (int k = 0; k < 8; k++) begin
      forward_full = forward_full & forward_valid[k];
    end
  end

  function automatic logic [8:0] forward_lookup(input logic [8:0] label);
    logic [8:0] target;
    logic       hit;
    target = '0;
    hit    = 1'b0;
    for (int k = 0; k < 16; k++) begin
      if (forward_valid[k] && forward_source[k] == label) begin
        target = target | forward_target[k];
        hit    = 1'b1;
      end
    end
    return hit ? target : label;
  endfunction

  // ==========================================================================
  // Label resolution
  // ==========================================================================

  // Region of the previous event arriving on previous_rdata: a wrap join's
  // region first, else its label through the forward list, else a single.
  logic [9:0] resolve_index;
  logic       resolve_table;
  logic [8:0] resolve_num;
  logic [9:0] label_index;

  always_comb begin
    resolve_index = label_index;
    if (in_wrap && wrap_step == WRAP_LOAD_FIRST) begin
      resolve_index = previous_count - 10'd1;
    end
    if (in_wrap && wrap_step == WRAP_LOAD_SECOND) begin
      resolve_index = 10'd0;
    end
  end

  always_comb begin
    resolve_table = previous_rdata[54];
    resolve_num   = forward_lookup(previous_rdata[63:55]);
    if (resolve_index == previous_count - 10'd1 && last_set) begin
      resolve_table = 1'b1;
      resolve_num   = last_num;
    end
    if (resolve_index == 10'd0 && first_set) begin
      resolve_table = 1'b1;
      resolve_num   = first_num;
    end
  end

  // ==========================================================================
  // Previous list prefetch
  // ==========================================================================

  // Four slots indexed by event number modulo 4. A slot is filled in three
  // steps (buffer read, label and table read, entry), each in a decide cycle.
  logic [19:0] slot_start [4];
  logic [19:0] slot_end   [4];
  logic        slot_table [4];
  logic [8:0]  slot_num   [4];
  logic [63:0] slot_entry [4];
  logic        slot_full  [4];
  logic        slot_ok    [4];
  logic [9:0]  fetch_index;
  logic        label_pending;
  logic        entry_pending;
  logic [9:0]  entry_index;
  logic [9:0]  fetch_occupancy;
  logic        previous_fetch;
  logic        decide_phase;

  assign decide_phase    = in_main & ~apply_phase;
  assign fetch_occupancy = fetch_index - i - {9'd0, p_loaded};
  assign previous_fetch  = decide_phase & (fetch_index < previous_count) & (fetch_occupancy < 10'd4);

  // ==========================================================================
  // Current list prefetch
  // ==========================================================================

  logic [19:0] cslot_start [2];
  logic [19:0] cslot_end   [2];
  logic        cslot_full  [2];
  logic [9:0]  cfetch_index;
  logic        cread_pending;
  logic [9:0]  cread_index;
  logic [9:0]  cfetch_occupancy;
  logic        current_fetch;

  assign cfetch_occupancy = cfetch_index - j - {9'd0, c_loaded};
  assign current_fetch    = decide_phase & (cfetch_index < current_count) & (cfetch_occupancy < 10'd2);

  // ==========================================================================
  // Decide
  // ==========================================================================

  logic [9:0]  i_next;
  logic [9:0]  j_next;
  logic        previous_live;
  logic        current_live;
  logic        previous_ending;
  logic        current_ending;
  logic        next_previous_ready;
  logic        next_current_ready;
  logic        step_ready;
  logic        decide;

  assign next_previous_ready = previous_ending | (slot_full[i_next[1:0]] & slot_ok[i_next[1:0]]) | (entry_pending & entry_index == i_next);
  assign next_current_ready  = current_ending | cslot_full[j_next[0]] | (cread_pending & cread_index == j_next);

  assign step_ready = (~previous_live | (p_loaded & next_previous_ready)) & (~current_live | (c_loaded & next_current_ready)) & (previous_live | current_live);

  always_comb begin
    decide = decide_phase & step_ready;
    if (in_wrap && (wrap_step == WRAP_DECIDE_FIRST || wrap_step == WRAP_DECIDE_SECOND || wrap_step == WRAP_DECIDE_THIRD)) begin
      decide = 1'b1;
    end
  end

  // Meet request
  logic        overlap;
  logic        meet;

  // The padded ends are added when an event is loaded, so this cycle only compares
  assign overlap = join_on & previous_live & current_live & ({1'b0, p_start} <= c_reach) & ({1'b0, c_start} <= p_reach);

  // Wrap test (L - x.end) + y.start <= pad, taken as y.start <= pad + x.end - L
  // in signed arithmetic wide enough for any list. The bound is registered
  // once x is loaded and the compare once y is, so each wrap decide step
  // comes at least two cycles after its operands.
  logic [21:0] wrap_limit;
  logic [19:0] wrap_start;
  logic        wrap_counts;
  logic        wrap_near;

  assign wrap_start  = (wrap_join == 2'd1) ? c_start : p_start;
  assign wrap_counts = (wrap_join == 2'd3) ? current_count > 10'd1 : (previous_count != 10'd0) & (current_count != 10'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wrap_limit <= '0;
      wrap_near  <= 1'b0;
    end else begin
      if (wrap_join == 2'd1) begin
        wrap_limit <= {14'd0, pad_walk} + {2'b00, p_end} - {2'b00, previous_last};
      end else begin
        wrap_limit <= {14'd0, pad_walk} + {2'b00, c_end} - {2'b00, current_last};
      end
      wrap_near <= wrap_counts & ($signed({2'b00, wrap_start}) <= $signed(wrap_limit));
    end
  end

  assign meet = in_main ? overlap : (join_on & wrap_near);

  // Case of the join
  logic [4:0]  r_age;
  logic [4:0]  x_age;
  logic [4:0]  p_age_full;
  logic        extended;
  logic        same_region;
  logic        case_a;
  logic        case_b;
  logic        case_c;
  logic        case_d;
  logic        case_e;
  logic        refuse;
  logic        met;
  logic        r_survives;
  logic        p_before_x;
  logic        split_extend;
  logic        split_merge;
  logic        advance_previous;
  logic        advance_current;
  logic        close_single;
  logic        close_table;

  assign r_age       = track[4:0] - p_entry[62:58];
  assign x_age       = track[4:0] - x_entry[62:58];
  assign p_age_full  = {4'd0, age_p};
  assign extended    = p_entry[63] == track[0];
  assign same_region = p_table & x_valid & (p_num == x_num);

  assign case_a = meet & ~p_table & ~x_valid;
  assign case_b = meet & ~p_table & x_valid;
  assign case_c = meet & p_table & ~x_valid;
  assign case_d = meet & p_table & x_valid & ~same_region;
  assign case_e = meet & same_region;

  assign refuse = (case_a & ~table_any_free) | (case_d & forward_full);
  assign met    = meet & ~refuse;

  assign r_survives = (r_age > x_age) | ((r_age == x_age) & (p_entry[57:49] < x_entry[57:49]));
  assign p_before_x = (p_age_full > x_age) | ((p_age_full == x_age) & (key_p < x_entry[57:49]));

  // Ages stay below 32, so bit 4 alone tells 16 or more
  assign split_extend = case_c & ~extended & r_age[4];
  assign split_merge  = case_d & (r_survives ? r_age[4] : x_age[4]);

  assign advance_previous = in_main & previous_live & (~current_live | (p_end <= c_end));
  assign advance_current  = in_main & current_live & ~advance_previous;
  assign close_single     = advance_previous & ~met & ~p_table;
  assign close_table      = advance_previous & ~met & p_table & ~extended & (p_entry[48:40] == i[8:0]);

  // ==========================================================================
  // Update of the step
  // ==========================================================================

  // The operands hold still from the decide cycle through the apply cycle,
  // so the updated entry is formed and registered in the decide cycle.
  logic [63:0] step_entry;
  logic [8:0]  step_num;
  logic [8:0]  step_absorbed;
  logic [4:0]  first_p;
  logic [8:0]  tail_c;
  logic [8:0]  tail_d;
  logic [8:0]  tail_e;
  logic [19:0] union_minimum;
  logic [19:0] union_maximum;

  assign first_p       = track[4:0] - {4'd0, age_p};
  assign tail_c        = extended ? larger(p_entry[48:40], c_index) : c_index;
  assign tail_d        = larger(larger(x_entry[48:40], c_index), extended ? p_entry[48:40] : 9'd0);
  assign tail_e        = larger(x_entry[48:40], c_index);
  assign union_minimum = minimum(p_entry[39:20], x_entry[39:20]);
  assign union_maximum = maximum(p_entry[19:0], x_entry[19:0]);

  // Every region that C[j] belongs to was joined in this walk, so its last
  // parity is that of T and is not read from the copy.
  always_comb begin
    step_entry    = x_entry;
    step_num      = x_num;
    step_absorbed = p_num;

    // R single, X none
    if (case_a) begin
      step_entry = {track[0], first_p, key_p, c_index, minimum(p_start, c_start), maximum(p_end, c_end)};
      step_num   = table_free;
    end

    // R single, X exists
    if (case_b) begin
      step_entry = {track[0], p_before_x ? first_p : x_entry[62:58], p_before_x ? key_p : x_entry[57:49], x_entry[48:40], minimum(x_entry[39:20], p_start), maximum(x_entry[19:0], p_end)};
      step_num   = x_num;
    end

    // R extended
    if (case_c) begin
      if (split_extend) begin
        step_entry = {track[0], track[4:0], c_index, c_index, c_start, c_end};
      end else begin
        step_entry = {track[0], p_entry[62:49], tail_c, minimum(p_entry[39:20], c_start), maximum(p_entry[19:0], c_end)};
      end
      step_num = p_num;
    end

    // R and X merge, the survivor split again at the age limit. The merged
    // tail is kept, because C[n_c - 1] may sit in the region by a wrap join.
    if (case_d) begin
      if (split_merge) begin
        step_entry = {track[0], track[4:0], c_index, tail_d, c_start, c_end};
      end else begin
        step_entry = {track[0], r_survives ? p_entry[62:49] : x_entry[62:49], tail_d, union_minimum, union_maximum};
      end
      step_num      = r_survives ? p_num : x_num;
      step_absorbed = r_survives ? x_num : p_num;
    end

    // R equals X
    if (case_e) begin
      step_entry = {track[0], x_entry[62:49], tail_e, x_entry[39:0]};
      step_num   = x_num;
    end
  end

  // Decision registers
  logic        d_valid;
  logic        d_met;
  logic        d_allocate;
  logic        d_refuse;
  logic        d_split;
  logic        d_advance_previous;
  logic        d_advance_current;
  logic        d_close_table;
  logic [63:0] m_entry;
  logic [8:0]  m_num;
  logic [8:0]  absorbed;
  logic        m_absorb;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_valid            <= 1'b0;
      d_met              <= 1'b0;
      d_allocate         <= 1'b0;
      d_refuse           <= 1'b0;
      d_split            <= 1'b0;
      d_advance_previous <= 1'b0;
      d_advance_current  <= 1'b0;
      d_close_table      <= 1'b0;
      m_absorb           <= 1'b0;
    end else begin
      d_valid            <= decide;
      d_met              <= decide & met;
      d_allocate         <= decide & met & case_a;
      d_refuse           <= decide & refuse;
      d_split            <= decide & met & (split_extend | split_merge);
      d_advance_previous <= decide & advance_previous;
      d_advance_current  <= decide & advance_current;
      d_close_table      <= decide & close_table;
      m_absorb           <= decide & met & case_d;
    end
  end

  // Loaded every cycle, since only the apply cycle after a decide reads them
  always_ff @(posedge clk) begin
    m_entry  <= step_entry;
    m_num    <= step_num;
    absorbed <= step_absorbed;
  end

  // ==========================================================================
  // Apply
  // ==========================================================================

  logic m_write;

  assign m_write = d_met;

  // Coherent copies follow every update of their region, and a copy of an
  // absorbed region turns into the survivor.
  function automatic logic snoop_hit(
    input logic        held_table,
    input logic [8:0]  held_num,
    input logic        update,
    input logic        absorb,
    input logic [8:0]  update_num,
    input logic [8:0]  absorb_num
  );
    return held_table & ((update & (held_num == update_num)) | (absorb & (held_num == absorb_num)));
  endfunction

  logic        p_hit;
  logic        x_hit;
  logic        spare_hit;
  logic        slot_hit   [4];
  logic [72:0] p_snoop;
  logic [72:0] x_snoop;
  logic [72:0] spare_snoop;
  logic [72:0] slot_snoop [4];

  always_comb begin
    p_hit       = snoop_hit(p_table, p_num, d_valid & m_write, d_valid & m_absorb, m_num, absorbed);
    x_hit       = snoop_hit(x_valid, x_num, d_valid & m_write, d_valid & m_absorb, m_num, absorbed);
    spare_hit   = snoop_hit(spare_valid, spare_num, d_valid & m_write, d_valid & m_absorb, m_num, absorbed);
    p_snoop     = p_hit ? {m_num, m_entry} : {p_num, p_entry};
    x_snoop     = x_hit ? {m_num, m_entry} : {x_num, x_entry};
    spare_snoop = spare_hit ? {m_num, m_entry} : {spare_num, spare_entry};
    for (int k = 0; k < 4; k++) begin
      slot_hit[k]   = snoop_hit(slot_full[k] & slot_table[k], slot_num[k], d_valid & m_write, d_valid & m_absorb, m_num, absorbed);
      slot_snoop[k] = slot_hit[k] ? {m_num, m_entry} : {slot_num[k], slot_entry[k]};
    end
  end

  // Region of the current event after the step
  logic        x_after_valid;
  logic [8:0]  x_after_num;

  assign x_after_valid = d_met | x_valid;
  assign x_after_num   = d_met ? m_num : x_num;

  // ==========================================================================
  // Region words
  // ==========================================================================

  // A step sends at most one region, a split part or a closed region, since
  // a closing event has met nothing. It leaves at the end of the decide cycle.
  logic [13:0] r_first_track;
  logic [13:0] x_first_track;
  logic [13:0] track_before;
  logic [13:0] emit_track;
  logic [8:0]  emit_address;
  logic [63:0] emit_word;
  logic        emit;

  assign r_first_track = track - {9'd0, r_age};
  assign x_first_track = track - {9'd0, x_age};
  assign track_before  = track - 14'd1;

  always_comb begin
    emit_track   = r_first_track;
    emit_address = p_entry[57:49];
    emit_word    = {1'b0, r_first_track, r_age - 5'd1, 4'd0, p_entry[39:0]};
    if (split_extend) begin
      emit_word[63] = 1'b1;
    end
    if (split_merge) begin
      emit_track   = r_survives ? r_first_track : x_first_track;
      emit_address = r_survives ? p_entry[57:49] : x_entry[57:49];
      emit_word    = {1'b1, emit_track, r_survives ? r_age : x_age, 4'd0, union_minimum, union_maximum};
    end

    // A refused merge can still close its region, so closing comes last
    if (close_table) begin
      emit_track   = r_first_track;
      emit_address = p_entry[57:49];
      emit_word    = {1'b0, r_first_track, r_age - 5'd1, 4'd0, p_entry[39:0]};
    end
    if (close_single) begin
      emit_track   = track_before;
      emit_address = i[8:0];
      emit_word    = {1'b0, track_before, 5'd0, 4'd0, p_start, p_end};
    end
  end

  assign emit = decide & ((met & (split_extend | split_merge)) | close_single | close_table);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      insert_valid <= 1'b0;
    end else begin
      insert_valid <= emit;
    end
  end

  // The window reads the word and key only with insert_valid, and takes the
  // key track from the word's first-track field.
  always_ff @(posedge clk) begin
    insert_key_address <= emit_address;
    insert_word        <= emit_word;
  end

  // ==========================================================================
  // Table and buffer ports
  // ==========================================================================

  logic       retire_any;
  logic [8:0] retire_source;

  always_comb begin
    retire_any    = 1'b0;
    retire_source = forward_source[8];
    for (int k = 15; k >= 8; k--) begin
      if (forward_valid[k]) begin
        retire_any    = 1'b1;
        retire_source = forward_source[k];
      end
    end
  end

  assign table_write               = d_valid & m_write;
  assign table_write_address       = m_num;
  assign table_wdata               = m_entry;
  assign table_valid_set           = d_valid & d_allocate;
  assign table_valid_set_address   = m_num;
  assign table_valid_clear         = (d_valid & d_close_table) | (state == STATE_RETIRE & retire_any);
  assign table_valid_clear_address = (state == STATE_RETIRE) ? retire_source : p_num;

  always_comb begin
    table_read         = 1'b0;
    table_read_address = resolve_num;
    if (in_wrap && (wrap_step == WRAP_LOAD_FIRST || wrap_step == WRAP_LOAD_SECOND)) begin
      table_read = resolve_table;
    end
    if (decide_phase && label_pending) begin
      table_read = resolve_table;
    end
  end

  always_comb begin
    previous_read    = previous_fetch;
    previous_address = fetch_index[8:0];
    if (in_wrap && wrap_step == WRAP_READ_FIRST) begin
      previous_read    = previous_count != 10'd0;
      previous_address = 9'(previous_count - 10'd1);
    end
    if (in_wrap && wrap_step == WRAP_READ_SECOND) begin
      previous_read    = previous_count != 10'd0;
      previous_address = 9'd0;
    end
  end

  always_comb begin
    current_read    = current_fetch;
    current_address = cfetch_index[8:0];
    current_write   = d_valid & d_advance_current & x_after_valid;
    current_wdata   = {x_after_num, 1'b1, 14'd0, c_start, c_end};
    if (in_main && apply_phase) begin
      current_address = j[8:0];
    end
    if (in_wrap && wrap_step == WRAP_READ_FIRST) begin
      current_read    = current_count != 10'd0;
      current_address = 9'd0;
    end
    if (in_wrap && wrap_step == WRAP_READ_SECOND) begin
      current_read    = current_count != 10'd0;
      current_address = 9'(current_count - 10'd1);
    end
    if (in_wrap && wrap_step == WRAP_READ_THIRD) begin
      current_read    = current_count > 10'd1;
      current_address = 9'd0;
    end
  end

  // ==========================================================================
  // Sequencing
  // ==========================================================================

  logic [15:0] cycle_count;

  assign main_done   = ~previous_live & ~current_live & ~d_valid & ~insert_valid;
  assign retire_done = ~retire_any;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= STATE_IDLE;
      wrap_step      <= '0;
      apply_phase    <= 1'b0;
      track          <= '0;
      previous_count <= '0;
      current_count  <= '0;
      previous_last  <= '0;
      current_last   <= '0;
      join_on        <= 1'b0;
      pad_walk       <= '0;
      cycle_count    <= '0;
    end else begin
      cycle_count <= cycle_count + 16'd1;
      case (state)
        STATE_IDLE: begin
          if (walk_start) begin
            state          <= STATE_WRAP;
            wrap_step      <= '0;
            track          <= walk_track;
            previous_count <= walk_previous_count;
            current_count  <= walk_current_count;
            previous_last  <= walk_previous_last;
            current_last   <= walk_current_last;
            join_on        <= join_enable & ~walk_break;
            pad_walk       <= pad;
            cycle_count    <= 16'd1;
          end
        end
        STATE_WRAP: begin
          wrap_step <= wrap_step + 5'd1;
          if (wrap_step == WRAP_LAST) begin
            state       <= STATE_MAIN;
            apply_phase <= 1'b0;
          end
        end
        STATE_MAIN: begin
          apply_phase <= ~apply_phase;
          if (main_done) begin
            state <= STATE_RETIRE;
          end
        end
        default: begin
          if (retire_done) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Walk indices
  // ==========================================================================

  // i + 1 and the end tests are kept in registers, so the decide cycle starts
  // from flops. An index restarts at 0 at the walk start and after the wraps.
  logic index_restart;

  assign index_restart = (state == STATE_IDLE && walk_start) || (in_wrap && wrap_step == WRAP_LAST);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      i               <= '0;
      i_next          <= '0;
      previous_live   <= 1'b0;
      previous_ending <= 1'b0;
      j               <= '0;
      j_next          <= '0;
      current_live    <= 1'b0;
      current_ending  <= 1'b0;
    end else if (index_restart) begin
      i               <= '0;
      i_next          <= 10'd1;
      previous_live   <= in_wrap ? previous_count != 10'd0 : walk_previous_count != 10'd0;
      previous_ending <= in_wrap ? previous_count <= 10'd1 : walk_previous_count <= 10'd1;
      j               <= '0;
      j_next          <= 10'd1;
      current_live    <= in_wrap ? current_count != 10'd0 : walk_current_count != 10'd0;
      current_ending  <= in_wrap ? current_count <= 10'd1 : walk_current_count <= 10'd1;
    end else if (in_main && d_valid) begin
      if (d_advance_previous) begin
        i               <= i_next;
        i_next          <= i_next + 10'd1;
        previous_live   <= ~previous_ending;
        previous_ending <= i_next + 10'd1 >= previous_count;
      end
      if (d_advance_current) begin
        j              <= j_next;
        j_next         <= j_next + 10'd1;
        current_live   <= ~current_ending;
        current_ending <= j_next + 10'd1 >= current_count;
      end
    end
  end

  // ==========================================================================
  // Previous event register
  // ==========================================================================

  logic [1:0]  pop_slot;
  logic        pop_previous;

  assign pop_slot     = d_advance_previous ? i_next[1:0] : i[1:0];
  assign pop_previous = in_main & apply_phase & ((d_valid & d_advance_previous & ~previous_ending) | (~p_loaded & previous_live & slot_full[i[1:0]] & slot_ok[i[1:0]]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p_start  <= '0;
      p_end    <= '0;
      p_table  <= 1'b0;
      p_num    <= '0;
      p_entry  <= '0;
      p_loaded <= 1'b0;
      p_reach  <= '0;
    end else begin
      if (in_wrap && (wrap_step == WRAP_LOAD_FIRST || wrap_step == WRAP_LOAD_SECOND)) begin
        p_start <= previous_rdata[39:20];
        p_end   <= previous_rdata[19:0];
        p_table <= resolve_table;
        p_num   <= resolve_num;
      end else if (in_wrap && (wrap_step == WRAP_ENTRY_FIRST || wrap_step == WRAP_ENTRY_SECOND)) begin
        p_entry <= table_rdata;
      end else if (in_wrap && wrap_step == WRAP_LOAD_THIRD) begin
        p_start <= current_rdata[39:20];
        p_end   <= current_rdata[19:0];
        p_table <= spare_valid;
        p_num   <= spare_num;
        p_entry <= spare_entry;
      end else if (in_wrap && wrap_step == WRAP_LAST) begin
        p_table  <= 1'b0;
        p_loaded <= 1'b0;
      end else if (pop_previous) begin
        p_start  <= slot_start[pop_slot];
        p_end    <= slot_end[pop_slot];
        p_reach  <= padded(slot_end[pop_slot], pad_walk);
        p_table  <= slot_table[pop_slot];
        p_num    <= slot_snoop[pop_slot][72:64];
        p_entry  <= slot_snoop[pop_slot][63:0];
        p_loaded <= 1'b1;
      end else if (d_valid & d_met) begin
        p_table <= 1'b1;
        p_num   <= m_num;
        p_entry <= m_entry;
      end else begin
        p_num   <= p_snoop[72:64];
        p_entry <= p_snoop[63:0];
      end

      if (in_main && d_valid && d_advance_previous && previous_ending) begin
        p_loaded <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Current event and region registers
  // ==========================================================================

  logic        pop_current;
  logic        pop_cslot;
  logic        next_is_spare;

  assign pop_cslot     = d_advance_current ? j_next[0] : j[0];
  assign pop_current   = in_main & apply_phase & ((d_valid & d_advance_current & ~current_ending) | (~c_loaded & current_live & cslot_full[j[0]]));
  assign next_is_spare = (j_next == current_count - 10'd1) & spare_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_start  <= '0;
      c_end    <= '0;
      c_loaded <= 1'b0;
      c_reach  <= '0;
    end else begin
      if (in_wrap && (wrap_step == WRAP_LOAD_FIRST || wrap_step == WRAP_LOAD_SECOND)) begin
        c_start <= current_rdata[39:20];
        c_end   <= current_rdata[19:0];
      end else if (in_wrap && wrap_step == WRAP_LAST) begin
        c_loaded <= 1'b0;
      end else if (pop_current) begin
        c_start  <= cslot_start[pop_cslot];
        c_end    <= cslot_end[pop_cslot];
        c_reach  <= padded(cslot_end[pop_cslot], pad_walk);
        c_loaded <= 1'b1;
      end

      if (in_main && d_valid && d_advance_current && current_ending) begin
        c_loaded <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_valid     <= 1'b0;
      x_num       <= '0;
      x_entry     <= '0;
      spare_valid <= 1'b0;
      spare_num   <= '0;
      spare_entry <= '0;
    end else begin
      // Region of the current event
      if (in_wrap && wrap_step == WRAP_ENTRY_FIRST) begin
        x_valid <= 1'b0;
      end else if (in_wrap && wrap_step == WRAP_LOAD_SECOND && current_count != 10'd1) begin
        x_valid <= 1'b0;
      end else if (in_wrap && wrap_step == WRAP_LAST) begin
        x_valid <= (current_count > 10'd1) ? p_table : (x_valid & (current_count == 10'd1));
        x_num   <= (current_count > 10'd1) ? p_num : x_num;
        x_entry <= (current_count > 10'd1) ? p_entry : x_entry;
      end else if (in_main && d_valid && d_advance_current) begin
        x_valid <= next_is_spare;
        x_num   <= spare_snoop[72:64];
        x_entry <= spare_snoop[63:0];
      end else if (d_valid & d_met) begin
        x_valid <= 1'b1;
        x_num   <= m_num;
        x_entry <= m_entry;
      end else begin
        x_num   <= x_snoop[72:64];
        x_entry <= x_snoop[63:0];
      end

      // Region of C[n_c - 1]; it holds the region of C[0] between the wraps
      if (in_wrap && (wrap_step == WRAP_READ_SECOND || wrap_step == WRAP_LAST)) begin
        spare_valid <= x_valid;
        spare_num   <= x_num;
        spare_entry <= x_entry;
      end else begin
        spare_num   <= spare_snoop[72:64];
        spare_entry <= spare_snoop[63:0];
      end
    end
  end

  // ==========================================================================
  // Wrap operands and wrap regions
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wrap_key   <= '0;
      wrap_age   <= 1'b1;
      wrap_index <= '0;
      wrap_join  <= '0;
      first_set  <= 1'b0;
      first_num  <= '0;
      last_set   <= 1'b0;
      last_num   <= '0;
    end else begin
      if (in_wrap && wrap_step == WRAP_LOAD_FIRST) begin
        wrap_key   <= 9'(previous_count - 10'd1);
        wrap_age   <= 1'b1;
        wrap_index <= 9'd0;
        wrap_join  <= 2'd1;
      end
      if (in_wrap && wrap_step == WRAP_LOAD_SECOND) begin
        wrap_key   <= 9'd0;
        wrap_age   <= 1'b1;
        wrap_index <= 9'(current_count - 10'd1);
        wrap_join  <= 2'd2;
      end
      if (in_wrap && wrap_step == WRAP_LOAD_THIRD) begin
        wrap_key  <= 9'd0;
        wrap_age  <= 1'b0;
        wrap_join <= 2'd3;
      end

      if (d_valid && m_absorb && first_num == absorbed) begin
        first_num <= m_num;
      end
      if (d_valid && m_absorb && last_num == absorbed) begin
        last_num <= m_num;
      end
      if (in_wrap && d_valid && d_met && (wrap_join == 2'd1 || previous_count == 10'd1) && wrap_join != 2'd3) begin
        last_num <= m_num;
        last_set <= 1'b1;
      end
      if (in_wrap && d_valid && d_met && (wrap_join == 2'd2 || previous_count == 10'd1) && wrap_join != 2'd3) begin
        first_num <= m_num;
        first_set <= 1'b1;
      end
      if (walk_start && state == STATE_IDLE) begin
        first_set <= 1'b0;
        last_set  <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Prefetch slots
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_index   <= '0;
      label_pending <= 1'b0;
      label_index   <= '0;
      entry_pending <= 1'b0;
      entry_index   <= '0;
      cfetch_index  <= '0;
      cread_pending <= 1'b0;
      cread_index   <= '0;
      for (int k = 0; k < 4; k++) begin
        slot_start[k] <= '0;
        slot_end[k]   <= '0;
        slot_table[k] <= 1'b0;
        slot_num[k]   <= '0;
        slot_entry[k] <= '0;
        slot_full[k]  <= 1'b0;
        slot_ok[k]    <= 1'b0;
      end
      for (int k = 0; k < 2; k++) begin
        cslot_start[k] <= '0;
        cslot_end[k]   <= '0;
        cslot_full[k]  <= 1'b0;
      end
    end else if (in_wrap) begin
      fetch_index   <= '0;
      label_pending <= 1'b0;
      entry_pending <= 1'b0;
      cfetch_index  <= '0;
      cread_pending <= 1'b0;
      for (int k = 0; k < 4; k++) begin
        slot_full[k] <= 1'b0;
      end
      for (int k = 0; k < 2; k++) begin
        cslot_full[k] <= 1'b0;
      end
    end else if (decide_phase) begin
      // Buffer reads
      if (previous_fetch) begin
        fetch_index <= fetch_index + 10'd1;
      end
      label_pending <= previous_fetch;
      label_index   <= fetch_index;
      if (current_fetch) begin
        cfetch_index <= cfetch_index + 10'd1;
      end
      cread_pending <= current_fetch;
      cread_index   <= cfetch_index;

      // Label and table read
      entry_pending <= label_pending & resolve_table;
      entry_index   <= label_index;
      if (label_pending) begin
        slot_start[label_index[1:0]] <= previous_rdata[39:20];
        slot_end[label_index[1:0]]   <= previous_rdata[19:0];
        slot_table[label_index[1:0]] <= resolve_table;
        slot_num[label_index[1:0]]   <= resolve_num;
        slot_full[label_index[1:0]]  <= 1'b1;
        slot_ok[label_index[1:0]]    <= ~resolve_table;
      end

      // Entry, unless an update already reached the slot
      if (entry_pending && !slot_ok[entry_index[1:0]]) begin
        slot_entry[entry_index[1:0]] <= table_rdata;
        slot_ok[entry_index[1:0]]    <= 1'b1;
      end

      // Current words
      if (cread_pending) begin
        cslot_start[cread_index[0]] <= current_rdata[39:20];
        cslot_end[cread_index[0]]   <= current_rdata[19:0];
        cslot_full[cread_index[0]]  <= 1'b1;
      end
    end else if (in_main) begin
      for (int k = 0; k < 4; k++) begin
        if (slot_hit[k]) begin
          slot_num[k]   <= slot_snoop[k][72:64];
          slot_entry[k] <= slot_snoop[k][63:0];
          slot_ok[k]    <= 1'b1;
        end
      end
      if (pop_previous) begin
        slot_full[pop_slot] <= 1'b0;
      end
      if (pop_current) begin
        cslot_full[pop_cslot] <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Forward list update and retirement
  // ==========================================================================

  logic [2:0] forward_free_slot;

  always_comb begin
    forward_free_slot = 3'd0;
    for (int k = 7; k >= 0; k--) begin
      if (!forward_valid[k]) begin
        forward_free_slot = 3'(k);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 16; k++) begin
        forward_valid[k]  <= 1'b0;
        forward_source[k] <= '0;
        forward_target[k] <= '0;
      end
    end else if (state == STATE_RETIRE) begin
      // One retired number per cycle, then the running walk's entries age
      if (retire_any) begin
        for (int k = 8; k < 16; k++) begin
          if (forward_valid[k] && forward_source[k] == retire_source) begin
            forward_valid[k] <= 1'b0;
          end
        end
      end else begin
        for (int k = 0; k < 8; k++) begin
          forward_valid[k + 8]  <= forward_valid[k];
          forward_source[k + 8] <= forward_source[k];
          forward_target[k + 8] <= forward_target[k];
          forward_valid[k]      <= 1'b0;
        end
      end
    end else if (d_valid && m_absorb) begin
      for (int k = 0; k < 16; k++) begin
        if (forward_valid[k] && forward_target[k] == absorbed) begin
          forward_target[k] <= m_num;
        end
      end
      forward_valid[{1'b0, forward_free_slot}]  <= 1'b1;
      forward_source[{1'b0, forward_free_slot}] <= absorbed;
      forward_target[{1'b0, forward_free_slot}] <= m_num;
    end
  end

  // ==========================================================================
  // Release bound
  // ==========================================================================

  // Open regions are counted by age, T minus the key track, 0 to 16. The ages
  // 0 to 2 also keep a lower address bound and counts of their keys in 32
  // buckets of 16 addresses. The operands of a step hold still through its
  // apply cycle, so the keys that the step gives and takes are formed there
  // from the decide cycle's operands and the written entry. A step gives at
  // most one key and takes at most two.
  localparam int AGES    = 17;
  localparam int NEAR    = 3;
  localparam int BUCKETS = 32;

  logic [9:0]  age_count   [AGES];
  logic [8:0]  age_low     [NEAR];
  logic [4:0]  age_bucket  [NEAR][BUCKETS];
  logic [13:0] count_track;

  logic [13:0] old_key;
  logic [13:0] absorbed_key;
  logic        key_changed;
  logic        give_valid;
  logic [4:0]  give_age;
  logic [8:0]  give_address;
  logic        take_valid;
  logic [4:0]  take_age;
  logic [8:0]  take_address;
  logic        lose_valid;
  logic [4:0]  lose_age;
  logic [8:0]  lose_address;

  assign old_key      = (p_table && m_num == p_num) ? p_entry[62:49] : x_entry[62:49];
  assign absorbed_key = (p_table && absorbed == p_num) ? p_entry[62:49] : x_entry[62:49];
  assign key_changed  = d_valid & d_met & (d_allocate | (old_key != m_entry[62:49]));

  // The new key of a written region
  assign give_valid   = key_changed;
  assign give_age     = count_track[4:0] - m_entry[62:58];
  assign give_address = m_entry[57:49];

  // The old key of a written region, or the key of a closed one
  assign take_valid   = (key_changed & ~d_allocate) | (d_valid & d_close_table);
  assign take_age     = count_track[4:0] - (d_close_table ? p_entry[62:58] : old_key[13:9]);
  assign take_address = d_close_table ? p_entry[57:49] : old_key[8:0];

  // The key of an absorbed region
  assign lose_valid   = d_valid & m_absorb;
  assign lose_age     = count_track[4:0] - absorbed_key[13:9];
  assign lose_address = absorbed_key[8:0];

  // The counts follow the track of the walk one cycle after it starts, long
  // before its first step. Until then the open term is formed against the
  // track that the counts were taken on.
  logic        walk_begins;

  assign walk_begins = count_track != track;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_track <= '0;
    end else begin
      count_track <= track;
    end
  end

  // Counts by age; every count moves up one age as a walk starts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < AGES; k++) begin
        age_count[k] <= '0;
      end
    end else if (walk_begins) begin
      assert (age_count[AGES-1] == 10'd0);
      age_count[0] <= '0;
      for (int k = 1; k < AGES; k++) begin
        age_count[k] <= age_count[k-1];
      end
    end else begin
      assert (!give_valid || give_age <= 5'd1);
      assert (!take_valid || take_age <= 5'd16);
      assert (!lose_valid || lose_age <= 5'd16);
      for (int k = 0; k < AGES; k++) begin
        age_count[k] <= age_count[k] + 10'(give_valid && give_age == 5'(k)) - 10'(take_valid && take_age == 5'(k)) - 10'(lose_valid && lose_age == 5'(k));
      end
    end
  end

  // Lower address bounds and bucket counts of the ages 0 to 2. A key taken
  // for a change or a close and a key lost by an absorb are never both of
  // age 2 or less in one step: a merge changes the survivor's key only when
  // it splits at age 16. So each bucket rises and falls by one at most.
  logic       leave_valid;
  logic [4:0] leave_age;
  logic [8:0] leave_address;
  logic [9:0] near_left [NEAR];

  assign leave_valid   = (take_valid & (take_age < 5'(NEAR))) | (lose_valid & (lose_age < 5'(NEAR)));
  assign leave_age     = (take_valid & (take_age < 5'(NEAR))) ? take_age : lose_age;
  assign leave_address = (take_valid & (take_age < 5'(NEAR))) ? take_address : lose_address;

  always_comb begin
    for (int k = 0; k < NEAR; k++) begin
      near_left[k] = age_count[k] - 10'(take_valid && take_age == 5'(k)) - 10'(lose_valid && lose_age == 5'(k));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < NEAR; k++) begin
        age_low[k] <= '0;
        for (int b = 0; b < BUCKETS; b++) begin
          age_bucket[k][b] <= '0;
        end
      end
    end else if (walk_begins) begin
      age_low[0] <= '0;
      for (int b = 0; b < BUCKETS; b++) begin
        age_bucket[0][b] <= '0;
      end
      for (int k = 1; k < NEAR; k++) begin
        age_low[k] <= age_low[k-1];
        for (int b = 0; b < BUCKETS; b++) begin
          age_bucket[k][b] <= age_bucket[k-1][b];
        end
      end
    end else begin
      assert (!(take_valid && take_age < 5'(NEAR) && lose_valid && lose_age < 5'(NEAR)));
      for (int k = 0; k < NEAR; k++) begin
        if (give_valid && give_age == 5'(k)) begin
          age_low[k] <= (near_left[k] == 10'd0 || give_address < age_low[k]) ? give_address : age_low[k];
        end
        for (int b = 0; b < BUCKETS; b++) begin
          age_bucket[k][b] <= age_bucket[k][b] + 5'(give_valid && give_age == 5'(k) && give_address[8:4] == 5'(b)) - 5'(leave_valid && leave_age == 5'(k) && leave_address[8:4] == 5'(b));
        end
      end
    end
  end

  // Open term: the oldest age with an open region, registered
  logic        term_valid_next;
  logic [4:0]  term_age_next;
  logic [8:0]  term_address_next;
  logic [8:0]  near_address [NEAR];
  logic        term_valid;
  logic [13:0] term_track;
  logic [8:0]  term_address;

  logic [4:0]  near_lowest  [NEAR];

  always_comb begin
    for (int k = 0; k < NEAR; k++) begin
      near_lowest[k] = 5'd31;
      for (int b = BUCKETS - 1; b >= 0; b--) begin
        if (age_bucket[k][b] != 5'd0) begin
          near_lowest[k] = 5'(b);
        end
      end
      near_address[k] = ({near_lowest[k], 4'd0} > age_low[k]) ? {near_lowest[k], 4'd0} : age_low[k];
    end
  end

  always_comb begin
    term_valid_next   = 1'b0;
    term_age_next     = '0;
    term_address_next = '0;
    for (int k = NEAR; k < AGES; k++) begin
      if (age_count[k] != 10'd0) begin
        term_valid_next = 1'b1;
        term_age_next   = 5'(k);
      end
    end
    if (!term_valid_next) begin
      for (int k = 0; k < NEAR; k++) begin
        if (age_count[k] != 10'd0) begin
          term_valid_next   = 1'b1;
          term_age_next     = 5'(k);
          term_address_next = near_address[k];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid   <= 1'b0;
      term_track   <= '0;
      term_address <= '0;
    end else begin
      term_valid   <= term_valid_next;
      term_track   <= count_track - {9'd0, term_age_next};
      term_address <= term_address_next;
    end
  end

  // The previous-track term follows i one cycle late, so a key that a step
  // gives is counted before i passes it.
  logic [9:0]  i_late;
  logic        walked;
  logic [13:0] walk_track_term;
  logic [8:0]  walk_address_term;
  logic [13:0] walk_track_next;
  logic [8:0]  walk_address_next;
  logic [13:0] bound_track_next;
  logic [8:0]  bound_address_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      i_late <= '0;
      walked <= 1'b0;
    end else begin
      i_late <= i;
      if (state == STATE_IDLE && walk_start) begin
        i_late <= '0;
        walked <= 1'b1;
      end
    end
  end

  always_comb begin
    walk_track_next   = track;
    walk_address_next = '0;
    if (walk_busy && !i_late[9]) begin
      walk_track_next   = track_before;
      walk_address_next = i_late[8:0];
    end
  end

  // Every key given later is at least (T - 1, i), which is at or above every
  // bound before it, so the bound keeps its larger value where the open term
  // coarsens (an age passing from 2 to 3 at a walk start).
  always_comb begin
    bound_track_next   = walk_track_term;
    bound_address_next = walk_address_term;
    if (term_valid && key_less(term_track, term_address, walk_track_term, walk_address_term)) begin
      bound_track_next   = term_track;
      bound_address_next = term_address;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_track_term   <= '0;
      walk_address_term <= '0;
      bound_track       <= '0;
      bound_address     <= '0;
      bound_open        <= 1'b0;
    end else begin
      walk_track_term   <= walk_track_next;
      walk_address_term <= walk_address_next;
      if (!key_less(bound_track_next, bound_address_next, bound_track, bound_address)) begin
        bound_track   <= bound_track_next;
        bound_address <= bound_address_next;
      end
      bound_open        <= walked;
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  logic [15:0] events_now;

  assign events_now = {6'd0, previous_count} + {6'd0, current_count};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      join_limits <= '0;
      splits      <= '0;
      walk_cycles <= '0;
      walk_events <= '0;
      peak_cycles <= '0;
      peak_events <= '0;
    end else begin
      if (d_refuse && join_limits != 16'hffff) begin
        join_limits <= join_limits + 16'd1;
      end
      if (d_split) begin
        splits <= splits + 16'd1;
      end
      if (state == STATE_RETIRE && retire_done) begin
        walk_cycles <= cycle_count + 16'd1;
        walk_events <= events_now;
        if (events_now >= peak_events) begin
          peak_cycles <= cycle_count + 16'd1;
          peak_events <= events_now;
        end
      end
    end
  end

endmodule
