module krems_divide_step (
  input  logic [16:0]      shifted,
  input  logic [3:0][16:0] multiple,
  output logic [13:0]      remainder_next,
  output logic [1:0]       quotient
);

  logic [3:0][16:0] difference;
  logic [3:0]       fits;

  for (genvar index = 0; index < 4; index++) begin : g_trial
    krems_add #(.WIDTH(17)) u_trial (
      .a         (shifted),
      .b         (~multiple[index]),
      .carry_in  (1'b1),
      .sum       (difference[index]),
      .carry_out (fits[index])
    );
  end

  // multiple 0 never exceeds the remainder, so the last branch takes its difference
  always_comb begin
    if (fits[3]) begin
      quotient = 2'd3;
      remainder_next = difference[3][13:0];
    end else if (fits[2]) begin
      quotient = 2'd2;
      remainder_next = difference[2][13:0];
    end else if (fits[1]) begin
      quotient = 2'd1;
      remainder_next = difference[1][13:0];
    end else begin
      quotient = 2'd0;
      remainder_next = difference[0][13:0];
    end
  end

  logic unused_bits;

  assign unused_bits = ^{difference[3][16:14], difference[2][16:14], difference[1][16:14], difference[0][16:14],
                         fits[0]};

endmodule
