// ----------------------------------------------------------------------------
// aizawl_msd.sv  Media surface defect scanner top level
// ----------------------------------------------------------------------------

module aizawl_msd #(
  parameter int WINDOW_DEPTH = 24
) (
  // Read channel
  input  logic        clk_rd,
  input  logic        rst_rd_n,
  input  logic        rd_valid,
  input  logic [47:0] rd_sample,
  input  logic [7:0]  rd_strobe,
  input  logic        rd_lock,
  input  logic        rd_gate,
  input  logic        rd_index,

  // Defect stream
  output logic        defect_valid,
  output logic [63:0] defect_data,
  input  logic        defect_ready,

  // Core clock
  input  logic        clk_core,
  input  logic        rst_core_n,

  // Register ring
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic        ring_in_valid,
  input  logic        ring_in_write,
  input  logic        ring_in_ack,
  input  logic [3:0]  ring_in_hop,
  input  logic [7:0]  ring_in_addr,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_write,
  output logic        ring_out_ack,
  output logic [3:0]  ring_out_hop,
  output logic [7:0]  ring_out_addr,
  output logic [31:0] ring_out_data,

  // Test
  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        occ_trigger_rd,
  input  logic        occ_trigger_core,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic clk_rd_tree;
  logic clk_core_tree;
  logic clk_ring_tree;

  msd_clock_controller u_clock_rd (
    .clk_func  (clk_rd),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .trigger   (occ_trigger_rd),
    .clk_out   (clk_rd_tree)
  );

  msd_clock_controller u_clock_core (
    .clk_func  (clk_core),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .trigger   (occ_trigger_core),
    .clk_out   (clk_core_tree)
  );

  clock_mux u_clock_ring (
    .clk_0   (clk_ring),
    .clk_1   (scan_clk),
    .select  (test_mode),
    .clk_out (clk_ring_tree)
  );

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic rd_rst_n;
  logic core_rst_n;
  logic ring_rst_n;

  msd_reset_sync u_reset_rd (
    .clk        (clk_rd_tree),
    .rst_port_n (rst_rd_n),
    .test_mode  (test_mode),
    .rst_n      (rd_rst_n)
  );

  msd_reset_sync u_reset_core (
    .clk        (clk_core_tree),
    .rst_port_n (rst_core_n),
    .test_mode  (test_mode),
    .rst_n      (core_rst_n)
  );

  msd_reset_sync u_reset_ring (
    .clk        (clk_ring_tree),
    .rst_port_n (rst_ring_n),
    .test_mode  (test_mode),
    .rst_n      (ring_rst_n)
  );

  // Chains are stitched after synthesis
  assign scan_out = 8'd0;

  // ==========================================================================
  // Register ring and configuration
  // ==========================================================================

  logic        ring_detect_enable;
  logic        ring_join_enable;
  logic [5:0]  ring_drop_level;
  logic [5:0]  ring_ta_level;
  logic [3:0]  ring_mp_ratio;
  logic [2:0]  ring_base_shift;
  logic [2:0]  ring_env_shift;
  logic [7:0]  ring_pad;

  logic [31:0]  ring_status_rd;
  logic [189:0] ring_status_core;

  msd_ring_node u_ring (
    .clk            (clk_ring_tree),
    .rst_n          (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_write  (ring_in_write),
    .ring_in_ack    (ring_in_ack),
    .ring_in_hop    (ring_in_hop),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_ack   (ring_out_ack),
    .ring_out_hop   (ring_out_hop),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .detect_enable  (ring_detect_enable),
    .join_enable    (ring_join_enable),
    .drop_level     (ring_drop_level),
    .ta_level       (ring_ta_level),
    .mp_ratio       (ring_mp_ratio),
    .base_shift     (ring_base_shift),
    .env_shift      (ring_env_shift),
    .pad            (ring_pad),
    .rd_records     (ring_status_rd[15:0]),
    .rd_drops       (ring_status_rd[31:16]),
    .tracks         (ring_status_core[15:0]),
    .track_drops    (ring_status_core[31:16]),
    .regions        (ring_status_core[47:32]),
    .region_drops   (ring_status_core[63:48]),
    .join_limits    (ring_status_core[79:64]),
    .splits         (ring_status_core[95:80]),
    .walk_cycles    (ring_status_core[111:96]),
    .walk_events    (ring_status_core[127:112]),
    .peak_cycles    (ring_status_core[143:128]),
    .peak_events    (ring_status_core[159:144]),
    .type_counts    (ring_status_core[183:160]),
    .depth_max      (ring_status_core[189:184])
  );

  // Configuration to clk_rd
  logic        detect_enable;
  logic [5:0]  drop_level;
  logic [5:0]  ta_level;
  logic [3:0]  mp_ratio;
  logic [2:0]  base_shift;
  logic [2:0]  env_shift;
  logic        config_loaded;

  msd_bundle_transfer #(
    .WIDTH (23)
  ) u_config_rd (
    .source_clk         (clk_ring_tree),
    .source_rst_n       (ring_rst_n),
    .source_data        ({ring_detect_enable, ring_env_shift, ring_base_shift, ring_mp_ratio, ring_ta_level, ring_drop_level}),
    .destination_clk    (clk_rd_tree),
    .destination_rst_n  (rd_rst_n),
    .destination_data   ({detect_enable, env_shift, base_shift, mp_ratio, ta_level, drop_level}),
    .destination_loaded (config_loaded)
  );

  // Configuration to clk_core
  logic        join_enable;
  logic [7:0]  pad;

  msd_bundle_transfer #(
    .WIDTH (9)
  ) u_config_core (
    .source_clk         (clk_ring_tree),
    .source_rst_n       (ring_rst_n),
    .source_data        ({ring_join_enable, ring_pad}),
    .destination_clk    (clk_core_tree),
    .destination_rst_n  (core_rst_n),
    .destination_data   ({join_enable, pad}),
    .destination_loaded ()
  );

  // ==========================================================================
  // Counters to the ring
  // ==========================================================================

  logic [15:0] rd_records;
  logic [15:0] rd_drops;
  logic [15:0] tracks;
  logic [15:0] track_drops;
  logic [15:0] regions;
  logic [15:0] region_drops;
  logic [15:0] join_limits;
  logic [15:0] splits;
  logic [23:0] type_counts;
  logic [5:0]  depth_max;
  logic [15:0] walk_cycles;
  logic [15:0] walk_events;
  logic [15:0] peak_cycles;
  logic [15:0] peak_events;

  msd_bundle_transfer #(
    .WIDTH (32)
  ) u_status_rd (
    .source_clk        (clk_rd_tree),
    .source_rst_n      (rd_rst_n),
    .source_data       ({rd_drops, rd_records}),
    .destination_clk   (clk_ring_tree),
    .destination_rst_n (ring_rst_n),
    .destination_data  (ring_status_rd),
    .destination_loaded ()
  );

  msd_bundle_transfer #(
    .WIDTH (190)
  ) u_status_core (
    .source_clk        (clk_core_tree),
    .source_rst_n      (core_rst_n),
    .source_data       ({depth_max, type_counts, peak_events, peak_cycles, walk_events, walk_cycles,
                         splits, join_limits, region_drops, regions, track_drops, tracks}),
    .destination_clk   (clk_ring_tree),
    .destination_rst_n (ring_rst_n),
    .destination_data  (ring_status_core),
    .destination_loaded ()
  );

  // ==========================================================================
  // Front end (clk_rd)
  // ==========================================================================

  // Input stage
  logic        word_valid;
  logic [47:0] word_sample;
  logic [7:0]  word_strobe;
  logic        word_lock;
  logic        word_gate;
  logic        word_index;

  msd_input_stage u_input (
    .clk         (clk_rd_tree),
    .rst_n       (rd_rst_n),
    .rd_valid    (rd_valid),
    .rd_sample   (rd_sample),
    .rd_strobe   (rd_strobe),
    .rd_lock     (rd_lock),
    .rd_gate     (rd_gate),
    .rd_index    (rd_index),
    .word_valid  (word_valid),
    .word_sample (word_sample),
    .word_strobe (word_strobe),
    .word_lock   (word_lock),
    .word_gate   (word_gate),
    .word_index  (word_index)
  );

  // Level tracker
  logic              cell_valid;
  logic              cell_index;
  logic              cell_gated;
  logic [47:0]       cell_sample;
  logic [7:0]        cell_strobe;
  logic              cell_lock;
  logic signed [5:0] baseline;
  logic              envelope_low;
  logic [5:0]        pulse_limit;

  msd_level_tracker u_levels (
    .clk           (clk_rd_tree),
    .rst_n         (rd_rst_n),
    .detect_enable (detect_enable),
    .drop_level    (drop_level),
    .mp_ratio      (mp_ratio),
    .base_shift    (base_shift),
    .env_shift     (env_shift),
    .word_valid    (word_valid),
    .word_sample   (word_sample),
    .word_strobe   (word_strobe),
    .word_lock     (word_lock),
    .word_gate     (word_gate),
    .word_index    (word_index),
    .cell_valid    (cell_valid),
    .cell_index    (cell_index),
    .cell_gated    (cell_gated),
    .cell_sample   (cell_sample),
    .cell_strobe   (cell_strobe),
    .cell_lock     (cell_lock),
    .baseline      (baseline),
    .envelope_low  (envelope_low),
    .pulse_limit   (pulse_limit)
  );

  // Detector lanes, lane i on bit cell 8t+i
  logic [7:0]  dropout;
  logic [7:0]  asperity;
  logic [7:0]  missing;
  logic [47:0] amplitude;

  for (genvar i = 0; i < 8; i++) begin : lane
    msd_detector_lane u_lane (
      .clk          (clk_rd_tree),
      .rst_n        (rd_rst_n),
      .gated        (cell_gated),
      .sample       (cell_sample[6*i +: 6]),
      .strobe       (cell_strobe[i]),
      .lock         (cell_lock),
      .baseline     (baseline),
      .envelope_low (envelope_low),
      .pulse_limit  (pulse_limit),
      .drop_level   (drop_level),
      .ta_level     (ta_level),
      .dropout      (dropout[i]),
      .asperity     (asperity[i]),
      .missing      (missing[i]),
      .amplitude    (amplitude[6*i +: 6])
    );
  end

  // Event builder
  logic        record_valid;
  logic [63:0] record_data;
  logic        record_lost;

  msd_event_builder u_builder (
    .clk           (clk_rd_tree),
    .rst_n         (rd_rst_n),
    .config_loaded (config_loaded),
    .word_valid    (cell_valid),
    .word_index    (cell_index),
    .dropout       (dropout),
    .asperity      (asperity),
    .missing       (missing),
    .amplitude     (amplitude),
    .record_valid  (record_valid),
    .record_data   (record_data),
    .record_lost   (record_lost)
  );

  // Event FIFO into clk_core
  logic        fifo_empty;
  logic [63:0] fifo_data;
  logic        fifo_pop;
  logic        fifo_break;

  msd_event_fifo u_fifo (
    .clk_write     (clk_rd_tree),
    .rst_write_n   (rd_rst_n),
    .write_valid   (record_valid),
    .write_data    (record_data),
    .write_lost    (record_lost),
    .rd_records    (rd_records),
    .rd_drops      (rd_drops),
    .clk_read      (clk_core_tree),
    .rst_read_n    (core_rst_n),
    .read_pop      (fifo_pop),
    .read_empty    (fifo_empty),
    .read_data     (fifo_data),
    .rd_reset_seen (fifo_break)
  );

  // ==========================================================================
  // Core (clk_core)
  // ==========================================================================

  // Track buffer writer
  logic        write_valid;
  logic [8:0]  write_address;
  logic [63:0] write_data;
  logic        rotate;
  logic        walk_busy;
  logic        walk_start;
  logic [13:0] walk_track;
  logic [9:0]  walk_previous_count;
  logic [9:0]  walk_current_count;
  logic [19:0] walk_previous_last;
  logic [19:0] walk_current_last;
  logic        walk_break;

  msd_track_writer u_writer (
    .clk                 (clk_core_tree),
    .rst_n               (core_rst_n),
    .break_request       (fifo_break),
    .pad                 (pad),
    .fifo_empty          (fifo_empty),
    .fifo_data           (fifo_data),
    .fifo_pop            (fifo_pop),
    .write_valid         (write_valid),
    .write_address       (write_address),
    .write_data          (write_data),
    .rotate              (rotate),
    .walk_busy           (walk_busy),
    .walk_start          (walk_start),
    .walk_track          (walk_track),
    .walk_previous_count (walk_previous_count),
    .walk_current_count  (walk_current_count),
    .walk_previous_last  (walk_previous_last),
    .walk_current_last   (walk_current_last),
    .walk_break          (walk_break),
    .tracks              (tracks),
    .track_drops         (track_drops),
    .type_counts         (type_counts),
    .depth_max           (depth_max)
  );

  // Track buffers
  logic        current_read;
  logic [8:0]  current_address;
  logic [63:0] current_rdata;
  logic        current_write;
  logic [63:0] current_wdata;
  logic        previous_read;
  logic [8:0]  previous_address;
  logic [63:0] previous_rdata;

  msd_track_buffers u_tbuf (
    .clk              (clk_core_tree),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .rotate           (rotate),
    .write_valid      (write_valid),
    .write_address    (write_address),
    .write_data       (write_data),
    .current_read     (current_read),
    .current_address  (current_address),
    .current_rdata    (current_rdata),
    .current_write    (current_write),
    .current_wdata    (current_wdata),
    .previous_read    (previous_read),
    .previous_address (previous_address),
    .previous_rdata   (previous_rdata)
  );

  // Merger
  logic        table_read;
  logic [8:0]  table_read_address;
  logic [63:0] table_rdata;
  logic        table_write;
  logic [8:0]  table_write_address;
  logic [63:0] table_wdata;
  logic        table_valid_set;
  logic [8:0]  table_valid_set_address;
  logic        table_valid_clear;
  logic [8:0]  table_valid_clear_address;
  logic [8:0]  table_free;
  logic        table_any_free;
  logic        insert_valid;
  logic [8:0]  insert_key_address;
  logic [63:0] insert_word;
  logic [13:0] bound_track;
  logic [8:0]  bound_address;
  logic        bound_open;

  msd_merger u_merger (
    .clk                       (clk_core_tree),
    .rst_n                     (core_rst_n),
    .join_enable               (join_enable),
    .pad                       (pad),
    .walk_start                (walk_start),
    .walk_track                (walk_track),
    .walk_previous_count       (walk_previous_count),
    .walk_current_count        (walk_current_count),
    .walk_previous_last        (walk_previous_last),
    .walk_current_last         (walk_current_last),
    .walk_break                (walk_break),
    .walk_busy                 (walk_busy),
    .current_read              (current_read),
    .current_address           (current_address),
    .current_rdata             (current_rdata),
    .current_write             (current_write),
    .current_wdata             (current_wdata),
    .previous_read             (previous_read),
    .previous_address          (previous_address),
    .previous_rdata            (previous_rdata),
    .table_read                (table_read),
    .table_read_address        (table_read_address),
    .table_rdata               (table_rdata),
    .table_write               (table_write),
    .table_write_address       (table_write_address),
    .table_wdata               (table_wdata),
    .table_valid_set           (table_valid_set),
    .table_valid_set_address   (table_valid_set_address),
    .table_valid_clear         (table_valid_clear),
    .table_valid_clear_address (table_valid_clear_address),
    .table_free                (table_free),
    .table_any_free            (table_any_free),
    .insert_valid              (insert_valid),
    .insert_key_address        (insert_key_address),
    .insert_word               (insert_word),
    .bound_track               (bound_track),
    .bound_address             (bound_address),
    .bound_open                (bound_open),
    .join_limits               (join_limits),
    .splits                    (splits),
    .walk_cycles               (walk_cycles),
    .walk_events               (walk_events),
    .peak_cycles               (peak_cycles),
    .peak_events               (peak_events)
  );

  // Region table
  msd_region_table u_rtab (
    .clk                 (clk_core_tree),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .read                (table_read),
    .read_address        (table_read_address),
    .rdata               (table_rdata),
    .write               (table_write),
    .write_address       (table_write_address),
    .wdata               (table_wdata),
    .valid_set           (table_valid_set),
    .valid_set_address   (table_valid_set_address),
    .valid_clear         (table_valid_clear),
    .valid_clear_address (table_valid_clear_address),
    .free_address        (table_free),
    .any_free            (table_any_free)
  );

  // Sort window
  logic        head_valid;
  logic [63:0] head_word;
  logic        head_pop;

  msd_sort_window #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_window (
    .clk                (clk_core_tree),
    .rst_n              (core_rst_n),
    .insert_valid       (insert_valid),
    .insert_key_address (insert_key_address),
    .insert_word        (insert_word),
    .bound_track        (bound_track),
    .bound_address      (bound_address),
    .bound_open         (bound_open),
    .head_valid         (head_valid),
    .head_word          (head_word),
    .head_pop           (head_pop),
    .region_drops       (region_drops)
  );

  // Defect stream port
  msd_defect_port u_port (
    .clk          (clk_core_tree),
    .rst_n        (core_rst_n),
    .head_valid   (head_valid),
    .head_word    (head_word),
    .head_pop     (head_pop),
    .defect_valid (defect_valid),
    .defect_data  (defect_data),
    .defect_ready (defect_ready),
    .regions      (regions)
  );

endmodule
