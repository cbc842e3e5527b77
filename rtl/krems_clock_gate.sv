module krems_clock_gate (
  input  logic clk_in,
  input  logic enable,
  input  logic test_enable,
  output logic clk_out
);

  sg13g2_slgcp_1 u_gate (
    .GATE (enable),
    .SCE  (test_enable),
    .CLK  (clk_in),
    .GCLK (clk_out)
  );

endmodule
