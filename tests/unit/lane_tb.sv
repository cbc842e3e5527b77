module lane_tb #(
  parameter int LANES = 4
);

  localparam int SLOT_CYCLES = (32 + LANES - 1) / LANES;
  localparam int MAX_RECORDS = 4096;

  typedef struct packed {
    logic        singular;
    logic [13:0] a;
    logic [13:0] b;
    logic [13:0] c;
  } plane_t;

  typedef struct packed {
    logic              pad;
    logic [4:0]        min_valid;
    logic [4:0]        norm_shift;
    logic [3:0]        res_shift;
    logic [15:0]       grad_thresh;
    logic [15:0]       edge_thresh;
    logic [15:0]       fly_thresh;
    logic [63:0]       weight_table;
    logic [2:0]        flags;
    logic [24:0][39:0] pixels;
    logic              candidate;
    plane_t            plane0;
    plane_t            plane1;
    plane_t            plane2;
    logic [1:0]        class_code;
    logic [13:0]       depth;
    logic [11:0]       amplitude;
  } record_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  record_t records [0:MAX_RECORDS-1];
  int      count;
  int      failures;
  int      checks;

  // settings and window inputs
  logic              window_valid;
  logic [24:0][39:0] window_pixel;
  logic [2:0]        window_flags;
  logic [4:0]        min_valid;
  logic [4:0]        norm_shift;
  logic [3:0]        res_shift;
  logic [15:0]       grad_thresh;
  logic [15:0]       edge_thresh;
  logic [15:0]       fly_thresh;
  logic [63:0]       weight_table;

  logic              bus_valid;
  logic [2:0]        bus_lane;
  logic [2:0]        bus_column;
  logic [4:0]        bus_pixel_valid;
  logic [4:0][11:0]  bus_depth;
  logic [4:0][3:0]   bus_qres;
  logic              bus_candidate;
  logic [1:0]        bus_screen_class;
  logic [13:0]       bus_a0;
  logic [13:0]       bus_b0;
  logic [13:0]       bus_c0;
  logic [3:0]        bus_exponent;
  logic [13:0]       bus_centre_depth;
  logic [11:0]       bus_centre_amplitude;
  logic [2:0]        bus_flags;

  krems_screen #(.LANES(LANES)) u_screen (
    .clk                  (clk),
    .rst_n                (rst_n),
    .window_valid         (window_valid),
    .window_pixel         (window_pixel),
    .window_flags         (window_flags),
    .min_valid            (min_valid),
    .norm_shift           (norm_shift),
    .res_shift            (res_shift),
    .grad_thresh          (grad_thresh),
    .edge_thresh          (edge_thresh),
    .bus_valid            (bus_valid),
    .bus_lane             (bus_lane),
    .bus_column           (bus_column),
    .bus_pixel_valid      (bus_pixel_valid),
    .bus_depth            (bus_depth),
    .bus_qres             (bus_qres),
    .bus_candidate        (bus_candidate),
    .bus_screen_class     (bus_screen_class),
    .bus_a0               (bus_a0),
    .bus_b0               (bus_b0),
    .bus_c0               (bus_c0),
    .bus_exponent         (bus_exponent),
    .bus_centre_depth     (bus_centre_depth),
    .bus_centre_amplitude (bus_centre_amplitude),
    .bus_flags            (bus_flags)
  );

  logic [LANES-1:0]       lane_valid;
  logic [LANES-1:0][1:0]  lane_class;
  logic [LANES-1:0][13:0] lane_depth;
  logic [LANES-1:0][11:0] lane_amplitude;
  logic [LANES-1:0][2:0]  lane_flags;
  int                     lane_record [0:LANES-1];

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    krems_fit_lane #(.INDEX(lane)) u_lane (
      .clk                  (clk),
      .rst_n                (rst_n),
      .scan_en              (1'b0),
      .bus_valid            (bus_valid),
      .bus_lane             (bus_lane),
      .bus_column           (bus_column),
      .bus_pixel_valid      (bus_pixel_valid),
      .bus_depth            (bus_depth),
      .bus_qres             (bus_qres),
      .bus_candidate        (bus_candidate),
      .bus_screen_class     (bus_screen_class),
      .bus_a0               (bus_a0),
      .bus_b0               (bus_b0),
      .bus_c0               (bus_c0),
      .bus_exponent         (bus_exponent),
      .bus_centre_depth     (bus_centre_depth),
      .bus_centre_amplitude (bus_centre_amplitude),
      .bus_flags            (bus_flags),
      .norm_shift           (norm_shift),
      .edge_thresh          (edge_thresh),
      .fly_thresh           (fly_thresh),
      .weight_table         (weight_table),
      .result_valid         (lane_valid[lane]),
      .result_class         (lane_class[lane]),
      .result_depth         (lane_depth[lane]),
      .result_amplitude     (lane_amplitude[lane]),
      .result_flags         (lane_flags[lane])
    );

    // planes of the two passes, read from the lane registers
    always @(posedge clk) begin
      if (u_lane.busy && u_lane.fit && u_lane.count == 5'd16) begin
        check_plane(lane_record[lane], "plane1", u_lane.unfit,
                    {u_lane.unfit, u_lane.plane_a, u_lane.plane_b, u_lane.plane_c}, records[lane_record[lane]].plane1);
      end
      if (u_lane.busy && u_lane.fit && u_lane.count == 5'd31) begin
        check_plane(lane_record[lane], "plane2", 1'b0,
                    {u_lane.unfit, u_lane.plane_a, u_lane.plane_b, u_lane.plane_c},
                    '{singular: records[lane_record[lane]].plane1.singular | records[lane_record[lane]].plane2.singular,
                      a: records[lane_record[lane]].plane2.a, b: records[lane_record[lane]].plane2.b,
                      c: records[lane_record[lane]].plane2.c});
      end
    end
  end

  task automatic check_plane(input int index, input string name, input logic skip, input plane_t seen,
                             input plane_t expected);
    checks++;
    if (seen.singular !== expected.singular || (!skip && !seen.singular
        && (seen.a !== expected.a || seen.b !== expected.b || seen.c !== expected.c))) begin
      failures++;
      $display("window %0d %s: got %b %0d %0d %0d, expected %b %0d %0d %0d", index, name,
               seen.singular, $signed(seen.a), $signed(seen.b), $signed(seen.c),
               expected.singular, $signed(expected.a), $signed(expected.b), $signed(expected.c));
    end
  endtask

  // screen header
  int header_index = 0;
  int valid_count;

  always @(posedge clk) begin
    if (bus_valid && bus_column == 3'd0) begin
      record_t expected;
      logic    unfit;
      expected = records[header_index];
      valid_count = 0;
      for (int index = 0; index < 25; index++) begin
        if (index != 12 && expected.pixels[index][39]) begin
          valid_count++;
        end
      end
      unfit = !expected.pixels[12][39] || valid_count < int'(expected.min_valid) || expected.plane0.singular;
      checks++;
      if (bus_candidate !== expected.candidate || bus_screen_class !== (unfit ? 2'd3 : 2'd0)
          || bus_a0 !== expected.plane0.a || bus_b0 !== expected.plane0.b || bus_c0 !== expected.plane0.c) begin
        failures++;
        $display("window %0d screen: candidate %b class %0d plane %0d %0d %0d, expected %b %0d %0d %0d %0d",
                 header_index, bus_candidate, bus_screen_class, $signed(bus_a0), $signed(bus_b0), $signed(bus_c0),
                 expected.candidate, unfit ? 3 : 0, $signed(expected.plane0.a), $signed(expected.plane0.b),
                 $signed(expected.plane0.c));
      end
      lane_record[bus_lane] = header_index;
      header_index++;
    end
  end

  // results in window order
  int result_index = 0;

  always @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_valid[lane]) begin
        record_t expected;
        expected = records[result_index];
        checks++;
        if (lane_class[lane] !== expected.class_code || lane_depth[lane] !== expected.depth
            || lane_amplitude[lane] !== expected.amplitude || lane_flags[lane] !== expected.flags) begin
          failures++;
          $display("window %0d result: class %0d depth %0d amplitude %0d flags %0d, expected %0d %0d %0d %0d",
                   result_index, lane_class[lane], lane_depth[lane], lane_amplitude[lane], lane_flags[lane],
                   expected.class_code, expected.depth, expected.amplitude, expected.flags);
        end
        result_index++;
      end
    end
  end

  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors");
    end
    if (!$value$plusargs("count=%d", count)) begin
      $fatal(1, "no +count");
    end
    $readmemh(path, records, 0, count - 1);
    failures = 0;
    checks = 0;
    window_valid = 1'b0;
    window_pixel = '0;
    window_flags = '0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);
    for (int index = 0; index < count; index++) begin
      record_t current;
      current = records[index];
      // settings change only on an empty pipeline
      if (index == 0 || current[1286:1161] != records[index-1][1286:1161]) begin
        repeat (80) @(posedge clk);
        min_valid <= current.min_valid;
        norm_shift <= current.norm_shift;
        res_shift <= current.res_shift;
        grad_thresh <= current.grad_thresh;
        edge_thresh <= current.edge_thresh;
        fly_thresh <= current.fly_thresh;
        weight_table <= current.weight_table;
        @(posedge clk);
      end
      window_valid <= 1'b1;
      window_pixel <= current.pixels;
      window_flags <= current.flags;
      @(posedge clk);
      window_valid <= 1'b0;
      window_pixel <= 'x;
      repeat (SLOT_CYCLES - 1) @(posedge clk);
    end
    repeat (100) @(posedge clk);
    if (result_index != count) begin
      failures++;
      $display("%0d results for %0d windows", result_index, count);
    end
    $display("lanes %0d: %0d windows, %0d checks", LANES, count, checks);
    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
