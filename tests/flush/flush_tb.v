`timescale 1ns / 1ps

module flush_tb;

  reg clk = 1'b0;
  reg reg_clk = 1'b0;
  reg tck = 1'b0;
  reg tms = 1'b1;
  reg tdi = 1'b0;
  reg scan_en = 1'b0;
  reg [15:0] scan_in = 16'd0;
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
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );


  // one TCK cycle: TMS and TDI change while TCK is low
  task tap_step(input reg tms_value, input reg tdi_value);
    begin
      tms = tms_value;
      tdi = tdi_value;
      #25 tck = 1'b1;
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

  localparam integer SPAN = 800;
  integer length [0:15];
  reg sent [0:15][0:SPAN-1];
  reg seen [0:15][0:SPAN-1];
  integer chain;
  integer period;
  integer errors;
  integer longest;
  integer value;
  reg [31:0] random_state;

  initial begin
    longest = 0;
    for (chain = 0; chain < 16; chain = chain + 1) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("FLUSH FAIL: no length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      if (length[chain] > longest) longest = length[chain];
    end
    if (longest + 40 > SPAN) begin
      $display("FLUSH FAIL: chains longer than the bench's span");
      $finish;
    end

    // scan mode through the TAP with both resets held
    #100;
    trst_n = 1'b1;
    #100;
    tap_step(1'b0, 1'b0);
    load_instruction(4'b0010);

    // release both resets and shift, one bit a chain every four core cycles
    @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (4) @(negedge clk);
    scan_en = 1'b1;

    // The edge that samples scan_en still captures, so the first period starts one cycle later and each
    // period then holds one shift edge of every group.
    @(negedge clk);
    random_state = 32'h2545F491;
    for (period = 0; period < longest + 40; period = period + 1) begin
      for (chain = 0; chain < 16; chain = chain + 1) begin
        seen[chain][period] = scan_out[chain];
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        sent[chain][period] = random_state[7];
        scan_in[chain] = random_state[7];
      end
      repeat (4) @(negedge clk);
    end

    // every chain gives back what it took, exactly its length later
    errors = 0;
    for (chain = 0; chain < 16; chain = chain + 1) begin
      for (period = 0; period + length[chain] < longest + 40; period = period + 1) begin
        if (seen[chain][period + length[chain]] !== sent[chain][period]) begin
          errors = errors + 1;
          if (errors <= 5) begin
            $display("chain %0d: bit %0d came out as %b, sent %b", chain, period,
                     seen[chain][period + length[chain]], sent[chain][period]);
          end
        end
      end
    end
    if (errors == 0) begin
      $display("FLUSH PASS: 16 chains, each bit out exactly its chain length later");
    end else begin
      $display("FLUSH FAIL: %0d bits wrong", errors);
    end
    $finish;
  end

endmodule
