// ----------------------------------------------------------------------------
// transfer_timing_check.sv  Setup and hold check of one flip-flop pin
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

// Icarus compiles the kit's $setuphold but never runs it, so the bench
// checks each pin here and toggles the cell's notifier on a violation.
// The window is edge - SETUP to edge + HOLD, either limit may be negative.
module transfer_timing_check #(
  parameter real SETUP = 0.0,
  parameter real HOLD  = 0.0
) (
  input wire clock,
  input wire data,
  input wire enable
);

  string   name = "";
  integer  violations = 0;
  realtime clock_time = -1.0e9;
  realtime data_time  = -1.0e9;

  function automatic bit inside_window(input realtime data_at, input realtime clock_at);
    return (data_at - clock_at > -SETUP) && (data_at - clock_at < HOLD);
  endfunction

  always @(posedge clock) begin
    clock_time = $realtime;
    if (enable === 1'b1 && inside_window(data_time, clock_time)) begin
      violations = violations + 1;
      $display("VIOLATION %s at %0.3f ns: data %0.3f ns from the clock edge", name, clock_time, data_time - clock_time);
    end
  end

  always @(data) begin
    data_time = $realtime;
    if (enable === 1'b1 && data_time > clock_time && inside_window(data_time, clock_time)) begin
      violations = violations + 1;
      $display("VIOLATION %s at %0.3f ns: data %0.3f ns from the clock edge", name, clock_time, data_time - clock_time);
    end
  end

endmodule
