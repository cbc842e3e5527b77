module krems_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mbist_select,
  output logic        bist_enable,
  output logic        bist_write,
  output logic        bist_read,
  output logic [8:0]  bist_address,
  output logic [1:0]  bist_pattern,
  output logic        bist_compare,
  output logic [1:0]  bist_expect,
  input  logic [11:0] fail,
  output logic [13:0] mbist_status,
  output logic        busy
);

  // pattern codes, decoded in krems_sram_bist_check
  localparam logic [1:0] ZEROS = 2'd0;
  localparam logic [1:0] ONES = 2'd1;
  localparam logic [1:0] LOW_HALF = 2'd2;
  localparam logic [1:0] HIGH_HALF = 2'd3;

  // select synchronizer
  // it has no reset, so the select is already valid when the core reset
  // releases and no pixel is taken before busy rises.
  logic selected;

  krems_sync u_select_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (mbist_select),
    .q     (selected)
  );

  // sequencer
  logic       started;
  logic       issuing;
  logic [2:0] element;
  logic [8:0] count;
  logic       second;
  logic       two_operations;
  logic       descending;

  assign two_operations = element != 3'd0 && element != 3'd5;
  assign descending = element == 3'd3 || element == 3'd4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      issuing <= 1'b0;
      element <= 3'd0;
      count <= 9'd0;
      second <= 1'b0;
    end else if (!started) begin
      started <= selected;
      issuing <= selected;
    end else if (issuing) begin
      if (two_operations && !second) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        count <= count + 9'd1;
        if (count == 9'd511) begin
          element <= element + 3'd1;
          issuing <= element != 3'd7;
        end
      end
    end
  end

  // operation decode
  // the two mask elements (6 and 7) write before they read, unlike March C-.
  logic       operation_write;
  logic [1:0] operation_pattern;
  logic       operation_last;

  always_comb begin
    case (element)
      3'd0: operation_write = 1'b1;
      3'd5: operation_write = 1'b0;
      3'd6,
      3'd7: operation_write = !second;
      default: operation_write = second;
    endcase

    case (element)
      3'd1,
      3'd3: operation_pattern = second ? ONES : ZEROS;
      3'd2,
      3'd4: operation_pattern = second ? ZEROS : ONES;
      3'd6: operation_pattern = LOW_HALF;
      3'd7: operation_pattern = second ? ONES : HIGH_HALF;
      default: operation_pattern = ZEROS;
    endcase
  end

  assign operation_last = element == 3'd7 && count == 9'd511 && second;

  // broadcast and compare pipeline
  logic       issue_last;
  logic       read_issued;
  logic [1:0] read_expect;
  logic       read_last;
  logic       compare_last;
  logic       done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      bist_address <= 9'd0;
      bist_pattern <= ZEROS;
      issue_last <= 1'b0;
      read_issued <= 1'b0;
      read_expect <= ZEROS;
      read_last <= 1'b0;
      bist_compare <= 1'b0;
      bist_expect <= ZEROS;
      compare_last <= 1'b0;
    end else begin
      bist_write <= issuing && operation_write;
      bist_read <= issuing && !operation_write;
      bist_address <= descending ? ~count : count;
      bist_pattern <= operation_pattern;
      issue_last <= issuing && operation_last;
      read_issued <= bist_read;
      read_expect <= bist_pattern;
      read_last <= issue_last;
      bist_compare <= read_issued;
      bist_expect <= read_expect;
      compare_last <= read_last;
    end
  end

  // status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_enable <= 1'b0;
      done <= 1'b0;
    end else begin
      if (issuing) begin
        bist_enable <= 1'b1;
      end else if (compare_last) begin
        bist_enable <= 1'b0;
      end
      if (compare_last) begin
        done <= 1'b1;
      end
    end
  end

  assign mbist_status = {fail, |fail, done};
  assign busy = selected || bist_enable;

endmodule
