// Clock gate: the kit's latch-based gate with a test enable for scan.
module pxe_clock_gate (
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
