module krems_plane_solve #(
  parameter int SUM0_BITS  = 9,
  parameter int SUM1_BITS  = 9,
  parameter int SUM2_BITS  = 10,
  parameter int SUMXY_BITS = 11,
  parameter int SUMZ_BITS  = 21,
  parameter int COF_BITS   = 21,
  parameter int DET_BITS   = 28,
  parameter int NUM_BITS   = 44
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         prepare,
  input  logic [SUM0_BITS-1:0]         sum_0,
  input  logic signed [SUM1_BITS-1:0]  sum_x,
  input  logic signed [SUM1_BITS-1:0]  sum_y,
  input  logic [SUM2_BITS-1:0]         sum_xx,
  input  logic [SUM2_BITS-1:0]         sum_yy,
  input  logic signed [SUMXY_BITS-1:0] sum_xy,
  input  logic signed [SUMZ_BITS-1:0]  sum_z,
  input  logic signed [SUMZ_BITS-1:0]  sum_xz,
  input  logic signed [SUMZ_BITS-1:0]  sum_yz,
  output logic                         singular,
  output logic                         result_valid,
  output logic [1:0]                   result_index,
  output logic signed [13:0]           result_value,
  output logic [12:0]                  result_magnitude,
  output logic                         result_negative
);

  localparam int OPERAND_BITS = (SUM0_BITS + 1 > SUM2_BITS + 1)
                                ? ((SUM0_BITS + 1 > SUMXY_BITS) ? SUM0_BITS + 1 : SUMXY_BITS)
                                : ((SUM2_BITS + 1 > SUMXY_BITS) ? SUM2_BITS + 1 : SUMXY_BITS);
  localparam int SHIFT_BITS = (DET_BITS > 15) ? $clog2(DET_BITS - 13) : 1;
  localparam logic [12:0] QUOTIENT_LIMIT = 13'd8191;

  logic [8:4] run;

  // sequence, with copies of the first four steps for their wide selects and enables; the square
  // term of unit 2 selects its Booth-coded operand with one copy per bit, because synthesis spreads
  // that select over every partial product
  logic [9:0]  start_copy;
  logic [16:0] second_copy;
  logic [6:0]  third_copy;
  logic [8:0]  fourth_copy;
  logic [OPERAND_BITS-1:0] square_select;

  // one process per copy, with keep, or synthesis merges the copies back into one flop
  for (genvar copy = 0; copy < 10; copy++) begin : g_start
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        start_copy[copy] <= 1'b0;
      end else begin
        start_copy[copy] <= prepare;
      end
    end
  end

  for (genvar copy = 0; copy < 17; copy++) begin : g_second
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        second_copy[copy] <= 1'b0;
      end else begin
        second_copy[copy] <= start_copy[9];
      end
    end
  end

  for (genvar copy = 0; copy < 7; copy++) begin : g_third
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        third_copy[copy] <= 1'b0;
      end else begin
        third_copy[copy] <= second_copy[16];
      end
    end
  end

  for (genvar copy = 0; copy < 9; copy++) begin : g_fourth
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fourth_copy[copy] <= 1'b0;
      end else begin
        fourth_copy[copy] <= third_copy[6];
      end
    end
  end

  for (genvar copy = 0; copy < OPERAND_BITS; copy++) begin : g_square
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        square_select[copy] <= 1'b0;
      end else begin
        square_select[copy] <= prepare;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run[8:4] <= '0;
    end else begin
      run[8:4] <= {run[7:4], fourth_copy[2]};
    end
  end

  // operands
  logic signed [OPERAND_BITS-1:0] s0;
  logic signed [OPERAND_BITS-1:0] sx;
  logic signed [OPERAND_BITS-1:0] sy;
  logic signed [OPERAND_BITS-1:0] sxx;
  logic signed [OPERAND_BITS-1:0] syy;
  logic signed [OPERAND_BITS-1:0] sxy;

  assign s0 = OPERAND_BITS'(sum_0);
  assign sx = OPERAND_BITS'(sum_x);
  assign sy = OPERAND_BITS'(sum_y);
  assign sxx = OPERAND_BITS'(sum_xx);
  assign syy = OPERAND_BITS'(sum_yy);
  assign sxy = OPERAND_BITS'(sum_xy);

  // cofactors, third row in the first cycle and the rest in the second; the terms are paired so
  // that the Booth-coded operand stays the same in both cycles, except for the squares of unit 2
  logic [2:0][1:0][OPERAND_BITS-1:0]         cofactor_a;
  logic [2:0][1:0][OPERAND_BITS-1:0]         cofactor_b;
  logic [2:0][1:0]                           cofactor_negate;
  logic [2:0][COF_BITS-1:0]                  cofactor_out;
  logic [2:0][1:0][COF_BITS-1:0]             unused_cofactor_partial;
  logic signed [COF_BITS-1:0]                c11;
  logic signed [COF_BITS-1:0]                c12;
  logic signed [COF_BITS-1:0]                c13;
  logic signed [COF_BITS-1:0]                c22;
  logic signed [COF_BITS-1:0]                c23;
  logic signed [COF_BITS-1:0]                c33;

  always_comb begin
    cofactor_a[0][0] = second_copy[0] ? sy : sxy;
    cofactor_b[0][0] = sy;
    cofactor_negate[0][0] = second_copy[6];
    cofactor_a[0][1] = second_copy[1] ? s0 : sx;
    cofactor_b[0][1] = syy;
    cofactor_negate[0][1] = !second_copy[7];
    cofactor_a[1][0] = second_copy[2] ? sx : sxx;
    cofactor_b[1][0] = sy;
    cofactor_negate[1][0] = !second_copy[8];
    cofactor_a[1][1] = second_copy[3] ? s0 : sx;
    cofactor_b[1][1] = sxy;
    cofactor_negate[1][1] = second_copy[9];
    cofactor_a[2][0] = second_copy[4] ? s0 : syy;
    cofactor_b[2][0] = sxx;
    cofactor_negate[2][0] = 1'b0;
    cofactor_a[2][1] = second_copy[5] ? sx : sxy;
    for (int bit_index = 0; bit_index < OPERAND_BITS; bit_index++) begin
      cofactor_b[2][1][bit_index] = square_select[bit_index] ? sxy[bit_index] : sx[bit_index];
    end
    cofactor_negate[2][1] = 1'b1;
  end

  for (genvar unit = 0; unit < 3; unit++) begin : g_cofactor
    krems_multiply #(
      .A_BITS (OPERAND_BITS),
      .B_BITS (OPERAND_BITS),
      .WIDTH  (COF_BITS),
      .TERMS  (2)
    ) u_cofactor (
      .a       (cofactor_a[unit]),
      .b       (cofactor_b[unit]),
      .negate  (cofactor_negate[unit]),
      .total   (cofactor_out[unit]),
      .partial (unused_cofactor_partial[unit])
    );
  end

  always_ff @(posedge clk) begin
    if (start_copy[0]) begin
      c13 <= cofactor_out[0];
    end
    if (start_copy[1]) begin
      c23 <= cofactor_out[1];
    end
    if (start_copy[2]) begin
      c33 <= cofactor_out[2];
    end
    if (second_copy[10]) begin
      c11 <= cofactor_out[0];
    end
    if (second_copy[11]) begin
      c12 <= cofactor_out[1];
    end
    if (second_copy[12]) begin
      c22 <= cofactor_out[2];
    end
  end

  // products: determinant, then numerators of c, a and b, with operands chosen a cycle ahead
  logic [2:0][COF_BITS-1:0]     product_a;
  logic [2:0][SUMZ_BITS-1:0]    product_b;
  logic [2:0][COF_BITS-1:0]     operand_a;
  logic [2:0][SUMZ_BITS-1:0]    operand_b;
  logic [2:0][1:0][NUM_BITS-1:0] product_out;
  logic [1:0][NUM_BITS-1:0]      product_pair;
  logic [1:0][NUM_BITS-1:0]      product;
  logic [2:0][NUM_BITS-1:0]      unused_product_total;

  logic [2:0][COF_BITS-1:0] cofactor_first;
  logic [2:0][COF_BITS-1:0] cofactor_c;
  logic [2:0][COF_BITS-1:0] cofactor_a_row;
  logic [2:0][COF_BITS-1:0] cofactor_b_row;
  logic [2:0][SUMZ_BITS-1:0] moment_operand;
  logic [2:0][SUMZ_BITS-1:0] depth_operand;

  assign cofactor_first = {cofactor_out[0], cofactor_out[1], cofactor_out[2]};
  assign cofactor_c = {c33, c23, c13};
  assign cofactor_a_row = {c13, c12, c11};
  assign cofactor_b_row = {c23, c22, c12};
  assign moment_operand = {SUMZ_BITS'(sx), SUMZ_BITS'(sy), SUMZ_BITS'(s0)};
  assign depth_operand = {sum_z, sum_yz, sum_xz};

  always_comb begin
    for (int unit = 0; unit < 3; unit++) begin
      if (start_copy[3+unit]) begin
        product_a[unit] = cofactor_first[unit];
      end else if (second_copy[13+unit]) begin
        product_a[unit] = cofactor_c[unit];
      end else if (third_copy[unit]) begin
        product_a[unit] = cofactor_a_row[unit];
      end else begin
        product_a[unit] = cofactor_b_row[unit];
      end
      product_b[unit] = start_copy[6+unit] ? moment_operand[unit] : depth_operand[unit];
    end
  end

  always_ff @(posedge clk) begin
    operand_a <= product_a;
    operand_b <= product_b;
  end

  for (genvar unit = 0; unit < 3; unit++) begin : g_product
    krems_multiply #(
      .A_BITS (COF_BITS),
      .B_BITS (SUMZ_BITS),
      .WIDTH  (NUM_BITS),
      .TERMS  (1)
    ) u_product (
      .a       (operand_a[unit]),
      .b       (operand_b[unit]),
      .negate  (1'b0),
      .total   (unused_product_total[unit]),
      .partial (product_out[unit])
    );
  end

  // the three products leave the stage as one carry-save pair
  krems_compress #(.ROWS(6), .WIDTH(NUM_BITS)) u_product_pair (
    .rows    (product_out),
    .partial (product_pair)
  );

  always_ff @(posedge clk) begin
    product <= product_pair;
  end

  // determinant, shift and divisor
  logic [DET_BITS-1:0]   det;
  logic [DET_BITS:0]     above;
  logic [DET_BITS-1:14]  leading;
  logic [SHIFT_BITS-1:0] shift_next;
  logic [13:0]           divisor_next;
  logic [SHIFT_BITS-1:0] shift;
  logic [13:0]           divisor;
  logic [DET_BITS-1:0]   aligned_next;
  logic [DET_BITS-1:0]   aligned;

  logic unused_det_carry;

  krems_add #(.WIDTH(DET_BITS)) u_det (
    .a         (product[0][DET_BITS-1:0]),
    .b         (product[1][DET_BITS-1:0]),
    .carry_in  (1'b0),
    .sum       (det),
    .carry_out (unused_det_carry)
  );

  always_comb begin
    above[DET_BITS] = 1'b0;
    for (int index = DET_BITS - 1; index >= 0; index--) begin
      above[index] = above[index+1] | det[index];
    end
    for (int index = 14; index < DET_BITS; index++) begin
      leading[index] = det[index] & ~above[index+1];
    end
    shift_next = '0;
    divisor_next = above[14] ? 14'd0 : det[13:0];
    for (int index = 14; index < DET_BITS; index++) begin
      shift_next = shift_next | ({SHIFT_BITS{leading[index]}} & SHIFT_BITS'(index - 13));
      divisor_next = divisor_next | ({14{leading[index]}} & det[index-:14]);
    end
    // the divisor shifted back into place, which is det with its low shift bits cleared
    for (int index = 0; index < DET_BITS; index++) begin
      aligned_next[index] = det[index] & ((index + 14 >= DET_BITS) || !above[(index + 14 < DET_BITS) ? index + 14 : 0]);
    end
  end

  always_ff @(posedge clk) begin
    if (third_copy[3]) begin
      shift <= shift_next;
      divisor <= divisor_next;
    end
    if (third_copy[4]) begin
      aligned <= aligned_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      singular <= 1'b0;
    end else if (third_copy[5]) begin
      singular <= ~above[0];
    end
  end

  // odd multiples of the divisor for the radix-4 steps
  logic [16:0] divisor_times3_next;
  logic [16:0] divisor_times5_next;
  logic [16:0] divisor_times7_next;
  logic [16:0] divisor_times5;
  logic [16:0] divisor_times7;
  logic [2:0]  unused_multiple_carry;

  krems_add #(.WIDTH(17)) u_times3 (
    .a         ({3'b000, divisor}),
    .b         ({2'b00, divisor, 1'b0}),
    .carry_in  (1'b0),
    .sum       (divisor_times3_next),
    .carry_out (unused_multiple_carry[0])
  );

  krems_add #(.WIDTH(17)) u_times5 (
    .a         ({3'b000, divisor}),
    .b         ({1'b0, divisor, 2'b00}),
    .carry_in  (1'b0),
    .sum       (divisor_times5_next),
    .carry_out (unused_multiple_carry[1])
  );

  krems_add #(.WIDTH(17)) u_times7 (
    .a         ({divisor, 3'b000}),
    .b         (~{3'b000, divisor}),
    .carry_in  (1'b1),
    .sum       (divisor_times7_next),
    .carry_out (unused_multiple_carry[2])
  );

  always_ff @(posedge clk) begin
    if (fourth_copy[0]) begin
      divisor_times5 <= divisor_times5_next;
    end
    if (fourth_copy[1]) begin
      divisor_times7 <= divisor_times7_next;
    end
  end

  // each divide stage has its own copy of the divisor and its triple, to keep their loads low
  logic [2:0][13:0]      stage_divisor;
  logic [2:0][16:0]      stage_times3;
  logic [2:0][3:0][16:0] low_multiples;

  for (genvar stage = 0; stage < 3; stage++) begin : g_stage_divisor
    (* keep *)
    always_ff @(posedge clk) begin
      if (fourth_copy[3+2*stage]) begin
        stage_divisor[stage] <= divisor;
      end
      if (fourth_copy[4+2*stage]) begin
        stage_times3[stage] <= divisor_times3_next;
      end
    end

    assign low_multiples[stage] = {stage_times3[stage], {2'b00, stage_divisor[stage], 1'b0},
                                   {3'b000, stage_divisor[stage]}, 17'd0};
  end

  // numerator magnitude, scaled by the determinant shift, with the top quotient bit and the limit test
  logic [NUM_BITS-1:0] numerator;
  logic [NUM_BITS-1:0] numerator_negated;
  logic [NUM_BITS-1:0] magnitude;
  logic [NUM_BITS-1:0] scaled;
  logic [NUM_BITS-1:0] top_difference;
  logic [NUM_BITS-1:0] limit_difference;
  logic                top_fits;
  logic                limit_fits;
  logic [24:0]         dividend;
  logic [3:0]          top_copy;
  logic                dividend_limit;
  logic                dividend_negative;

  logic unused_numerator_carry;

  krems_add #(.WIDTH(NUM_BITS)) u_numerator (
    .a         (product[0]),
    .b         (product[1]),
    .carry_in  (1'b0),
    .sum       (numerator),
    .carry_out (unused_numerator_carry)
  );

  krems_sum #(.ROWS(3), .WIDTH(NUM_BITS)) u_numerator_negated (
    .rows  ({~product, NUM_BITS'(2)}),
    .total (numerator_negated)
  );

  assign magnitude = numerator[NUM_BITS-1] ? numerator_negated : numerator;
  assign scaled = magnitude >> shift;

  // (|N| >> e) >= dn << k exactly when |N| >= (dn << e) << k
  krems_add #(.WIDTH(NUM_BITS)) u_top (
    .a         (magnitude),
    .b         (~(NUM_BITS'(aligned) << 10)),
    .carry_in  (1'b1),
    .sum       (top_difference),
    .carry_out (top_fits)
  );

  krems_add #(.WIDTH(NUM_BITS)) u_limit (
    .a         (magnitude),
    .b         (~(NUM_BITS'(aligned) << 11)),
    .carry_in  (1'b1),
    .sum       (limit_difference),
    .carry_out (limit_fits)
  );

  for (genvar copy = 0; copy < 4; copy++) begin : g_top
    (* keep *)
    always_ff @(posedge clk) begin
      top_copy[copy] <= top_fits;
    end
  end

  always_ff @(posedge clk) begin
    dividend <= scaled[24:0];
    dividend_limit <= limit_fits;
    dividend_negative <= numerator[NUM_BITS-1];
  end

  // divide stage 1: quotient bits 11 to 8, the first step also removes bit 12
  logic [3:0][16:0] top_multiples;
  logic [13:0]      first_remainder [1:2];
  logic [3:0]       first_quotient;
  logic [13:0]      stage1_remainder;
  logic [4:0]       stage1_quotient;
  logic [5:0]       stage1_dividend;
  logic             stage1_limit;
  logic             stage1_negative;

  assign top_multiples[3] = top_copy[3] ? divisor_times7 : low_multiples[0][3];
  assign top_multiples[2] = top_copy[2] ? {stage_times3[0][15:0], 1'b0} : low_multiples[0][2];
  assign top_multiples[1] = top_copy[1] ? divisor_times5 : low_multiples[0][1];
  assign top_multiples[0] = top_copy[0] ? {1'b0, stage_divisor[0], 2'b00} : low_multiples[0][0];

  krems_divide_step u_step1a (
    .shifted        ({dividend[24:10], dividend[9:8]}),
    .multiple       (top_multiples),
    .remainder_next (first_remainder[1]),
    .quotient       (first_quotient[3:2])
  );

  krems_divide_step u_step1b (
    .shifted        ({1'b0, first_remainder[1], dividend[7:6]}),
    .multiple       (low_multiples[0]),
    .remainder_next (first_remainder[2]),
    .quotient       (first_quotient[1:0])
  );

  always_ff @(posedge clk) begin
    stage1_remainder <= first_remainder[2];
    stage1_quotient <= {top_copy[0], first_quotient};
    stage1_dividend <= dividend[5:0];
    stage1_limit <= dividend_limit;
    stage1_negative <= dividend_negative;
  end

  // divide stage 2: quotient bits 7 to 4
  logic [13:0] second_remainder [1:2];
  logic [3:0]  second_quotient;
  logic [13:0] stage2_remainder;
  logic [8:0]  stage2_quotient;
  logic [1:0]  stage2_dividend;
  logic        stage2_limit;
  logic        stage2_negative;

  krems_divide_step u_step2a (
    .shifted        ({1'b0, stage1_remainder, stage1_dividend[5:4]}),
    .multiple       (low_multiples[1]),
    .remainder_next (second_remainder[1]),
    .quotient       (second_quotient[3:2])
  );

  krems_divide_step u_step2b (
    .shifted        ({1'b0, second_remainder[1], stage1_dividend[3:2]}),
    .multiple       (low_multiples[1]),
    .remainder_next (second_remainder[2]),
    .quotient       (second_quotient[1:0])
  );

  always_ff @(posedge clk) begin
    stage2_remainder <= second_remainder[2];
    stage2_quotient <= {stage1_quotient, second_quotient};
    stage2_dividend <= stage1_dividend[1:0];
    stage2_limit <= stage1_limit;
    stage2_negative <= stage1_negative;
  end

  // divide stage 3: quotient bits 3 to 0, limit and sign
  logic [13:0] third_remainder [1:2];
  logic [3:0]  third_quotient;
  logic [9:0]  high_negated;
  logic        unused_negate_carry;
  logic [3:0]  low_negated;
  logic [13:0] quotient_negated;

  krems_divide_step u_step3a (
    .shifted        ({1'b0, stage2_remainder, stage2_dividend}),
    .multiple       (low_multiples[2]),
    .remainder_next (third_remainder[1]),
    .quotient       (third_quotient[3:2])
  );

  krems_divide_step u_step3b (
    .shifted        ({1'b0, third_remainder[1], 2'b00}),
    .multiple       (low_multiples[2]),
    .remainder_next (third_remainder[2]),
    .quotient       (third_quotient[1:0])
  );

  // the negation of the upper bits is prepared while the last bits are found
  krems_add #(.WIDTH(10)) u_negate (
    .a         (~{1'b0, stage2_quotient}),
    .b         (10'd0),
    .carry_in  (1'b1),
    .sum       (high_negated),
    .carry_out (unused_negate_carry)
  );

  assign low_negated = 4'd0 - third_quotient;
  assign quotient_negated = (third_quotient == 4'd0) ? {high_negated, 4'd0} : {~{1'b0, stage2_quotient}, low_negated};

  // a singular solve reports a zero plane
  always_comb begin
    if (singular) begin
      result_magnitude = '0;
      result_value = '0;
    end else if (stage2_limit) begin
      result_magnitude = QUOTIENT_LIMIT;
      result_value = stage2_negative ? -14'sd8191 : 14'sd8191;
    end else begin
      result_magnitude = {stage2_quotient, third_quotient};
      result_value = stage2_negative ? quotient_negated : {1'b0, stage2_quotient, third_quotient};
    end
  end

  assign result_valid = run[6] | run[7] | run[8];
  assign result_index = run[6] ? 2'd0 : (run[7] ? 2'd1 : 2'd2);
  assign result_negative = stage2_negative;

  logic unused_bits;

  assign unused_bits = ^{third_remainder[2], top_difference, limit_difference, scaled[NUM_BITS-1:25],
                         dividend_limit};

endmodule
