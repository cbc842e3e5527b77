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

  // the trials fit in order, so each select is one fit without the next
  logic [3:0] select;

  assign select = {fits[3], fits[2] & ~fits[3], fits[1] & ~fits[2], ~fits[1]};
  assign quotient = {fits[2], fits[3] | (fits[1] & ~fits[2])};

  always_comb begin
    remainder_next = '0;
    for (int index = 0; index < 4; index++) begin
      remainder_next = remainder_next | ({14{select[index]}} & difference[index][13:0]);
    end
  end

  logic unused_bits;

  assign unused_bits = ^{difference[3][16:14], difference[2][16:14], difference[1][16:14], difference[0][16:14],
                         fits[0]};

endmodule
