// ----------------------------------------------------------------------------
// sram_macro_model.sv  SRAM macro abstraction for equivalence proofs
// ----------------------------------------------------------------------------

// Port 0 follows the kit's behavioral model. Its inputs are taken on the
// rising edge of clk0. A write (csb0 and web0 low) stores the bytes of din0
// that wmask0 selects, and a read (csb0 low, web0 high) puts the word on
// dout0 after the falling edge, where it stays until just after the next
// rising edge. After any other edge dout0 is unknown, and din0 is used only
// by a write. Port 1 is never selected in the block and is not modeled.
//
// Only the word at watch_address is stored. It is a free constant that the
// miter gives every macro, so the proof holds for each address in turn. A
// read elsewhere returns other_word, a free value that the miter makes equal
// in the design and mutant macros of a pair only when both read the same
// address. Both copies' words power up alike, as their registers without
// reset do. This is sound for the miter, which also asserts that the two
// watched words are equal in every cycle. Up to the first cycle at which the
// two copies' memories differ at any address, a run of the real macros is a
// run of this model with watch_address set to that address, and there the
// watched words would differ.
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  // Free values
  // An undriven net is free in every cycle of the proof, and a register with
  // no reset that keeps its value is a free constant. These are nets, since
  // the frontend ties an unassigned variable to x, which every reader then
  // sees as a separate free value.
  logic [8:0]  watch_address;
  wire  [31:0] other_word;
  wire  [31:0] unknown_word;
  wire  [31:0] unknown_port1;

  always_ff @(posedge clk0) begin
    watch_address <= watch_address;
  end

  // Port 0 access
  logic        port_read;
  logic        port_write;
  logic [31:0] watch_word;

  assign port_read  = ~csb0 & web0;
  assign port_write = ~csb0 & ~web0;

  always_ff @(posedge clk0) begin
    if (port_write && addr0 == watch_address) begin
      for (int b = 0; b < 4; b++) begin
        if (wmask0[b]) begin
          watch_word[8*b +: 8] <= din0[8*b +: 8];
        end
      end
    end
  end

  // Read data as seen at the next rising edge
  always_ff @(posedge clk0) begin
    if (port_read) begin
      dout0 <= (addr0 == watch_address) ? watch_word : other_word;
    end else begin
      dout0 <= unknown_word;
    end
  end

  // Port 1 held deselected
  assign dout1 = unknown_port1;

  always_comb begin
    port1_deselected: assert (csb1);
  end

endmodule
