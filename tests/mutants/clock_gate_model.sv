module krems_clock_gate (
  input  logic clk_in,
  input  logic enable,
  input  logic test_enable,
  output logic clk_out
);

  logic unused_enable;

  assign unused_enable = enable ^ test_enable;
  assign clk_out = clk_in;

endmodule
