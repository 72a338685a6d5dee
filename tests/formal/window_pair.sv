// ----------------------------------------------------------------------------
// window_pair.sv  Sort window with and without idle insert data
// ----------------------------------------------------------------------------

// Both wrappers have the same ports. The second one gives its window other
// key and word inputs while insert_valid is low, as the merger's mutant 111
// may present them.
module window_given #(
  parameter int WINDOW_DEPTH = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        insert_valid,
  input  logic [8:0]  insert_key_address,
  input  logic [63:0] insert_word,
  input  logic [8:0]  idle_key_address,
  input  logic [63:0] idle_word,
  input  logic [13:0] bound_track,
  input  logic [8:0]  bound_address,
  input  logic        bound_open,
  output logic        head_valid,
  output logic [63:0] head_word,
  input  logic        head_pop,
  output logic [15:0] region_drops
);

  msd_sort_window #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_window (
    .clk                (clk),
    .rst_n              (rst_n),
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

endmodule

module window_idle_data #(
  parameter int WINDOW_DEPTH = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        insert_valid,
  input  logic [8:0]  insert_key_address,
  input  logic [63:0] insert_word,
  input  logic [8:0]  idle_key_address,
  input  logic [63:0] idle_word,
  input  logic [13:0] bound_track,
  input  logic [8:0]  bound_address,
  input  logic        bound_open,
  output logic        head_valid,
  output logic [63:0] head_word,
  input  logic        head_pop,
  output logic [15:0] region_drops
);

  logic [8:0]  window_key_address;
  logic [63:0] window_word;

  assign window_key_address = insert_valid ? insert_key_address : idle_key_address;
  assign window_word        = insert_valid ? insert_word : idle_word;

  msd_sort_window #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_window (
    .clk                (clk),
    .rst_n              (rst_n),
    .insert_valid       (insert_valid),
    .insert_key_address (window_key_address),
    .insert_word        (window_word),
    .bound_track        (bound_track),
    .bound_address      (bound_address),
    .bound_open         (bound_open),
    .head_valid         (head_valid),
    .head_word          (head_word),
    .head_pop           (head_pop),
    .region_drops       (region_drops)
  );

endmodule
