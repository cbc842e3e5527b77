module fresh_copy_proof (
  input  logic              clk,
  input  logic              window_request,
  input  logic [24:0][39:0] window_pixel,
  input  logic [2:0]        window_flags,
  input  logic [4:0]        min_valid,
  input  logic [4:0]        norm_shift,
  input  logic [3:0]        res_shift,
  input  logic [15:0]       grad_thresh,
  input  logic [15:0]       edge_thresh,
  output logic              holds
);

  // the window unit issues at most one window a slot, so never in two cycles running
  logic window_valid;
  logic window_last;

  assign window_valid = window_request && !window_last;

  always_ff @(posedge clk) begin
    window_last <= window_valid;
  end

  krems_screen #(.LANES(3)) gold (
    .clk                  (clk),
    .rst_n                (1'b1),
    .window_valid         (window_valid),
    .window_pixel         (window_pixel),
    .window_flags         (window_flags),
    .min_valid            (min_valid),
    .norm_shift           (norm_shift),
    .res_shift            (res_shift),
    .grad_thresh          (grad_thresh),
    .edge_thresh          (edge_thresh),
    .bus_valid            (),
    .bus_lane             (),
    .bus_column           (),
    .bus_pixel_valid      (),
    .bus_depth            (),
    .bus_qres             (),
    .bus_candidate        (),
    .bus_screen_class     (),
    .bus_a0               (),
    .bus_b0               (),
    .bus_c0               (),
    .bus_exponent         (),
    .bus_centre_depth     (),
    .bus_centre_amplitude (),
    .bus_flags            ()
  );

  krems_screen_mutant #(.LANES(3)) mutant (
    .clk                  (clk),
    .rst_n                (1'b1),
    .window_valid         (window_valid),
    .window_pixel         (window_pixel),
    .window_flags         (window_flags),
    .min_valid            (min_valid),
    .norm_shift           (norm_shift),
    .res_shift            (res_shift),
    .grad_thresh          (grad_thresh),
    .edge_thresh          (edge_thresh),
    .bus_valid            (),
    .bus_lane             (),
    .bus_column           (),
    .bus_pixel_valid      (),
    .bus_depth            (),
    .bus_qres             (),
    .bus_candidate        (),
    .bus_screen_class     (),
    .bus_a0               (),
    .bus_b0               (),
    .bus_c0               (),
    .bus_exponent         (),
    .bus_centre_depth     (),
    .bus_centre_amplitude (),
    .bus_flags            ()
  );

  // the pointers agree whenever the column sums load from them
  assign holds = (!gold.age[1] || gold.fresh_copy == mutant.fresh_copy) && gold.write_copy == mutant.write_copy &&
                 gold.age == mutant.age;

endmodule
