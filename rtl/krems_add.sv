module krems_add #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  localparam int LEVELS = (WIDTH > 1) ? $clog2(WIDTH) : 1;

  logic [WIDTH-1:0] propagate;
  logic [WIDTH-1:0] generate_bits;
  logic [WIDTH-1:0] group_generate [0:LEVELS];
  logic [WIDTH-1:0] group_propagate [0:LEVELS];
  logic [WIDTH:0]   carry;

  // bit 0 absorbs the carry in
  assign propagate = a ^ b;
  assign generate_bits = a & b;
  assign group_generate[0] = {generate_bits[WIDTH-1:1], generate_bits[0] | (propagate[0] & carry_in)};
  assign group_propagate[0] = propagate;

  // Sklansky prefix tree
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
      if (((bit_index >> level) & 1) == 1) begin : g_merge
        localparam int SOURCE = ((bit_index >> level) << level) - 1;
        assign group_generate[level+1][bit_index] = group_generate[level][bit_index]
                                                    | (group_propagate[level][bit_index] & group_generate[level][SOURCE]);
        assign group_propagate[level+1][bit_index] = group_propagate[level][bit_index] & group_propagate[level][SOURCE];
      end else begin : g_pass
        assign group_generate[level+1][bit_index] = group_generate[level][bit_index];
        assign group_propagate[level+1][bit_index] = group_propagate[level][bit_index];
      end
    end
  end

  assign carry = {group_generate[LEVELS], carry_in};
  assign sum = propagate ^ carry[WIDTH-1:0];
  assign carry_out = carry[WIDTH];

endmodule
