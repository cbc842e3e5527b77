module lane_range_proof (
  input  logic              clk,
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
  output logic              holds
);

  krems_fit_lane #(.INDEX(1)) lane (
    .clk                  (clk),
    .rst_n                (1'b1),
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
    .result_valid         (),
    .result_class         (),
    .result_depth         (),
    .result_amplitude     (),
    .result_flags         ()
  );

  // at most 15 times the sum of the positive x y products of the window (18)
  assign holds = lane.sum_xy >= -11'sd270 && lane.sum_xy <= 11'sd270;

endmodule
