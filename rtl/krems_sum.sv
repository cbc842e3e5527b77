module krems_sum #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 16
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           total
);

  logic [1:0][WIDTH-1:0] partial;
  logic                  unused_carry;

  krems_compress #(.ROWS(ROWS), .WIDTH(WIDTH)) u_compress (
    .rows    (rows),
    .partial (partial)
  );

  krems_add #(.WIDTH(WIDTH)) u_add (
    .a         (partial[0]),
    .b         (partial[1]),
    .carry_in  (1'b0),
    .sum       (total),
    .carry_out (unused_carry)
  );

endmodule
