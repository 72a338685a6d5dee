// ----------------------------------------------------------------------------
// sync_2ff_skew.sv  Two-stage synchronizer with settable bit skew
// ----------------------------------------------------------------------------

// Stands in for sync_2ff in the FIFO reset bench. With no skew set it is the
// two registers of sync_2ff. A late bit takes the value its input had one edge
// earlier, which is how a bit that went metastable and resolved to the old
// value arrives. The two-bit handshake crossings take the bench's fixed mask,
// so one bit of each crosses a whole cycle after the other. The five-bit
// pointer crossings make a bit late at random, and only if it changed within
// the bench's window before the edge.
module sync_2ff #(
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage_1;
  logic [WIDTH-1:0] stage_2;
  logic [WIDTH-1:0] d_previous;
  logic [WIDTH-1:0] d_watched;
  realtime          changed [WIDTH];

  // Last change of each input bit
  initial begin
    d_watched = 'x;
    for (int i = 0; i < WIDTH; i++)
      changed[i] = -1.0e6;
  end

  always @(d) begin
    for (int i = 0; i < WIDTH; i++)
      if (d[i] !== d_watched[i])
        changed[i] = $realtime;
    d_watched = d;
  end

  function automatic logic late(input int i);
    if (WIDTH == 2)
      return fifo_reset_tb.handshake_late[i];
    if (WIDTH == 5 && fifo_reset_tb.pointer_metastable)
      return ($realtime - changed[i] < fifo_reset_tb.metastable_window) && ($urandom % 2 == 1);
    return 1'b0;
  endfunction

  // Stages
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_1    <= RESET_VALUE;
      stage_2    <= RESET_VALUE;
      d_previous <= RESET_VALUE;
    end else begin
      for (int i = 0; i < WIDTH; i++) begin
        if (late(i) && d_previous[i] !== d[i]) begin
          stage_1[i] <= d_previous[i];
          if (WIDTH == 2)
            fifo_reset_tb.late_handshake = fifo_reset_tb.late_handshake + 1;
          else
            fifo_reset_tb.late_pointer = fifo_reset_tb.late_pointer + 1;
        end else begin
          stage_1[i] <= d[i];
        end
      end
      stage_2    <= stage_1;
      d_previous <= d;
    end
  end

  assign q = stage_2;

endmodule
