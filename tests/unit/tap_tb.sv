`timescale 1ns/1ps

module tap_tb;

  localparam logic [31:0] IDCODE_VALUE = 32'h10F5_C001;

  logic        tck = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        trst_n = 1'b1;
  logic        tdo;
  logic        test_mode;
  logic        mbist_select;
  logic [13:0] mbist_status = 14'd0;

  krems_tap u_tap (
    .tck          (tck),
    .tms          (tms),
    .tdi          (tdi),
    .trst_n       (trst_n),
    .tdo          (tdo),
    .test_mode    (test_mode),
    .mbist_select (mbist_select),
    .mbist_status (mbist_status)
  );

  int errors = 0;
  int checks = 0;

  task automatic check(input string what, input logic condition);
    checks++;
    if (!condition) begin
      $display("FAIL %s at %0t", what, $time);
      errors++;
    end
  endtask

  // tdo moves only on the falling edge of tck or with trst_n
  always @(tdo) begin
    check("tdo changes on the falling edge", !tck || !trst_n);
  end

  // tester drives on the falling edge and samples on the rising edge
  task automatic step(input logic mode, input logic data, output logic sampled);
    tms = mode;
    tdi = data;
    #25ns;
    sampled = tdo;
    tck = 1'b1;
    #25ns;
    tck = 1'b0;
  endtask

  task automatic move(input logic mode);
    logic ignored;
    step(mode, 1'b0, ignored);
  endtask

  // from Run-Test/Idle back to Run-Test/Idle
  task automatic scan(input logic instruction_path, input int length, input logic [63:0] data_in,
                      output logic [63:0] data_out);
    logic bit_out;

    move(1'b1);
    if (instruction_path) begin
      move(1'b1);
    end
    move(1'b0);
    move(1'b0);
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    move(1'b1);
    move(1'b0);
  endtask

  task automatic load_instruction(input logic [3:0] code, output logic [3:0] captured);
    logic [63:0] out;
    scan(1'b1, 4, 64'(code), out);
    captured = out[3:0];
  endtask

  task automatic reset_tap();
    tms = 1'b1;
    trst_n = 1'b0;
    #60ns;
    trst_n = 1'b1;
    #20ns;
    move(1'b0);
  endtask

  logic [63:0] out;
  logic [3:0]  captured;

  initial begin
    #10ns;
    trst_n = 1'b0;
    #90ns;
    check("selects low in reset", !test_mode && !mbist_select && !tdo);
    reset_tap();

    // IDCODE after reset, twice around
    scan(1'b0, 64, {32'h89AB_CDEF, 32'h0}, out);
    check($sformatf("idcode after reset %08h", out[31:0]), out[31:0] == IDCODE_VALUE);
    check("idcode register is 32 bits", out[63:32] == 32'h0);
    check("selects low with idcode", !test_mode && !mbist_select);

    // capture-IR and bypass
    load_instruction(4'b1111, captured);
    check($sformatf("capture-ir %b", captured), captured == 4'b0001);
    scan(1'b0, 16, 64'hA5C3, out);
    check($sformatf("bypass %04h", out[15:0]), out[15:0] == 16'h4B86);
    load_instruction(4'b0100, captured);
    scan(1'b0, 8, 64'hFF, out);
    check($sformatf("unused code is bypass %02h", out[7:0]), out[7:0] == 8'hFE);
    load_instruction(4'b0000, captured);
    scan(1'b0, 8, 64'hFF, out);
    check("code 0000 is bypass", out[7:0] == 8'hFE);

    // scan mode
    load_instruction(4'b0010, captured);
    check("scan mode on", test_mode && !mbist_select);
    scan(1'b0, 8, 64'h81, out);
    check("scan mode data register is bypass", out[7:0] == 8'h02);
    repeat (3) move(1'b0);
    check("scan mode held in run-test/idle", test_mode);

    // memory bist status
    load_instruction(4'b0011, captured);
    check("bist select on", mbist_select && !test_mode);
    mbist_status = {12'b1000_0000_0001, 1'b1, 1'b0};
    repeat (3) move(1'b0);
    scan(1'b0, 20, 64'h0, out);
    check($sformatf("fail bits hidden until done %05h", out[19:0]), out[19:0] == 20'h0);
    mbist_status[0] = 1'b1;
    repeat (3) move(1'b0);
    scan(1'b0, 20, 64'h2A, out);
    check($sformatf("bist status %05h", out[19:0]), out[13:0] == {12'b1000_0000_0001, 1'b1, 1'b1}
          && out[19:14] == 6'b10_1010);

    // test-Logic-Reset through tms
    repeat (5) move(1'b1);
    check("tms reset drops selects", !test_mode && !mbist_select);
    move(1'b0);
    scan(1'b0, 32, 64'h0, out);
    check("idcode after tms reset", out[31:0] == IDCODE_VALUE);

    // asynchronous trst_n
    load_instruction(4'b0010, captured);
    check("scan mode on again", test_mode);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    tms = 1'b0;
    tdi = 1'b1;
    #10ns;
    trst_n = 1'b0;
    #1ns;
    check("trst_n acts at once", !test_mode && !mbist_select && !tdo);
    #20ns;
    tms = 1'b1;
    #10ns;
    trst_n = 1'b1;
    #20ns;
    move(1'b0);
    scan(1'b0, 32, 64'h0, out);
    check("idcode after trst_n", out[31:0] == IDCODE_VALUE);

    if (errors == 0) begin
      $display("PASS tap_tb, %0d checks", checks);
    end else begin
      $display("FAIL tap_tb, %0d of %0d checks failed", errors, checks);
    end
    $finish;
  end

endmodule
