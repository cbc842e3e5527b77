`timescale 1ns/1ps

module mbist_tb #(
  parameter logic [11:0] FAULTY = 12'h000
);

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic mbist_select = 1'b0;

  always #4.255 clk = !clk;

  logic        bist_enable;
  logic        bist_write;
  logic        bist_read;
  logic [8:0]  bist_address;
  logic [1:0]  bist_pattern;
  logic        bist_compare;
  logic [1:0]  bist_expect;
  logic [11:0] fail;
  logic [13:0] mbist_status;
  logic        busy;

  krems_mbist u_mbist (
    .clk          (clk),
    .rst_n        (rst_n),
    .mbist_select (mbist_select),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_address (bist_address),
    .bist_pattern (bist_pattern),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .fail         (fail),
    .mbist_status (mbist_status),
    .busy         (busy)
  );

  for (genvar m = 0; m < 12; m++) begin : gen_memory
    krems_sram_standin #(
      .MASK_STUCK (FAULTY[m])
    ) u_memory (
      .clk          (clk),
      .rst_n        (rst_n),
      .bist_enable  (bist_enable),
      .bist_write   (bist_write),
      .bist_read    (bist_read),
      .bist_address (bist_address),
      .bist_pattern (bist_pattern),
      .bist_compare (bist_compare),
      .bist_expect  (bist_expect),
      .fail         (fail[m])
    );
  end

  int cycles;
  int errors;
  int writes;
  int reads;
  logic [13:0] result;

  always @(posedge clk) begin
    if (bist_write) begin
      writes++;
    end
    if (bist_read) begin
      reads++;
    end
  end

  task automatic check(input string what, input logic condition);
    if (!condition) begin
      $display("FAIL %s", what);
      errors++;
    end
  endtask

  initial begin
    errors = 0;
    writes = 0;
    reads = 0;

    // select while the core reset is held
    #1ns;
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    mbist_select = 1'b1;
    repeat (5) @(posedge clk);
    check("idle during reset", !bist_enable && mbist_status == 14'd0);
    @(negedge clk);
    rst_n = 1'b1;

    // run to done
    cycles = 0;
    while (!mbist_status[0] && cycles < 20000) begin
      @(negedge clk);
      cycles++;
      check("busy while selected", busy);
    end
    result = mbist_status;
    $display("done after %0d cycles, %0d writes, %0d reads, status %04h", cycles, writes, reads, result);
    check("done within 7200 cycles", mbist_status[0] && cycles <= 7200);
    check("operation count", writes + reads == 7168);
    check("fail bits", mbist_status[13:2] == FAULTY);
    check("any fail", mbist_status[1] == (FAULTY != 12'h000));

    // runs once, done holds
    repeat (100) @(posedge clk);
    check("stays done", mbist_status[0] && !bist_enable && !bist_write && !bist_read);
    check("busy while still selected", busy);

    // core reset clears the status
    rst_n = 1'b0;
    mbist_select = 1'b0;
    repeat (4) @(posedge clk);
    check("status cleared", mbist_status == 14'd0);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    check("not busy when deselected", !busy && !bist_enable);

    if (errors == 0) begin
      $display("PASS mbist_tb FAULTY=%03h status=%04h done=%0d fail=%0d memories=%03h", FAULTY, result, result[0], result[1], result[13:2]);
    end else begin
      $display("FAIL mbist_tb FAULTY=%03h errors=%0d", FAULTY, errors);
    end
    $finish;
  end

endmodule
