module divisor_proof (
  input  logic               clk,
  input  logic               window_request,
  input  logic [4:0]         next_0,
  input  logic signed [4:0]  next_x,
  input  logic signed [4:0]  next_y,
  input  logic [5:0]         next_xx,
  input  logic [5:0]         next_yy,
  input  logic signed [6:0]  next_xy,
  input  logic signed [16:0] next_z,
  input  logic signed [16:0] next_xz,
  input  logic signed [16:0] next_yz,
  output logic               differs
);

  // the screen starts a solve at most once a slot of 11 cycles and loads the sums with it
  logic               prepare;
  logic [3:0]         blocked;
  logic [4:0]         sum_0;
  logic signed [4:0]  sum_x;
  logic signed [4:0]  sum_y;
  logic [5:0]         sum_xx;
  logic [5:0]         sum_yy;
  logic signed [6:0]  sum_xy;
  logic signed [16:0] sum_z;
  logic signed [16:0] sum_xz;
  logic signed [16:0] sum_yz;

  assign prepare = window_request && blocked == 4'd0;

  always_ff @(posedge clk) begin
    if (prepare) begin
      blocked <= 4'd10;
    end else if (blocked != 4'd0) begin
      blocked <= blocked - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (prepare) begin
      sum_0 <= next_0;
      sum_x <= next_x;
      sum_y <= next_y;
      sum_xx <= next_xx;
      sum_yy <= next_yy;
      sum_xy <= next_xy;
      sum_z <= next_z;
      sum_xz <= next_xz;
      sum_yz <= next_yz;
    end
  end

  logic [30:0] gold_result;
  logic [30:0] mutant_result;

  krems_plane_solve #(
    .SUM0_BITS  (5),
    .SUM1_BITS  (5),
    .SUM2_BITS  (6),
    .SUMXY_BITS (7),
    .SUMZ_BITS  (17),
    .COF_BITS   (13),
    .DET_BITS   (16),
    .NUM_BITS   (30)
  ) gold (
    .clk              (clk),
    .rst_n            (1'b1),
    .prepare          (prepare),
    .sum_0            (sum_0),
    .sum_x            (sum_x),
    .sum_y            (sum_y),
    .sum_xx           (sum_xx),
    .sum_yy           (sum_yy),
    .sum_xy           (sum_xy),
    .sum_z            (sum_z),
    .sum_xz           (sum_xz),
    .sum_yz           (sum_yz),
    .singular         (gold_result[0]),
    .result_valid     (gold_result[1]),
    .result_index     (gold_result[3:2]),
    .result_value     (gold_result[17:4]),
    .result_magnitude (gold_result[30:18]),
    .result_negative  ()
  );

  krems_plane_solve_mutant #(
    .SUM0_BITS  (5),
    .SUM1_BITS  (5),
    .SUM2_BITS  (6),
    .SUMXY_BITS (7),
    .SUMZ_BITS  (17),
    .COF_BITS   (13),
    .DET_BITS   (16),
    .NUM_BITS   (30)
  ) mutant (
    .clk              (clk),
    .rst_n            (1'b1),
    .prepare          (prepare),
    .sum_0            (sum_0),
    .sum_x            (sum_x),
    .sum_y            (sum_y),
    .sum_xx           (sum_xx),
    .sum_yy           (sum_yy),
    .sum_xy           (sum_xy),
    .sum_z            (sum_z),
    .sum_xz           (sum_xz),
    .sum_yz           (sum_yz),
    .singular         (mutant_result[0]),
    .result_valid     (mutant_result[1]),
    .result_index     (mutant_result[3:2]),
    .result_value     (mutant_result[17:4]),
    .result_magnitude (mutant_result[30:18]),
    .result_negative  ()
  );

  // a difference counts only while the result is valid, as the screen takes it
  assign differs = gold_result[1] && gold_result != mutant_result;

endmodule
