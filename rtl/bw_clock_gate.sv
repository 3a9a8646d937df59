// Latch clock gate, the kit cell itself
module bw_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The kit cell is used in RTL too, so that RTL and netlist simulation share its latch timing.
  sg13g2_slgcp_1 u_cell (
    .GATE(enable),
    .SCE(test_enable),
    .CLK(clk),
    .GCLK(gated_clk)
  );

endmodule
