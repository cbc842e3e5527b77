module booth_proof (
  input  logic [1:0][10:0] a,
  input  logic [1:0][10:0] b,
  input  logic [1:0]       negate,
  output logic             differs,
  output logic             differs_in_range
);

  logic [20:0]      gold_total;
  logic [1:0][20:0] gold_partial;
  logic [20:0]      mutant_total;
  logic [1:0][20:0] mutant_partial;

  krems_multiply #(.A_BITS(11), .B_BITS(11), .WIDTH(21), .TERMS(2)) gold (
    .a       (a),
    .b       (b),
    .negate  (negate),
    .total   (gold_total),
    .partial (gold_partial)
  );

  krems_multiply_mutant #(.A_BITS(11), .B_BITS(11), .WIDTH(21), .TERMS(2)) mutant (
    .a       (a),
    .b       (b),
    .negate  (negate),
    .total   (mutant_total),
    .partial (mutant_partial)
  );

  // term 1 of cofactor unit 1 takes sum_xy as its Booth-coded operand
  logic in_range;

  assign in_range = $signed(b[1]) >= -11'sd384 && $signed(b[1]) <= 11'sd383;
  assign differs = {gold_total, gold_partial} != {mutant_total, mutant_partial};
  assign differs_in_range = in_range && differs;

endmodule
