module krems_fit_lane #(
  parameter int INDEX = 0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              bus_valid,
  input  logic [2:0]        bus_lane,
  input  logic [2:0]        bus_column,
  input  logic [4:0]        bus_pixel_valid,
  input  logic [4:0][11:0]  bus_depth,
  input  logic [4:0][3:0]   bus_qres,
  input  logic              bus_candidate,
  input  logic [1:0]        bus_screen_class,
  input  logic [13:0]       bus_a0,
  input  logic [13:0]       bus_b0,
  input  logic [13:0]       bus_c0,
  input  logic [3:0]        bus_exponent,
  input  logic [13:0]       bus_centre_depth,
  input  logic [11:0]       bus_centre_amplitude,
  input  logic [2:0]        bus_flags,
  input  logic [4:0]        norm_shift,
  input  logic [15:0]       edge_thresh,
  input  logic [15:0]       fly_thresh,
  input  logic [63:0]       weight_table,
  output logic              result_valid,
  output logic [1:0]        result_class,
  output logic [13:0]       result_depth,
  output logic [11:0]       result_amplitude,
  output logic [2:0]        result_flags
);

  typedef struct packed {
    logic [4:0]       valid;
    logic [4:0][11:0] depth;
    logic [4:0][3:0]  qres;
  } column_t;

  // window sequence
  logic       hit;
  logic       start;
  logic       start_fit;
  logic       busy;
  logic [4:0] count;
  logic       fit;
  logic [1:0] screen_class;
  logic [13:0] centre_depth;
  logic [11:0] centre_amplitude;
  logic [2:0]  flags;

  assign hit = bus_valid && (bus_lane == 3'(INDEX));
  assign start = hit && (bus_column == 3'd0);
  assign start_fit = start && bus_candidate && (bus_screen_class == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      count <= '0;
      fit <= 1'b0;
      screen_class <= '0;
    end else if (start) begin
      busy <= 1'b1;
      count <= 5'd1;
      fit <= bus_candidate && (bus_screen_class == 2'd0);
      screen_class <= bus_screen_class;
    end else if (busy) begin
      busy <= (count != 5'd31);
      count <= count + 5'd1;
    end
  end

  // controls, registered a cycle ahead and copied by group of loads
  logic busy_next;

  assign busy_next = start || (busy && (count != 5'd31));

  logic [2:0]  idle;
  logic [17:0] pass_two;
  logic [5:0]  column_zero;
  logic [9:0]  column_load;
  logic [15:0] column_copy;
  logic        centre_weight;

  logic idle_next;
  logic pass_two_next;
  logic column_zero_next;

  assign idle_next = !busy_next;
  assign pass_two_next = busy && (count >= 5'd14) && (count <= 5'd18);
  assign column_zero_next = !busy_next || (busy && (count == 5'd14));

  // one process per copy, with keep, or synthesis merges the copies back into one flop
  for (genvar copy = 0; copy < 3; copy++) begin : g_idle
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        idle[copy] <= 1'b1;
      end else begin
        idle[copy] <= idle_next;
      end
    end
  end

  for (genvar copy = 0; copy < 18; copy++) begin : g_pass_two
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pass_two[copy] <= 1'b0;
      end else begin
        pass_two[copy] <= pass_two_next;
      end
    end
  end

  for (genvar copy = 0; copy < 16; copy++) begin : g_column_zero
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        column_copy[copy] <= 1'b1;
      end else begin
        column_copy[copy] <= column_zero_next;
      end
    end
  end

  assign column_zero = column_copy[5:0];
  assign column_load = column_copy[15:6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      centre_weight <= 1'b0;
    end else begin
      centre_weight <= busy && ((count == 5'd2) || (count == 5'd17));
    end
  end

  // loaded in every idle cycle, so the value kept is that of cycle 0
  always_ff @(posedge clk) begin
    if (idle[0]) begin
      centre_depth <= bus_centre_depth;
      centre_amplitude <= bus_centre_amplitude;
      flags <= bus_flags;
    end
  end

  // the fit datapath runs on its own clock, only for windows that need the passes
  logic gate_enable;
  logic clk_fit;
  logic store_enable;
  logic clk_store;

  assign gate_enable = start ? start_fit : (busy && fit && (count <= 5'd30));
  assign store_enable = start ? start_fit
                              : (busy && fit && ((count <= 5'd4) || ((count >= 5'd15) && (count <= 5'd19))));

  krems_clock_gate u_gate (
    .clk_in      (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .clk_out     (clk_fit)
  );

  krems_clock_gate u_store_gate (
    .clk_in      (clk),
    .enable      (store_enable),
    .test_enable (scan_en),
    .clk_out     (clk_store)
  );

  // column store, shifted in from the bus and rotated once more for the second pass
  column_t store [0:4];

  for (genvar row = 0; row < 5; row++) begin : g_store
    always_ff @(posedge clk_store) begin
      if (pass_two[3*row]) begin
        store[4].depth[row] <= store[0].depth[row];
      end else begin
        store[4].depth[row] <= bus_depth[row];
      end
      if (pass_two[3*row+1]) begin
        store[4].valid[row] <= store[0].valid[row];
        store[4].qres[row] <= store[0].qres[row];
      end else begin
        store[4].valid[row] <= bus_pixel_valid[row];
        store[4].qres[row] <= bus_qres[row];
      end
    end
  end

  always_ff @(posedge clk_store) begin
    for (int index = 0; index < 4; index++) begin
      store[index] <= store[index+1];
    end
  end

  // per-window normalization: the window of 16 |r| that holds norm(|r|) starts at bit
  // NORM_SHIFT + 4 - p, limited to 0 to 20, which also covers the left shifts
  logic signed [6:0] position_next;
  logic [20:0]       place_next;
  logic [15:0]       high_mask_next;
  logic [15:0]       low_mask_next;
  logic [1:0][20:0]  place;
  logic [15:0]       high_mask;
  logic [15:0]       low_mask;
  logic [3:0]        exponent;

  always_comb begin
    position_next = $signed({2'b00, norm_shift}) + 7'sd4 - $signed({3'b000, bus_exponent});
    if (position_next < 7'sd0) begin
      position_next = 7'sd0;
    end else if (position_next > 7'sd20) begin
      position_next = 7'sd20;
    end
    for (int index = 0; index < 21; index++) begin
      place_next[index] = (position_next == 7'(index));
    end
    for (int index = 0; index < 16; index++) begin
      high_mask_next[index] = (7'(index) >= position_next);
      low_mask_next[index] = (7'(index + 4) < position_next);
    end
  end

  (* keep *)
  always_ff @(posedge clk_fit) begin
    if (idle[1]) begin
      place <= {2{place_next}};
      high_mask <= high_mask_next;
      low_mask <= low_mask_next;
      exponent <= bus_exponent;
    end
  end

  // plane registers
  logic signed [13:0] plane_a;
  logic signed [13:0] plane_b;
  logic signed [13:0] plane_c;
  logic [12:0]        plane_c_magnitude;
  logic               plane_c_negative;
  logic               solve_valid;
  logic [1:0]         solve_index;
  logic signed [13:0] solve_value;
  logic [12:0]        solve_magnitude;
  logic               solve_negative;

  always_ff @(posedge clk_fit) begin
    if (idle[2]) begin
      plane_a <= bus_a0;
      plane_b <= bus_b0;
      plane_c <= bus_c0;
    end else if (solve_valid) begin
      case (solve_index)
        2'd0: begin
          plane_c <= solve_value;
          plane_c_magnitude <= solve_magnitude;
          plane_c_negative <= solve_negative;
        end
        2'd1: plane_a <= solve_value;
        default: plane_b <= solve_value;
      endcase
    end
  end

  // plane term a dx + c of the next column, kept as a running sum
  logic signed [13:0] source_a;
  logic signed [13:0] source_c;
  logic signed [13:0] source_b;
  logic [15:0]        term_base;
  logic [15:0]        term_step;
  logic [15:0]        term_next;
  logic [15:0]        term;
  logic               unused_term_carry;

  assign source_a = pass_two[15] ? plane_a : bus_a0;
  assign source_c = pass_two[16] ? plane_c : bus_c0;
  assign source_b = pass_two[17] ? solve_value : bus_b0;
  assign term_base = column_zero[0] ? 16'(source_c) : term;
  assign term_step = column_zero[1] ? ~16'(source_a) : 16'(plane_a);

  krems_add #(.WIDTH(16)) u_term (
    .a         (term_base),
    .b         (term_step),
    .carry_in  (column_zero[2]),
    .sum       (term_next),
    .carry_out (unused_term_carry)
  );

  always_ff @(posedge clk_fit) begin
    term <= term_next;
  end

  // column 0 takes 2a - c into its depth row now and b dy in the weight step, because b of
  // plane 1 arrives only at the end of cycle 15
  logic [16:0] double_a;
  logic [16:0] inverse_c;

  assign double_a = {17{column_zero[3]}} & (17'(source_a) << 1);
  assign inverse_c = {17{column_zero[4]}} & ~17'(source_c);

  // weights, one column a cycle
  logic [4:0][3:0]  weight_next;
  logic [4:0][3:0]  weight;
  logic [4:0][11:0] weight_depth;
  logic [4:0]       sum_column;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_column <= '0;
    end else begin
      for (int column = 0; column < 5; column++) begin
        sum_column[column] <= busy && ((count == 5'(column + 1)) || (count == 5'(column + 16)));
      end
    end
  end

  for (genvar row = 0; row < 5; row++) begin : g_weight
    localparam int DY = row - 2;

    logic [11:0]      source_depth;
    logic [2:0][16:0] depth_rows;
    logic [16:0]      depth_term;
    logic [16:0]      depth_value;
    logic [16:0]      plane_value;
    logic [16:0]      b_term;
    logic [16:0]      first_term;
    logic [16:0]      term_sum;
    logic [16:0]      residual;
    logic             unused_plane_carry;
    logic             unused_residual_carry;
    logic             negative;
    logic [3:0]       index;
    logic             keep;
    logic             unused_bits;

    // 4 d + 1, or 4 d + 2 a - c + 1 for column 0 with one more where b dy is inverted below
    assign source_depth = pass_two[3*row+2] ? store[0].depth[row] : bus_depth[row];
    assign depth_rows[0] = {{3{source_depth[11]}}, source_depth, ((DY > 0) && column_zero[5]) ? 2'b10 : 2'b01};
    assign depth_rows[1] = double_a;
    assign depth_rows[2] = inverse_c;

    krems_sum #(.ROWS(3), .WIDTH(17)) u_depth (
      .rows  (depth_rows),
      .total (depth_term)
    );

    // plane term of the next column for the other four
    if (DY == 0) begin : g_level
      assign term_sum = 17'(signed'(term));
      assign unused_plane_carry = 1'b0;
    end else begin : g_slope
      logic [16:0] slope;

      assign slope = 17'(signed'(plane_b)) << ((DY == 2 || DY == -2) ? 1 : 0);

      krems_add #(.WIDTH(17)) u_plane (
        .a         (17'(signed'(term))),
        .b         ((DY > 0) ? slope : ~slope),
        .carry_in  (DY < 0),
        .sum       (term_sum),
        .carry_out (unused_plane_carry)
      );
    end

    // b dy of column 0 is taken straight from the solver, so that the weight step adds two flops
    if (DY == 0) begin : g_flat
      assign b_term = '0;
    end else if (DY < 0) begin : g_up
      assign b_term = 17'(signed'(source_b)) << ((DY == -2) ? 1 : 0);
    end else begin : g_down
      assign b_term = ~(17'(signed'(source_b)) << ((DY == 2) ? 1 : 0));
    end

    assign first_term = {column_load[2*row+1] ? b_term[16:9] : ~term_sum[16:9],
                         column_load[2*row] ? b_term[8:0] : ~term_sum[8:0]};

    always_ff @(posedge clk_fit) begin
      depth_value <= depth_term;
      plane_value <= first_term;
    end

    krems_add #(.WIDTH(17)) u_residual (
      .a         (depth_value),
      .b         (plane_value),
      .carry_in  (1'b0),
      .sum       (residual),
      .carry_out (unused_residual_carry)
    );

    // both signs are evaluated, |r| of a negative r as ~r plus a carry below the window
    logic [23:0] extended;
    logic [3:0]  window;
    logic        positive_saturated;
    logic        negative_saturated;
    logic        negative_carry;
    logic [4:0]  positive_sum;
    logic [4:0]  negative_sum;
    logic [3:0]  positive_index;
    logic [3:0]  negative_index;

    assign negative = residual[16];
    assign extended = {{4{residual[16]}}, residual[15:0], 4'b0000};

    always_comb begin
      window = '0;
      for (int bit_index = 0; bit_index < 21; bit_index++) begin
        window = window | ({4{place[row/3][bit_index]}} & extended[bit_index+:4]);
      end
    end

    assign positive_saturated = |(residual[15:0] & high_mask);
    assign negative_saturated = |(~residual[15:0] & high_mask);
    assign negative_carry = ~|(residual[15:0] & low_mask);
    assign positive_sum = {1'b0, window} + {1'b0, store[4].qres[row]};
    assign negative_sum = {1'b0, ~window} + {1'b0, store[4].qres[row]} + 5'(negative_carry);
    assign positive_index = (positive_saturated || positive_sum[4]) ? 4'd15 : positive_sum[3:0];
    assign negative_index = (negative_saturated || negative_sum[4]) ? 4'd15 : negative_sum[3:0];
    assign index = negative ? negative_index : positive_index;
    assign keep = store[4].valid[row] && !((DY == 0) && centre_weight);
    assign unused_bits = ^{unused_plane_carry, unused_residual_carry};
    // table look-up through a decoded index, so that no index bit drives the whole table
    logic [15:0] entry;
    logic [3:0]  looked_up;

    always_comb begin
      looked_up = '0;
      for (int position = 0; position < 16; position++) begin
        entry[position] = (index == 4'(position));
        looked_up = looked_up | ({4{entry[position]}} & weight_table[4*position+:4]);
      end
    end

    assign weight_next[row] = keep ? looked_up : 4'd0;
  end

  always_ff @(posedge clk_fit) begin
    weight <= weight_next;
    weight_depth <= store[4].depth;
  end

  // window sums, accumulated one column a cycle
  function automatic logic [21:0] scaled_term(input logic [21:0] value, input int factor);
    logic [21:0] shifted;
    int          size;
    size = (factor < 0) ? -factor : factor;
    if (size == 0) begin
      shifted = '0;
    end else if (size == 1) begin
      shifted = value;
    end else if (size == 2) begin
      shifted = value << 1;
    end else begin
      shifted = value << 2;
    end
    return (factor < 0) ? ~shifted : shifted;
  endfunction

  function automatic int negative_count(input int column, input int power_x, input int power_y);
    int total;
    total = 0;
    for (int row = 0; row < 5; row++) begin
      if (((column - 2) ** power_x) * ((row - 2) ** power_y) < 0) begin
        total++;
      end
    end
    return total;
  endfunction

  logic [8:0] accumulate;
  logic [9:0] first;
  logic [8:0] sum_0;
  logic signed [8:0]  sum_x;
  logic signed [8:0]  sum_y;
  logic [9:0]         sum_xx;
  logic [9:0]         sum_yy;
  logic signed [10:0] sum_xy;
  logic signed [20:0] sum_z;
  logic signed [20:0] sum_yz;
  logic [20:0]        sum_z_weighted;
  logic signed [20:0] sum_xz;

  // decoded a cycle ahead and copied per sum, because they reach every accumulator bit
  logic accumulate_next;
  logic first_next;

  assign accumulate_next = ((count >= 5'd1) && (count <= 5'd5)) || ((count >= 5'd16) && (count <= 5'd20));
  assign first_next = (count == 5'd1) || (count == 5'd16);

  for (genvar copy = 0; copy < 9; copy++) begin : g_accumulate
    (* keep *)
    always_ff @(posedge clk_fit or negedge rst_n) begin
      if (!rst_n) begin
        accumulate[copy] <= 1'b0;
      end else begin
        accumulate[copy] <= accumulate_next;
      end
    end
  end

  for (genvar copy = 0; copy < 10; copy++) begin : g_first
    (* keep *)
    always_ff @(posedge clk_fit or negedge rst_n) begin
      if (!rst_n) begin
        first[copy] <= 1'b0;
      end else begin
        first[copy] <= first_next;
      end
    end
  end

  logic [6:0][21:0]  moment_rows [0:5];
  logic [20:0]       z_total;
  logic [20:0]       yz_total;
  logic [20:0]       z_weighted_total;
  logic              unused_weighted_carry;

  // moments of the weights: 0 1, 1 x, 2 y, 3 xx, 4 yy, 5 xy
  always_comb begin
    for (int moment = 0; moment < 6; moment++) begin
      moment_rows[moment] = '0;
    end
    moment_rows[0][5] = first[0] ? 22'd0 : 22'(sum_0);
    moment_rows[1][5] = first[1] ? 22'd0 : 22'(sum_x);
    moment_rows[2][5] = first[2] ? 22'd0 : 22'(sum_y);
    moment_rows[3][5] = first[3] ? 22'd0 : 22'(sum_xx);
    moment_rows[4][5] = first[4] ? 22'd0 : 22'(sum_yy);
    moment_rows[5][5] = first[5] ? 22'd0 : 22'(sum_xy);
    for (int row = 0; row < 5; row++) begin
      moment_rows[0][row] = 22'(weight[row]);
      moment_rows[2][row] = scaled_term(22'(weight[row]), row - 2);
      moment_rows[4][row] = scaled_term(22'(weight[row]), (row - 2) * (row - 2));
      for (int column = 0; column < 5; column++) begin
        if (sum_column[column]) begin
          moment_rows[1][row] = scaled_term(22'(weight[row]), column - 2);
          moment_rows[3][row] = scaled_term(22'(weight[row]), (column - 2) * (column - 2));
          moment_rows[5][row] = scaled_term(22'(weight[row]), (column - 2) * (row - 2));
        end
      end
    end
    moment_rows[2][6] = 22'(negative_count(2, 0, 1));
    for (int column = 0; column < 5; column++) begin
      if (sum_column[column]) begin
        moment_rows[1][6] = 22'(negative_count(column, 1, 0));
        moment_rows[5][6] = 22'(negative_count(column, 1, 1));
      end
    end
  end

  for (genvar moment = 0; moment < 6; moment++) begin : g_moment
    localparam int BITS = (moment == 5) ? 11 : ((moment >= 3) ? 10 : 9);

    logic [6:0][BITS-1:0] rows;
    logic [BITS-1:0]      total;

    for (genvar row = 0; row < 7; row++) begin : g_row
      assign rows[row] = moment_rows[moment][row][BITS-1:0];
    end

    krems_sum #(.ROWS(7), .WIDTH(BITS)) u_moment (
      .rows  (rows),
      .total (total)
    );
  end

  // depth sums from the bits of each weight; every row is a 12-bit field with an inverted sign bit,
  // and the sign extensions and negations are folded into one constant row
  function automatic logic [20:0] depth_bias(input bit weighted_y);
    logic [20:0] bias;
    bias = '0;
    for (int row = 0; row < 5; row++) begin
      for (int bit_index = 0; bit_index < 4; bit_index++) begin
        if (!weighted_y) begin
          bias = bias - (21'd1 << (11 + bit_index));
        end else if (row != 2) begin
          int shift;
          shift = bit_index + ((row == 0 || row == 4) ? 1 : 0);
          if (row < 2) begin
            bias = bias + (21'd1 << (11 + shift)) - (21'd4095 << shift);
          end else begin
            bias = bias - (21'd1 << (11 + shift));
          end
        end
      end
    end
    return bias;
  endfunction

  logic [11:0] depth_field [0:4][0:3];
  logic [11:0] depth_inverse [0:4][0:3];

  always_comb begin
    for (int row = 0; row < 5; row++) begin
      for (int bit_index = 0; bit_index < 4; bit_index++) begin
        depth_field[row][bit_index] = {~(weight_depth[row][11] & weight[row][bit_index]),
                                       weight_depth[row][10:0] & {11{weight[row][bit_index]}}};
        depth_inverse[row][bit_index] = ~depth_field[row][bit_index];
      end
    end
  end

  logic [21:0][20:0] z_packed;
  logic [17:0][20:0] yz_packed;

  always_comb begin
    z_packed[20] = first[6] ? 21'd0 : sum_z;
    z_packed[21] = depth_bias(1'b0);
    yz_packed[16] = first[7] ? 21'd0 : sum_yz;
    yz_packed[17] = depth_bias(1'b1);
    for (int row = 0; row < 5; row++) begin
      for (int bit_index = 0; bit_index < 4; bit_index++) begin
        z_packed[4*row+bit_index] = 21'(depth_field[row][bit_index]) << bit_index;
      end
    end
    for (int index = 0; index < 4; index++) begin
      for (int bit_index = 0; bit_index < 4; bit_index++) begin
        int row;
        int shift;
        row = (index < 2) ? index : index + 1;
        shift = bit_index + ((row == 0 || row == 4) ? 1 : 0);
        if (row < 2) begin
          yz_packed[4*index+bit_index] = 21'(depth_inverse[row][bit_index]) << shift;
        end else begin
          yz_packed[4*index+bit_index] = 21'(depth_field[row][bit_index]) << shift;
        end
      end
    end
  end

  krems_sum #(.ROWS(22), .WIDTH(21)) u_z (
    .rows  (z_packed),
    .total (z_total)
  );

  krems_sum #(.ROWS(18), .WIDTH(21)) u_yz (
    .rows  (yz_packed),
    .total (yz_total)
  );

  // sum_z_weighted collects the running sum_z, so that sum_xz = 2 sum_z - sum_z_weighted
  krems_add #(.WIDTH(21)) u_z_weighted (
    .a         (first[8] ? 21'd0 : sum_z_weighted),
    .b         (first[9] ? 21'd0 : sum_z),
    .carry_in  (1'b0),
    .sum       (z_weighted_total),
    .carry_out (unused_weighted_carry)
  );

  always_ff @(posedge clk_fit) begin
    if (accumulate[0]) begin
      sum_0 <= g_moment[0].total;
    end
    if (accumulate[1]) begin
      sum_x <= g_moment[1].total;
    end
    if (accumulate[2]) begin
      sum_y <= g_moment[2].total;
    end
    if (accumulate[3]) begin
      sum_xx <= g_moment[3].total;
    end
    if (accumulate[4]) begin
      sum_yy <= g_moment[4].total;
    end
    if (accumulate[5]) begin
      sum_xy <= g_moment[5].total;
    end
    if (accumulate[6]) begin
      sum_z <= z_total;
    end
    if (accumulate[7]) begin
      sum_yz <= yz_total;
    end
    if (accumulate[8]) begin
      sum_z_weighted <= z_weighted_total;
    end
  end

  logic [20:0] xz_total;
  logic        unused_xz_carry;

  krems_add #(.WIDTH(21)) u_xz (
    .a         ({sum_z[19:0], 1'b0}),
    .b         (~sum_z_weighted),
    .carry_in  (1'b1),
    .sum       (xz_total),
    .carry_out (unused_xz_carry)
  );

  always_ff @(posedge clk_fit) begin
    sum_xz <= xz_total;
  end

  // solver
  logic solve_prepare;
  logic singular;
  logic unfit;

  // the solver takes its start a cycle early and copies it
  always_ff @(posedge clk_fit or negedge rst_n) begin
    if (!rst_n) begin
      solve_prepare <= 1'b0;
    end else begin
      solve_prepare <= (count == 5'd5) || (count == 5'd20);
    end
  end

  krems_plane_solve u_solve (
    .clk              (clk_fit),
    .rst_n            (rst_n),
    .prepare          (solve_prepare),
    .sum_0            (sum_0),
    .sum_x            (sum_x),
    .sum_y            (sum_y),
    .sum_xx           (sum_xx),
    .sum_yy           (sum_yy),
    .sum_xy           (sum_xy),
    .sum_z            (sum_z),
    .sum_xz           (sum_xz),
    .sum_yz           (sum_yz),
    .singular         (singular),
    .result_valid     (solve_valid),
    .result_index     (solve_index),
    .result_value     (solve_value),
    .result_magnitude (solve_magnitude),
    .result_negative  (solve_negative)
  );

  always_ff @(posedge clk_fit) begin
    if (count == 5'd10) begin
      unfit <= singular;
    end else if (count == 5'd25) begin
      unfit <= unfit | singular;
    end
  end

  // centre test
  logic [24:0] test_value;
  logic        edge_carry;
  logic        fly_carry;
  logic [15:0] unused_edge;
  logic [15:0] unused_fly;
  logic [13:0] rounded;
  logic        unused_round_carry;
  logic        above_edge;
  logic        above_fly;
  logic [11:0] offset;
  logic        offset_negative;
  logic        unused_round_bits;

  assign test_value = (25'(plane_c_magnitude) << exponent) >> norm_shift;

  krems_add #(.WIDTH(16)) u_edge (
    .a         (edge_thresh),
    .b         (~test_value[15:0]),
    .carry_in  (1'b1),
    .sum       (unused_edge),
    .carry_out (edge_carry)
  );

  krems_add #(.WIDTH(16)) u_fly (
    .a         (fly_thresh),
    .b         (~test_value[15:0]),
    .carry_in  (1'b1),
    .sum       (unused_fly),
    .carry_out (fly_carry)
  );

  // (c + 2) >> 2 is taken as (|c| + 2) >> 2 or -((|c| + 1) >> 2)
  krems_add #(.WIDTH(14)) u_round (
    .a         ({1'b0, plane_c_magnitude}),
    .b         (plane_c_negative ? 14'd1 : 14'd2),
    .carry_in  (1'b0),
    .sum       (rounded),
    .carry_out (unused_round_carry)
  );

  assign unused_round_bits = ^rounded[1:0];

  always_ff @(posedge clk_fit) begin
    if (count == 5'd29) begin
      above_edge <= (|test_value[24:16]) || !edge_carry;
      above_fly <= (|test_value[24:16]) || !fly_carry;
      offset <= rounded[13:2];
      offset_negative <= plane_c_negative;
    end
  end

  logic [15:0] replaced;
  logic        unused_replaced_carry;
  logic [1:0]  class_next;
  logic [13:0] depth_next;

  krems_add #(.WIDTH(16)) u_replace (
    .a         ({2'b00, centre_depth}),
    .b         (offset_negative ? ~{4'b0000, offset} : {4'b0000, offset}),
    .carry_in  (offset_negative),
    .sum       (replaced),
    .carry_out (unused_replaced_carry)
  );

  always_comb begin
    depth_next = centre_depth;
    if (screen_class != 2'd0) begin
      class_next = screen_class;
    end else if (!fit) begin
      class_next = 2'd0;
    end else if (unfit) begin
      class_next = 2'd3;
    end else if (!above_edge) begin
      class_next = 2'd0;
    end else if (!above_fly) begin
      class_next = 2'd1;
    end else begin
      class_next = 2'd2;
      if (replaced[15]) begin
        depth_next = 14'd0;
      end else if (replaced[14]) begin
        depth_next = 14'd16383;
      end else begin
        depth_next = replaced[13:0];
      end
    end
  end

  // result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= busy && (count == 5'd30);
    end
  end

  always_ff @(posedge clk) begin
    if (busy && (count == 5'd30)) begin
      result_class <= class_next;
      result_depth <= depth_next;
      result_amplitude <= centre_amplitude;
      result_flags <= flags;
    end
  end

  // a window starts only on an idle lane, and its result leaves in cycle 31
  always_ff @(posedge clk) begin
    assert (!(start && busy));
    assert (!(busy && (count == 5'd31)) || result_valid);
    assert (!result_valid || (busy && (count == 5'd31)));
  end

endmodule
