module krems_line_banks (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        read_request,
  input  logic [9:0]  read_column,

  input  logic        write_request,
  input  logic [9:0]  write_column,
  input  logic [1:0]  write_line,
  input  logic [13:0] write_depth,
  input  logic [11:0] write_amplitude,
  input  logic [12:0] write_residual,

  output logic [55:0] read_depth,
  output logic [47:0] read_amplitude,
  output logic [51:0] read_residual,

  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [8:0]  bist_address,
  input  logic [1:0]  bist_pattern,
  input  logic        bist_compare,
  input  logic [1:0]  bist_expect,
  output logic [11:0] fail
);

  // shared address
  // A read and a write are never requested in the same cycle, because a
  // slot's write comes five cycles after its read and a slot has at least six.
  logic [9:0] column;

  assign column = read_request ? read_column : write_column;

  // planes of each line
  logic [15:0] plane_write_data [3];
  logic [15:0] plane_read_data [3][4];

  assign plane_write_data[0] = {2'd0, write_depth};
  assign plane_write_data[1] = {4'd0, write_amplitude};
  assign plane_write_data[2] = {3'd0, write_residual};

  for (genvar plane = 0; plane < 3; plane++) begin : gen_plane
    for (genvar line = 0; line < 4; line++) begin : gen_line
      krems_sram_512x32 u_sram (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_mode    (test_mode),
        .read         (read_request),
        .write        (write_request && (write_line == 2'(line))),
        .address      (column[9:1]),
        .half         (column[0]),
        .write_data   (plane_write_data[plane]),
        .read_data    (plane_read_data[plane][line]),
        .bist_enable  (bist_enable),
        .bist_write   (bist_write),
        .bist_read    (bist_read),
        .bist_address (bist_address),
        .bist_pattern (bist_pattern),
        .bist_compare (bist_compare),
        .bist_expect  (bist_expect),
        .fail         (fail[4 * plane + line])
      );
    end
  end

  // read gather
  // The selected halves of all twelve macros are registered here, next to the
  // wrappers, four edges after the request.
  logic [2:0] read_delay;
  logic       gather_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delay <= '0;
    end else begin
      read_delay <= {read_delay[1:0], read_request};
    end
  end

  krems_clock_gate u_gather_gate (
    .clk_in      (clk),
    .enable      (read_delay[2]),
    .test_enable (test_mode),
    .clk_out     (gather_clk)
  );

  always_ff @(posedge gather_clk) begin
    for (int line = 0; line < 4; line++) begin
      read_depth[14 * line +: 14] <= plane_read_data[0][line][13:0];
      read_amplitude[12 * line +: 12] <= plane_read_data[1][line][11:0];
      read_residual[13 * line +: 13] <= plane_read_data[2][line][12:0];
    end
  end

endmodule
