// ----------------------------------------------------------------------------
// msd_clock_controller.v  Netlist controllers behind the controller's ports
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

// DOMAIN picks the extracted controller: 0 for u_clock_rd, 1 for u_clock_core
module msd_clock_controller #(
  parameter int DOMAIN = 0
) (
  input  logic clk_func,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic trigger,
  output logic clk_out
);

  if (DOMAIN == 0) begin : rd
    clock_rd_netlist u_netlist (
      .clk_rd         (clk_func),
      .occ_trigger_rd (trigger),
      .scan_clk       (scan_clk),
      .scan_en        (scan_en),
      .test_mode      (test_mode),
      .clk_out        (clk_out)
    );
  end
  else begin : core
    clock_core_netlist u_netlist (
      .clk_core         (clk_func),
      .occ_trigger_core (trigger),
      .scan_clk         (scan_clk),
      .scan_en          (scan_en),
      .test_mode        (test_mode),
      .clk_out          (clk_out)
    );
  end

endmodule

// The controller bench places the clk_core controller second
module occ_netlist_domains;
  defparam msd_clock_controller_tb.core_controller.DOMAIN = 1;
endmodule
