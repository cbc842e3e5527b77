module krems_sram_512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        read,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic        half,
  input  logic [15:0] write_data,
  output logic [15:0] read_data,

  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [8:0]  bist_address,
  input  logic [1:0]  bist_pattern,
  input  logic        bist_compare,
  input  logic [1:0]  bist_expect,
  output logic        fail
);

  // macro inputs
  // Every functional pin of the macro is driven straight from a flop of this wrapper,
  // which is placed at the macro's pin edge.
  logic        memory_enable;
  logic        write_enable;
  logic        read_enable;
  logic [8:0]  address_q;
  logic [15:0] data_q;
  logic        mask_high;
  logic        mask_low;
  logic        half_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      write_enable <= 1'b0;
      read_enable <= 1'b0;
      mask_high <= 1'b0;
      mask_low <= 1'b0;
    end else begin
      memory_enable <= read || write;
      write_enable <= write;
      read_enable <= read;
      mask_high <= write && half;
      mask_low <= write && !half;
    end
  end

  always_ff @(posedge clk) begin
    if (read || write) begin
      address_q <= address;
      half_q <= half;
    end
    if (write) begin
      data_q <= write_data;
    end
  end

  // macro
  logic [31:0] macro_dout;
  logic        macro_bist_enable;
  logic        macro_bist_memory_enable;
  logic        macro_bist_write_enable;
  logic        macro_bist_read_enable;
  logic [8:0]  macro_bist_address;
  logic [31:0] macro_bist_data;
  logic [31:0] macro_bist_mask;

  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (memory_enable),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (address_q),
    .A_DIN       ({data_q, data_q}),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({{16{mask_high}}, {16{mask_low}}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (macro_bist_enable),
    .A_BIST_MEN  (macro_bist_memory_enable),
    .A_BIST_WEN  (macro_bist_write_enable),
    .A_BIST_REN  (macro_bist_read_enable),
    .A_BIST_ADDR (macro_bist_address),
    .A_BIST_DIN  (macro_bist_data),
    .A_BIST_BM   (macro_bist_mask)
  );

  // output register
  // The macro output is slow and weak, so it goes into flops at the next edge
  // before any logic. The register is clocked only after a read.
  logic        capture;
  logic        capture_half;
  logic        output_clk;
  logic [31:0] dout_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= 1'b0;
      capture_half <= 1'b0;
    end else begin
      capture <= (memory_enable && read_enable) || macro_bist_enable;
      if (memory_enable && read_enable) begin
        capture_half <= half_q;
      end
    end
  end

  krems_clock_gate u_output_gate (
    .clk_in      (clk),
    .enable      (capture),
    .test_enable (test_mode),
    .clk_out     (output_clk)
  );

  always_ff @(posedge output_clk) begin
    dout_q <= macro_dout;
  end

  assign read_data = capture_half ? dout_q[31:16] : dout_q[15:0];

  // memory test
  krems_sram_bist_check u_bist_check (
    .clk                 (clk),
    .rst_n               (rst_n),
    .bist_enable         (bist_enable),
    .bist_write          (bist_write),
    .bist_read           (bist_read),
    .bist_address        (bist_address),
    .bist_pattern        (bist_pattern),
    .bist_compare        (bist_compare),
    .bist_expect         (bist_expect),
    .read_data           (dout_q),
    .macro_bist_enable   (macro_bist_enable),
    .macro_memory_enable (macro_bist_memory_enable),
    .macro_write_enable  (macro_bist_write_enable),
    .macro_read_enable   (macro_bist_read_enable),
    .macro_address       (macro_bist_address),
    .macro_data          (macro_bist_data),
    .macro_mask          (macro_bist_mask),
    .fail                (fail)
  );

endmodule
