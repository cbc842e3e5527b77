`timescale 1ns / 1ps

module bist_tb;

  reg clk = 1'b0;
  reg reg_clk = 1'b0;
  reg tck = 1'b0;
  reg tms = 1'b1;
  reg tdi = 1'b0;
  reg rst_n = 1'b1;
  reg reg_rst_n = 1'b1;
  reg trst_n = 1'b1;

  // every reset falls once, so that the flop models see its edge
  initial begin
    #1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    trst_n = 1'b0;
  end

  wire in_ready;
  wire out_valid;
  wire out_sof;
  wire out_eol;
  wire out_eof;
  wire [13:0] out_depth;
  wire [11:0] out_amplitude;
  wire [1:0] out_class;
  wire s_axi_awready;
  wire s_axi_wready;
  wire s_axi_bvalid;
  wire [1:0] s_axi_bresp;
  wire s_axi_arready;
  wire s_axi_rvalid;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire tdo;
  wire [15:0] scan_out;

  always #4.255 clk = ~clk;

  // reg_clk rises with every second clk edge, as the chip divides it
  always @(posedge clk) reg_clk <= ~reg_clk;

  krems_fpf dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (1'b0),
    .in_ready      (in_ready),
    .in_sof        (1'b0),
    .in_eol        (1'b0),
    .in_eof        (1'b0),
    .in_depth      (14'd0),
    .in_amplitude  (12'd0),
    .in_phase1     (12'd0),
    .in_phase2     (12'd0),
    .out_valid     (out_valid),
    .out_ready     (1'b1),
    .out_sof       (out_sof),
    .out_eol       (out_eol),
    .out_eof       (out_eof),
    .out_depth     (out_depth),
    .out_amplitude (out_amplitude),
    .out_class     (out_class),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (12'd0),
    .s_axi_awprot  (3'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (12'd0),
    .s_axi_arprot  (3'd0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .tck           (tck),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .trst_n        (trst_n),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // one TCK cycle: TMS and TDI change while TCK is low, TDO is read just before TCK rises
  reg tdo_seen;

  task tap_step(input reg tms_value, input reg tdi_value);
    begin
      tms = tms_value;
      tdi = tdi_value;
      #25 tdo_seen = tdo;
      tck = 1'b1;
      #25 tck = 1'b0;
    end
  endtask

  // Run-Test/Idle to Shift-IR, four bits least significant first, back to Run-Test/Idle
  task load_instruction(input reg [3:0] code);
    integer i;
    begin
      tap_step(1'b1, 1'b0);
      tap_step(1'b1, 1'b0);
      tap_step(1'b0, 1'b0);
      tap_step(1'b0, 1'b0);
      for (i = 0; i < 4; i = i + 1) begin
        tap_step(i == 3, code[i]);
      end
      tap_step(1'b1, 1'b0);
      tap_step(1'b0, 1'b0);
    end
  endtask

  // Run-Test/Idle through Capture-DR and 18 shifts back to Run-Test/Idle; the four bits after the
  // status are the first four sent, if the register is 14 bits long
  integer errors = 0;

  task read_status(output reg [13:0] status);
    integer i;
    reg [17:0] bits;
    reg [17:0] sent;
    begin
      sent = 18'h2D5A3;
      repeat (4) tap_step(1'b0, 1'b0);
      tap_step(1'b1, 1'b0);
      tap_step(1'b0, 1'b0);
      tap_step(1'b0, 1'b0);
      for (i = 0; i < 18; i = i + 1) begin
        tap_step(i == 17, sent[i]);
        bits[i] = tdo_seen;
      end
      tap_step(1'b1, 1'b0);
      tap_step(1'b0, 1'b0);
      status = bits[13:0];
      if (bits[17:14] !== sent[3:0]) begin
        $display("BIST ERROR: the status register gave %b after its 14 bits, expected %b", bits[17:14], sent[3:0]);
        errors = errors + 1;
      end
    end
  endtask

  // core cycles since rst_n rose
  integer cycles = 0;
  reg released = 1'b0;

  always @(posedge clk) begin
    if (released) cycles = cycles + 1;
    if ((released || !rst_n) && in_ready !== 1'b0) begin
      if (errors < 5) $display("BIST ERROR: in_ready is %b at cycle %0d while the TAP holds MBIST", in_ready, cycles);
      errors = errors + 1;
    end
  end

  localparam integer BIST_CYCLES = 7200;
  reg [13:0] status;
  integer memory;

  initial begin
    #100;
    trst_n = 1'b1;
    #100;
    tap_step(1'b0, 1'b0);
    load_instruction(4'b0011);
    read_status(status);
    $display("bist: MBIST loaded, status 0x%04h with rst_n held", status);
    if (status !== 14'h0000) begin
      $display("BIST ERROR: status 0x%04h with rst_n held, expected 0x0000", status);
      errors = errors + 1;
    end

    // the engine starts by itself once rst_n rises
    @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    released = 1'b1;

    // March C- and the two mask elements take 7,168 accesses, so DONE is still low at cycle 6,900
    while (cycles < 1000) @(negedge clk);
    read_status(status);
    $display("bist: status 0x%04h read from cycle 1000", status);
    if (status !== 14'h0000) begin
      $display("BIST ERROR: status 0x%04h at cycle 1000, expected 0x0000", status);
      errors = errors + 1;
    end
    while (cycles < 6900) @(negedge clk);
    read_status(status);
    $display("bist: status 0x%04h read from cycle 6900", status);
    if (status !== 14'h0000) begin
      $display("BIST ERROR: status 0x%04h at cycle 6900, expected 0x0000", status);
      errors = errors + 1;
    end

    while (cycles < BIST_CYCLES + 3) @(negedge clk);
    read_status(status);
    $display("bist: status 0x%04h read from cycle %0d after the release of rst_n", status, cycles);
    if (status[0] !== 1'b1 || ^status === 1'bx) begin
      $display("BIST ERROR: status 0x%04h, DONE not set after %0d cycles", status, BIST_CYCLES);
      errors = errors + 1;
    end else if (status[1] === 1'b1) begin
      for (memory = 0; memory < 12; memory = memory + 1) begin
        if (status[2 + memory]) begin
          $display("bist: memory %0d failed (plane %0d, line %0d)", memory, memory / 4, memory % 4);
        end
      end
    end

    if (errors > 0) begin
      $display("BIST ERROR: %0d errors", errors);
    end else if (status === 14'h0001) begin
      $display("BIST PASS: DONE 1, FAIL 0 for all twelve memories");
    end else if (status[1] === 1'b1 && status[13:2] !== 12'h000) begin
      $display("BIST FAIL: DONE 1, FAIL 1, failing memories 0x%03h", status[13:2]);
    end else begin
      $display("BIST ERROR: status 0x%04h is neither a pass nor a fail", status);
    end
    $finish;
  end

endmodule
