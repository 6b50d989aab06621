// Latch-based clock gate from the kit, forced open while test_en is high.
module cg_cell (
  input  logic clk,
  input  logic enable,
  input  logic test_en,
  output logic gclk
);

  sg13g2_slgcp_1 u_gate (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_en),
    .GCLK (gclk)
  );

endmodule
