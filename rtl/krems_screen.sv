module krems_screen #(
  parameter int LANES = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              window_valid,
  input  logic [24:0][39:0] window_pixel,
  input  logic [2:0]        window_flags,
  input  logic [4:0]        min_valid,
  input  logic [4:0]        norm_shift,
  input  logic [3:0]        res_shift,
  input  logic [15:0]       grad_thresh,
  input  logic [15:0]       edge_thresh,
  output logic              bus_valid,
  output logic [2:0]        bus_lane,
  output logic [2:0]        bus_column,
  output logic [4:0]        bus_pixel_valid,
  output logic [4:0][11:0]  bus_depth,
  output logic [4:0][3:0]   bus_qres,
  output logic              bus_candidate,
  output logic [1:0]        bus_screen_class,
  output logic [13:0]       bus_a0,
  output logic [13:0]       bus_b0,
  output logic [13:0]       bus_c0,
  output logic [3:0]        bus_exponent,
  output logic [13:0]       bus_centre_depth,
  output logic [11:0]       bus_centre_amplitude,
  output logic [2:0]        bus_flags
);

  localparam int SLOT_CYCLES = (32 + LANES - 1) / LANES;
  localparam int STREAM_END = 17;
  localparam int ENTRIES = (STREAM_END + SLOT_CYCLES) / SLOT_CYCLES;
  localparam int ENTRY_BITS = (ENTRIES > 1) ? $clog2(ENTRIES) : 1;

  typedef struct packed {
    logic [4:0]       valid;
    logic [4:0][11:0] depth;
    logic [4:0][3:0]  qres;
  } column_t;

  typedef struct packed {
    column_t [4:0] column;
    logic [13:0]   centre_depth;
    logic [11:0]   centre_amplitude;
    logic [2:0]    flags;
  } entry_t;

  // window age, one bit a cycle
  logic [STREAM_END:1] age;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age <= '0;
    end else begin
      age <= {age[STREAM_END-1:1], window_valid};
    end
  end

  // capture
  entry_t                capture;
  entry_t                entry [0:ENTRIES-1];

  always_comb begin
    capture.centre_depth = window_pixel[12][38:25];
    capture.centre_amplitude = window_pixel[12][24:13];
    capture.flags = window_flags;
    for (int column = 0; column < 5; column++) begin
      for (int row = 0; row < 5; row++) begin
        logic signed [14:0] difference;
        logic [12:0]        shifted;
        difference = $signed({1'b0, window_pixel[5*column+row][38:25]}) - $signed({1'b0, window_pixel[12][38:25]});
        if (difference < -15'sd2048) begin
          capture.column[column].depth[row] = 12'h800;
        end else if (difference > 15'sd2047) begin
          capture.column[column].depth[row] = 12'h7FF;
        end else begin
          capture.column[column].depth[row] = difference[11:0];
        end
        shifted = window_pixel[5*column+row][12:0] >> res_shift;
        capture.column[column].qres[row] = (|shifted[12:4]) ? 4'd15 : shifted[3:0];
        capture.column[column].valid[row] = window_pixel[5*column+row][39];
      end
    end
  end

  // only the centre amplitude is used, the valid bits already include AMP_MIN
  logic unused_amplitude;

  always_comb begin
    unused_amplitude = 1'b0;
    for (int index = 0; index < 25; index++) begin
      unused_amplitude = unused_amplitude ^ (^window_pixel[index][24:13]);
    end
  end

  // the entry pointers are copied per pixel, each copy counting for itself, because one pointer
  // would select several hundred bits
  logic [25:0][ENTRY_BITS-1:0] write_copy;
  logic [24:0][ENTRY_BITS-1:0] fresh_copy;
  logic [ENTRY_BITS-1:0]       read_entry;
  logic [2:0][ENTRY_BITS-1:0]  read_copy;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_copy <= '0;
      fresh_copy <= '0;
      read_entry <= '0;
      read_copy <= '0;
    end else begin
      for (int index = 0; index < 26; index++) begin
        if (window_valid) begin
          write_copy[index] <= (write_copy[index] == ENTRY_BITS'(ENTRIES - 1)) ? '0 : write_copy[index] + 1'b1;
        end
      end
      for (int index = 0; index < 25; index++) begin
        if (window_valid) begin
          fresh_copy[index] <= write_copy[index];
        end
      end
      if (age[STREAM_END]) begin
        read_entry <= (read_entry == ENTRY_BITS'(ENTRIES - 1)) ? '0 : read_entry + 1'b1;
        for (int index = 0; index < 3; index++) begin
          read_copy[index] <= (read_copy[index] == ENTRY_BITS'(ENTRIES - 1)) ? '0 : read_copy[index] + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < ENTRIES; index++) begin
      for (int column = 0; column < 5; column++) begin
        for (int row = 0; row < 5; row++) begin
          if (window_valid && (write_copy[5*column+row] == ENTRY_BITS'(index))) begin
            entry[index].column[column].valid[row] <= capture.column[column].valid[row];
            entry[index].column[column].depth[row] <= capture.column[column].depth[row];
            entry[index].column[column].qres[row] <= capture.column[column].qres[row];
          end
        end
      end
      if (window_valid && (write_copy[25] == ENTRY_BITS'(index))) begin
        entry[index].centre_depth <= capture.centre_depth;
        entry[index].centre_amplitude <= capture.centre_amplitude;
        entry[index].flags <= capture.flags;
      end
    end
  end

  // column sums with the valid bits as weights
  entry_t             fresh;
  logic [4:0]         weight [0:4];
  logic [4:0][2:0]    column_count;
  logic [4:0][3:0]    column_y;
  logic [4:0][3:0]    column_yy;
  logic [4:0][16:0]   column_z;
  logic [4:0][16:0]   column_yz;
  logic [4:0][2:0]    count_next;
  logic [4:0][3:0]    y_next;
  logic [4:0][3:0]    yy_next;
  logic [4:0][16:0]   z_next;
  logic [4:0][16:0]   yz_next;

  logic unused_header;

  always_comb begin
    fresh = '0;
    for (int column = 0; column < 5; column++) begin
      for (int row = 0; row < 5; row++) begin
        fresh.column[column].valid[row] = entry[fresh_copy[5*column+row]].column[column].valid[row];
        fresh.column[column].depth[row] = entry[fresh_copy[5*column+row]].column[column].depth[row];
        fresh.column[column].qres[row] = entry[fresh_copy[5*column+row]].column[column].qres[row];
      end
    end
  end

  assign unused_header = ^{fresh.centre_depth, fresh.centre_amplitude, fresh.flags};

  for (genvar column = 0; column < 5; column++) begin : g_column
    logic [4:0][16:0] z_rows;
    logic [5:0][16:0] yz_rows;

    for (genvar row = 0; row < 5; row++) begin : g_row
      assign weight[column][row] = fresh.column[column].valid[row] && !((column == 2) && (row == 2));
      assign z_rows[row] = {17{weight[column][row]}} & 17'(signed'(fresh.column[column].depth[row]));
    end

    assign count_next[column] = 3'(weight[column][0]) + 3'(weight[column][1]) + 3'(weight[column][2])
                                + 3'(weight[column][3]) + 3'(weight[column][4]);
    assign y_next[column] = 4'(weight[column][3]) + {2'd0, weight[column][4], 1'b0}
                            - 4'(weight[column][1]) - {2'd0, weight[column][0], 1'b0};
    assign yy_next[column] = 4'(weight[column][3]) + 4'(weight[column][1])
                             + {1'b0, weight[column][4] ^ weight[column][0], 2'b00}
                             + {weight[column][4] & weight[column][0], 3'b000};

    assign yz_rows[0] = z_rows[4] << 1;
    assign yz_rows[1] = z_rows[3];
    assign yz_rows[2] = ~z_rows[1];
    assign yz_rows[3] = ~(z_rows[0] << 1);
    assign yz_rows[4] = 17'd2;
    assign yz_rows[5] = '0;

    krems_sum #(.ROWS(5), .WIDTH(17)) u_z (
      .rows  (z_rows),
      .total (z_next[column])
    );

    krems_sum #(.ROWS(6), .WIDTH(17)) u_yz (
      .rows  (yz_rows),
      .total (yz_next[column])
    );
  end

  always_ff @(posedge clk) begin
    if (age[1]) begin
      column_count <= count_next;
      column_y <= y_next;
      column_yy <= yy_next;
      column_z <= z_next;
      column_yz <= yz_next;
    end
  end

  // window sums
  logic [4:0]         sum_0;
  logic signed [4:0]  sum_x;
  logic signed [4:0]  sum_y;
  logic [5:0]         sum_xx;
  logic [5:0]         sum_yy;
  logic signed [6:0]  sum_xy;
  logic signed [16:0] sum_z;
  logic signed [16:0] sum_xz;
  logic signed [16:0] sum_yz;
  logic [4:0][16:0]   z_window_rows;
  logic [5:0][16:0]   xz_window_rows;
  logic [4:0][16:0]   yz_window_rows;
  logic [16:0]        z_window;
  logic [16:0]        xz_window;
  logic [16:0]        yz_window;

  always_ff @(posedge clk) begin
    if (age[2]) begin
      sum_0 <= 5'(column_count[0]) + 5'(column_count[1]) + 5'(column_count[2]) + 5'(column_count[3])
               + 5'(column_count[4]);
      sum_x <= 5'(column_count[3]) + {1'b0, column_count[4], 1'b0} - 5'(column_count[1])
               - {1'b0, column_count[0], 1'b0};
      sum_xx <= 6'(column_count[1]) + 6'(column_count[3]) + {1'b0, column_count[0], 2'b00}
                + {1'b0, column_count[4], 2'b00};
      sum_y <= 5'(signed'(column_y[0])) + 5'(signed'(column_y[1])) + 5'(signed'(column_y[2]))
               + 5'(signed'(column_y[3])) + 5'(signed'(column_y[4]));
      sum_yy <= 6'(column_yy[0]) + 6'(column_yy[1]) + 6'(column_yy[2]) + 6'(column_yy[3]) + 6'(column_yy[4]);
      sum_xy <= 7'(signed'(column_y[3])) + (7'(signed'(column_y[4])) <<< 1) - 7'(signed'(column_y[1]))
                - (7'(signed'(column_y[0])) <<< 1);
    end
  end

  assign z_window_rows = column_z;
  assign xz_window_rows = {17'd2, ~(column_z[0] << 1), ~column_z[1], column_z[3], column_z[4] << 1, 17'd0};
  assign yz_window_rows = column_yz;

  krems_sum #(.ROWS(5), .WIDTH(17)) u_z_window (
    .rows  (z_window_rows),
    .total (z_window)
  );

  krems_sum #(.ROWS(6), .WIDTH(17)) u_xz_window (
    .rows  (xz_window_rows),
    .total (xz_window)
  );

  krems_sum #(.ROWS(5), .WIDTH(17)) u_yz_window (
    .rows  (yz_window_rows),
    .total (yz_window)
  );

  always_ff @(posedge clk) begin
    if (age[2]) begin
      sum_z <= z_window;
      sum_xz <= xz_window;
      sum_yz <= yz_window;
    end
  end

  // start plane
  logic               singular;
  logic               solve_valid;
  logic [1:0]         solve_index;
  logic signed [13:0] solve_value;
  logic [12:0]        solve_magnitude;
  logic               solve_negative;

  krems_plane_solve #(
    .SUM0_BITS  (5),
    .SUM1_BITS  (5),
    .SUM2_BITS  (6),
    .SUMXY_BITS (7),
    .SUMZ_BITS  (17),
    .COF_BITS   (13),
    .DET_BITS   (16),
    .NUM_BITS   (30)
  ) u_solve (
    .clk              (clk),
    .rst_n            (rst_n),
    .prepare          (age[2]),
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

  logic signed [13:0] plane_a;
  logic signed [13:0] plane_b;
  logic signed [13:0] plane_c;
  logic [12:0]        magnitude_a;
  logic [12:0]        magnitude_b;
  logic [12:0]        magnitude_c;
  logic               plane_singular;
  logic               unused_negative;

  assign unused_negative = solve_negative;

  always_ff @(posedge clk) begin
    if (solve_valid) begin
      case (solve_index)
        2'd0: begin
          plane_c <= solve_value;
          magnitude_c <= solve_magnitude;
          plane_singular <= singular;
        end
        2'd1: begin
          plane_a <= solve_value;
          magnitude_a <= solve_magnitude;
        end
        default: begin
          plane_b <= solve_value;
          magnitude_b <= solve_magnitude;
        end
      endcase
    end
  end

  // candidate test
  entry_t      oldest;
  logic [3:0]  exponent;
  logic [13:0] gradient;
  logic        unused_gradient_carry;
  logic [26:0] gradient_norm;
  logic [26:0] edge_norm;
  logic [16:0] gradient_level;
  logic [16:0] edge_level;

  always_comb begin
    oldest = entry[read_copy[0]];
    oldest.centre_amplitude = entry[read_copy[1]].centre_amplitude;
    for (int column = 0; column < 5; column++) begin
      oldest.column[column].valid = entry[read_copy[2]].column[column].valid;
    end
  end

  always_comb begin
    exponent = 4'd0;
    for (int index = 0; index < 12; index++) begin
      if (oldest.centre_amplitude[index]) begin
        exponent = 4'(index + 1);
      end
    end
  end

  krems_add #(.WIDTH(14)) u_gradient (
    .a         ({1'b0, magnitude_a}),
    .b         ({1'b0, magnitude_b}),
    .carry_in  (1'b0),
    .sum       (gradient),
    .carry_out (unused_gradient_carry)
  );

  assign gradient_norm = (27'(gradient) << exponent) >> norm_shift;
  assign edge_norm = (27'(magnitude_c) << exponent) >> norm_shift;

  always_ff @(posedge clk) begin
    if (age[12]) begin
      gradient_level <= {|gradient_norm[26:16], gradient_norm[15:0]};
      edge_level <= {|edge_norm[26:16], edge_norm[15:0]};
    end
  end

  logic        gradient_fits;
  logic        edge_fits;
  logic [15:0] unused_gradient_difference;
  logic [15:0] unused_edge_difference;
  logic [4:0]  valid_count;
  logic        few_valid;
  logic        unused_min_carry;
  logic [4:0]  unused_min_difference;

  krems_add #(.WIDTH(16)) u_gradient_test (
    .a         (grad_thresh),
    .b         (~gradient_level[15:0]),
    .carry_in  (1'b1),
    .sum       (unused_gradient_difference),
    .carry_out (gradient_fits)
  );

  krems_add #(.WIDTH(16)) u_edge_test (
    .a         (edge_thresh),
    .b         (~edge_level[15:0]),
    .carry_in  (1'b1),
    .sum       (unused_edge_difference),
    .carry_out (edge_fits)
  );

  always_comb begin
    valid_count = '0;
    for (int column = 0; column < 5; column++) begin
      for (int row = 0; row < 5; row++) begin
        if (!((column == 2) && (row == 2))) begin
          valid_count = valid_count + 5'(oldest.column[column].valid[row]);
        end
      end
    end
  end

  krems_add #(.WIDTH(5)) u_min_valid (
    .a         (valid_count),
    .b         (~min_valid),
    .carry_in  (1'b1),
    .sum       (unused_min_difference),
    .carry_out (unused_min_carry)
  );

  assign few_valid = !unused_min_carry;

  // column bus
  logic [2:0] next_lane;
  logic [2:0] stream_column;
  logic       stream;

  assign stream = |age[STREAM_END:13];

  always_comb begin
    stream_column = 3'd0;
    for (int index = 13; index <= STREAM_END; index++) begin
      if (age[index]) begin
        stream_column = 3'(index - 13);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
      bus_lane <= '0;
      bus_column <= '0;
      next_lane <= '0;
    end else begin
      bus_valid <= stream;
      if (stream) begin
        bus_column <= stream_column;
        bus_lane <= next_lane;
      end
      if (age[STREAM_END]) begin
        next_lane <= (next_lane == 3'(LANES - 1)) ? 3'd0 : next_lane + 3'd1;
      end
    end
  end

  // one select line per entry and column, copied per row; the bus carries zeros between windows
  logic [4:0][ENTRIES*5-1:0] pick;

  for (genvar row = 0; row < 5; row++) begin : g_pick
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pick[row] <= '0;
      end else begin
        for (int index = 0; index < ENTRIES; index++) begin
          for (int column = 0; column < 5; column++) begin
            pick[row][5*index+column] <= (read_entry == ENTRY_BITS'(index)) && age[12+column];
          end
        end
      end
    end
  end

  logic [4:0]       picked_valid;
  logic [4:0][11:0] picked_depth;
  logic [4:0][3:0]  picked_qres;

  always_comb begin
    picked_valid = '0;
    picked_depth = '0;
    picked_qres = '0;
    for (int row = 0; row < 5; row++) begin
      for (int index = 0; index < ENTRIES; index++) begin
        for (int column = 0; column < 5; column++) begin
          picked_valid[row] = picked_valid[row] | (pick[row][5*index+column] & entry[index].column[column].valid[row]);
          picked_depth[row] = picked_depth[row] | ({12{pick[row][5*index+column]}} & entry[index].column[column].depth[row]);
          picked_qres[row] = picked_qres[row] | ({4{pick[row][5*index+column]}} & entry[index].column[column].qres[row]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    bus_pixel_valid <= picked_valid;
    bus_depth <= picked_depth;
    bus_qres <= picked_qres;
  end

  always_ff @(posedge clk) begin
    if (age[13]) begin
      bus_candidate <= !gradient_fits || gradient_level[16] || !edge_fits || edge_level[16];
      bus_screen_class <= (!oldest.column[2].valid[2] || few_valid || plane_singular) ? 2'd3 : 2'd0;
      bus_a0 <= plane_a;
      bus_b0 <= plane_b;
      bus_c0 <= plane_c;
      bus_exponent <= exponent;
      bus_centre_depth <= oldest.centre_depth;
      bus_centre_amplitude <= oldest.centre_amplitude;
      bus_flags <= oldest.flags;
    end
  end

  logic [SLOT_CYCLES-2:0] recent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recent <= '0;
    end else begin
      recent <= {recent[SLOT_CYCLES-3:0], window_valid};
    end
  end

  always_ff @(posedge clk) begin
    assert (!(window_valid && (|recent)));
  end

endmodule
