// ----------------------------------------------------------------------------
// sram_macro_model.v  Own functional stand-in for the SRAM macro
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

// The project's own model of sky130_sram_2kbyte_1rw1r_32x512_8, written from
// its port list, since the kit's model does not elaborate in Icarus. It is
// functional only and carries no timing of the macro.
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [8:0]  addr0,
  input  [31:0] din0,
  output reg [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [8:0]  addr1,
  output reg [31:0] dout1
);

  localparam HOLD = 1;

  reg [31:0] mem [0:511];

  reg        csb0_reg;
  reg        web0_reg;
  reg [3:0]  wmask0_reg;
  reg [8:0]  addr0_reg;
  reg [31:0] din0_reg;
  reg        csb1_reg;
  reg [8:0]  addr1_reg;

  integer i;

  function [31:0] spoil(input [31:0] word, input [3:0] mask);
    integer k;
    begin
      spoil = word;
      for (k = 0; k < 4; k = k + 1)
        if (mask[k] !== 1'b0)
          spoil[8*k +: 8] = 8'bx;
    end
  endfunction

  // Port 0 inputs
  // Read data is held only until just after the next rising edge, as on the
  // macro, so a late capture sees X.
  always @(posedge clk0) begin
    csb0_reg   <= csb0;
    web0_reg   <= web0;
    wmask0_reg <= wmask0;
    addr0_reg  <= addr0;
    din0_reg   <= din0;
    dout0      <= #(HOLD) 32'bx;
  end

  // Port 0 access
  // An unknown select, write enable or address spoils every word it may have
  // written, so four-state runs see the damage.
  always @(negedge clk0) begin
    if (csb0_reg !== 1'b1 && web0_reg !== 1'b1) begin
      if (^addr0_reg === 1'bx) begin
        for (i = 0; i < 512; i = i + 1)
          mem[i] = spoil(mem[i], wmask0_reg);
      end
      else if (csb0_reg === 1'b0 && web0_reg === 1'b0) begin
        for (i = 0; i < 4; i = i + 1)
          if (wmask0_reg[i] === 1'b1)
            mem[addr0_reg][8*i +: 8] = din0_reg[8*i +: 8];
          else if (wmask0_reg[i] !== 1'b0)
            mem[addr0_reg][8*i +: 8] = 8'bx;
      end
      else begin
        mem[addr0_reg] = spoil(mem[addr0_reg], wmask0_reg);
      end
    end

    if (csb0_reg !== 1'b1 && web0_reg !== 1'b0) begin
      if (csb0_reg === 1'b0 && web0_reg === 1'b1 && ^addr0_reg !== 1'bx)
        dout0 = mem[addr0_reg];
      else
        dout0 = 32'bx;
    end
  end

  // Port 1 inputs
  always @(posedge clk1) begin
    csb1_reg  <= csb1;
    addr1_reg <= addr1;
    dout1     <= #(HOLD) 32'bx;
  end

  // Port 1 read
  always @(negedge clk1) begin
    if (csb1_reg !== 1'b1) begin
      if (csb1_reg !== 1'b0 || ^addr1_reg === 1'bx)
        dout1 = 32'bx;
      else
        dout1 = mem[addr1_reg];
    end
  end

endmodule
