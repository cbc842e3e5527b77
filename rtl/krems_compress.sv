module krems_compress #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 16
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [1:0][WIDTH-1:0]      partial
);

  function automatic int next_count(input int count);
    return (count / 3) * 2 + (count % 3);
  endfunction

  function automatic int level_count(input int count);
    int levels;
    int remaining;
    levels = 0;
    remaining = count;
    while (remaining > 2) begin
      remaining = next_count(remaining);
      levels++;
    end
    return levels;
  endfunction

  function automatic int rows_at(input int level);
    int remaining;
    remaining = ROWS;
    for (int index = 0; index < level; index++) begin
      remaining = next_count(remaining);
    end
    return remaining;
  endfunction

  localparam int LEVELS = level_count(ROWS);

  logic [WIDTH-1:0] sum_row;
  logic [WIDTH-1:0] carry_row;

  // carry-save tree of 3:2 compressors, one block per level
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_at(level);

    logic [WIDTH-1:0] rows_in [0:COUNT-1];

    if (level == 0) begin : g_input
      for (genvar row = 0; row < COUNT; row++) begin : g_row
        assign rows_in[row] = rows[row];
      end
    end else begin : g_reduce
      localparam int PREVIOUS = rows_at(level - 1);
      localparam int PREVIOUS_GROUPS = PREVIOUS / 3;
      for (genvar group = 0; group < PREVIOUS_GROUPS; group++) begin : g_group
        logic [WIDTH-1:0] x;
        logic [WIDTH-1:0] y;
        logic [WIDTH-1:0] z;
        assign x = g_level[level-1].rows_in[3*group];
        assign y = g_level[level-1].rows_in[3*group+1];
        assign z = g_level[level-1].rows_in[3*group+2];
        assign rows_in[2*group] = x ^ y ^ z;
        assign rows_in[2*group+1] = {((x[WIDTH-2:0] & y[WIDTH-2:0]) | (x[WIDTH-2:0] & z[WIDTH-2:0])
                                      | (y[WIDTH-2:0] & z[WIDTH-2:0])), 1'b0};
      end
      for (genvar rest = 0; rest < PREVIOUS - 3 * PREVIOUS_GROUPS; rest++) begin : g_rest
        assign rows_in[2*PREVIOUS_GROUPS+rest] = g_level[level-1].rows_in[3*PREVIOUS_GROUPS+rest];
      end
    end
  end

  if (ROWS == 1) begin : g_single
    assign sum_row = g_level[LEVELS].rows_in[0];
    assign carry_row = '0;
  end else begin : g_pair
    assign sum_row = g_level[LEVELS].rows_in[0];
    assign carry_row = g_level[LEVELS].rows_in[1];
  end

  assign partial = {carry_row, sum_row};

endmodule
