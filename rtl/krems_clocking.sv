module krems_clocking (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       reg_clk,
  input  logic       reg_rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  output logic [3:0] group_clk,
  output logic       reg_clk_out,
  output logic       core_rst_n,
  output logic       reg_rst_n_out
);

  // shift phase counter
  // it stays out of the scan chains and runs from the pin reset, so the shift
  // order of the four groups is known as soon as rst_n is released.
  logic [1:0] phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // shift enable register
  // scan_en is sampled once, on the core tree, and this one register drives
  // both the group gate enables and (after scan insertion) the scan enable of
  // every scan flop, so that shift and capture change on one common edge. A
  // gate sits at the clk pin, 3.6 ns ahead of the tree's mean; scan_en from
  // the west edge straight into the gates missed the capture-mode budget by
  // 1.3 ns after the tree (runs record B3), which the register closes. The
  // enable takes effect one core cycle after scan_en is sampled. Like the
  // phase counter, it stays out of the scan chains and is reset from the pin.
  logic shift_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_enable <= 1'b0;
    end else begin
      shift_enable <= test_mode && scan_en;
    end
  end

  // group clock gates
  logic shifting;

  assign shifting = shift_enable;

  for (genvar g = 0; g < 4; g++) begin : gen_group
    logic enable;

    assign enable = !shifting || (phase == 2'(g));

    krems_clock_gate u_gate (
      .clk_in      (clk),
      .enable      (enable),
      .test_enable (1'b0),
      .clk_out     (group_clk[g])
    );
  end

  // register port clock
  krems_clock_mux u_reg_clock_mux (
    .clk0    (reg_clk),
    .clk1    (group_clk[0]),
    .select  (test_mode),
    .clk_out (reg_clk_out)
  );

  // reset synchronizers
  krems_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  krems_reset_sync u_reg_reset (
    .clk       (reg_clk_out),
    .rst_n     (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (reg_rst_n_out)
  );

endmodule
