`timescale 1ns / 1ps

module fourstate_tb;

  reg clk = 1'b0;
  reg reg_clk = 1'b0;
  reg tck = 1'b0;
  reg rst_n = 1'b0;
  reg reg_rst_n = 1'b0;
  reg trst_n = 1'b0;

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
  always #25 tck = ~tck;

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
    .tms           (1'b1),
    .tdi           (1'b0),
    .tdo           (tdo),
    .trst_n        (trst_n),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // control outputs; the frame markers and responses count only while their valid is high
  wire [10:0] control = {in_ready, out_valid, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready,
                         s_axi_rvalid, tdo, ^scan_out, out_valid ? ^{out_sof, out_eol, out_eof} : 1'b0,
                         (s_axi_bvalid ? ^s_axi_bresp : 1'b0) ^ (s_axi_rvalid ? ^s_axi_rresp : 1'b0)};
  integer errors = 0;
  integer samples = 0;

  initial begin
    // resets held with every clock running, then released in turn
    #100;
    trst_n = 1'b1;
    #200;
    @(negedge reg_clk) reg_rst_n = 1'b1;
    #300;
    @(negedge clk) rst_n = 1'b1;

    // after every release, sample the control outputs for 200 core cycles
    repeat (200) begin
      @(negedge clk);
      samples = samples + 1;
      if (^control === 1'bx) begin
        errors = errors + 1;
        if (errors <= 5) begin
          $display("unknown control output at %0t ns: in_ready %b out_valid %b awready %b wready %b bvalid %b arready %b rvalid %b tdo %b scan_out %b markers %b%b%b",
                   $time, in_ready, out_valid, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready,
                   s_axi_rvalid, tdo, scan_out, out_sof, out_eol, out_eof);
        end
      end
    end
    if (errors == 0 && samples == 200) begin
      $display("FOURSTATE PASS: control outputs known in %0d of %0d samples after reset", samples, samples);
    end else begin
      $display("FOURSTATE FAIL: %0d of %0d samples with an unknown control output", errors, samples);
    end
    $finish;
  end

endmodule
