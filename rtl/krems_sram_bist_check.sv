module krems_sram_bist_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [8:0]  bist_address,
  input  logic [1:0]  bist_pattern,
  input  logic        bist_compare,
  input  logic [1:0]  bist_expect,
  input  logic [31:0] read_data,
  output logic        macro_bist_enable,
  output logic        macro_memory_enable,
  output logic        macro_write_enable,
  output logic        macro_read_enable,
  output logic [8:0]  macro_address,
  output logic [31:0] macro_data,
  output logic [31:0] macro_mask,
  output logic        fail
);

  // pattern codes, as issued by krems_mbist
  localparam logic [1:0] ZEROS = 2'd0;
  localparam logic [1:0] ONES = 2'd1;
  localparam logic [1:0] LOW_HALF = 2'd2;

  // macro bist port
  assign macro_bist_enable = bist_enable;
  assign macro_memory_enable = bist_write || bist_read;
  assign macro_write_enable = bist_write;
  assign macro_read_enable = bist_read;
  assign macro_address = bist_address;

  always_comb begin
    case (bist_pattern)
      ZEROS: begin
        macro_data = 32'h0000_0000;
        macro_mask = 32'hFFFF_FFFF;
      end
      ONES: begin
        macro_data = 32'hFFFF_FFFF;
        macro_mask = 32'hFFFF_FFFF;
      end
      LOW_HALF: begin
        macro_data = 32'hFFFF_FFFF;
        macro_mask = 32'h0000_FFFF;
      end
      default: begin
        macro_data = 32'hFFFF_0000;
        macro_mask = 32'hFFFF_0000;
      end
    endcase
  end

  // compare
  logic [31:0] expected;
  logic        mismatch;

  always_comb begin
    case (bist_expect)
      ZEROS: expected = 32'h0000_0000;
      ONES: expected = 32'hFFFF_FFFF;
      LOW_HALF: expected = 32'h0000_FFFF;
      default: expected = 32'hFFFF_0000;
    endcase
  end

  assign mismatch = bist_compare && read_data != expected;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
