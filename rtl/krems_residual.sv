module krems_residual (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        pixel_valid,
  input  logic [13:0] depth,
  input  logic [11:0] phase1,
  input  logic [11:0] phase2,
  input  logic [15:0] phase_scale1,
  input  logic [15:0] phase_scale2,

  output logic        residual_valid,
  output logic [12:0] residual
);

  // stage valids
  logic [3:0] valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      residual_valid <= 1'b0;
    end else begin
      valid <= {valid[2:0], pixel_valid};
      residual_valid <= valid[3];
    end
  end

  logic stage_clk;

  krems_clock_gate u_stage_gate (
    .clk_in      (clk),
    .enable      (pixel_valid || (|valid)),
    .test_enable (test_mode),
    .clk_out     (stage_clk)
  );

  // carries beyond the kept bits
  logic [10:0] unused_carry;

  // partial products
  // Each scale is split into nibbles, so a stage holds 14x4 multipliers only.
  // The shared carry-save and prefix adders keep every stage to a log-depth
  // carry.
  logic [3:0][17:0] product1;
  logic [3:0][17:0] product2;
  logic [3:0][17:0] part1;
  logic [3:0][17:0] part2;
  logic [11:0]      phase1_a;
  logic [11:0]      phase2_a;

  for (genvar nibble = 0; nibble < 4; nibble++) begin : gen_nibble
    logic [3:0][17:0] rows1;
    logic [3:0][17:0] rows2;

    for (genvar row = 0; row < 4; row++) begin : gen_row
      assign rows1[row] = {4'd0, depth & {14{phase_scale1[4 * nibble + row]}}} << row;
      assign rows2[row] = {4'd0, depth & {14{phase_scale2[4 * nibble + row]}}} << row;
    end

    krems_sum #(.ROWS(4), .WIDTH(18)) u_product1 (
      .rows  (rows1),
      .total (product1[nibble])
    );

    krems_sum #(.ROWS(4), .WIDTH(18)) u_product2 (
      .rows  (rows2),
      .total (product2[nibble])
    );
  end

  always_ff @(posedge stage_clk) begin
    if (pixel_valid) begin
      part1 <= product1;
      part2 <= product2;
      phase1_a <= phase1;
      phase2_a <= phase2;
    end
  end

  // pairs of partial products
  logic [21:0] low1_sum;
  logic [15:0] high1_sum;
  logic [21:0] low2_sum;
  logic [15:0] high2_sum;
  logic [21:0] low1;
  logic [15:0] high1;
  logic [21:0] low2;
  logic [15:0] high2;
  logic [11:0] phase1_b;
  logic [11:0] phase2_b;

  krems_add #(.WIDTH(22)) u_low1 (
    .a         ({4'd0, part1[0]}),
    .b         ({part1[1], 4'd0}),
    .carry_in  (1'b0),
    .sum       (low1_sum),
    .carry_out (unused_carry[0])
  );

  krems_add #(.WIDTH(16)) u_high1 (
    .a         (part1[2][15:0]),
    .b         ({part1[3][11:0], 4'd0}),
    .carry_in  (1'b0),
    .sum       (high1_sum),
    .carry_out (unused_carry[1])
  );

  krems_add #(.WIDTH(22)) u_low2 (
    .a         ({4'd0, part2[0]}),
    .b         ({part2[1], 4'd0}),
    .carry_in  (1'b0),
    .sum       (low2_sum),
    .carry_out (unused_carry[2])
  );

  krems_add #(.WIDTH(16)) u_high2 (
    .a         (part2[2][15:0]),
    .b         ({part2[3][11:0], 4'd0}),
    .carry_in  (1'b0),
    .sum       (high2_sum),
    .carry_out (unused_carry[3])
  );

  always_ff @(posedge stage_clk) begin
    if (valid[0]) begin
      low1 <= low1_sum;
      high1 <= high1_sum;
      low2 <= low2_sum;
      high2 <= high2_sum;
      phase1_b <= phase1_a;
      phase2_b <= phase2_a;
    end
  end

  // predicted phase, bits 23:12 of the product
  logic [11:0] product1_total;
  logic [11:0] product2_total;
  logic [11:0] unused_low1;
  logic [11:0] unused_low2;
  logic [11:0] predicted1;
  logic [11:0] predicted2;
  logic [11:0] phase1_c;
  logic [11:0] phase2_c;

  krems_add #(.WIDTH(24)) u_total1 (
    .a         ({2'd0, low1}),
    .b         ({high1, 8'd0}),
    .carry_in  (1'b0),
    .sum       ({product1_total, unused_low1}),
    .carry_out (unused_carry[4])
  );

  krems_add #(.WIDTH(24)) u_total2 (
    .a         ({2'd0, low2}),
    .b         ({high2, 8'd0}),
    .carry_in  (1'b0),
    .sum       ({product2_total, unused_low2}),
    .carry_out (unused_carry[5])
  );

  always_ff @(posedge stage_clk) begin
    if (valid[1]) begin
      predicted1 <= product1_total;
      predicted2 <= product2_total;
      phase1_c <= phase1_b;
      phase2_c <= phase2_b;
    end
  end

  // wrapped error magnitude
  // Both differences are formed at once and the sign of the first picks one,
  // so 2048 comes out as 2048.
  logic [11:0] forward1;
  logic [11:0] forward2;
  logic [11:0] backward1;
  logic [11:0] backward2;
  logic [11:0] magnitude1;
  logic [11:0] magnitude2;

  krems_add #(.WIDTH(12)) u_forward1 (
    .a         (phase1_c),
    .b         (~predicted1),
    .carry_in  (1'b1),
    .sum       (forward1),
    .carry_out (unused_carry[6])
  );

  krems_add #(.WIDTH(12)) u_backward1 (
    .a         (predicted1),
    .b         (~phase1_c),
    .carry_in  (1'b1),
    .sum       (backward1),
    .carry_out (unused_carry[7])
  );

  krems_add #(.WIDTH(12)) u_forward2 (
    .a         (phase2_c),
    .b         (~predicted2),
    .carry_in  (1'b1),
    .sum       (forward2),
    .carry_out (unused_carry[8])
  );

  krems_add #(.WIDTH(12)) u_backward2 (
    .a         (predicted2),
    .b         (~phase2_c),
    .carry_in  (1'b1),
    .sum       (backward2),
    .carry_out (unused_carry[9])
  );

  always_ff @(posedge stage_clk) begin
    if (valid[2]) begin
      magnitude1 <= forward1[11] ? backward1 : forward1;
      magnitude2 <= forward2[11] ? backward2 : forward2;
    end
  end

  // residual
  logic [12:0] residual_sum;

  krems_add #(.WIDTH(13)) u_residual (
    .a         ({1'b0, magnitude1}),
    .b         ({1'b0, magnitude2}),
    .carry_in  (1'b0),
    .sum       (residual_sum),
    .carry_out (unused_carry[10])
  );

  always_ff @(posedge stage_clk) begin
    if (valid[3]) begin
      residual <= residual_sum;
    end
  end

endmodule
