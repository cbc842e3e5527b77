module krems_fpf_wrapper (
  clk, in_eof, in_eol, in_ready, in_sof, in_valid, out_eof, out_eol, out_ready, out_sof,
  out_valid, reg_clk, reg_rst_n, rst_n, s_axi_arready, s_axi_arvalid, s_axi_awready,
  s_axi_awvalid, s_axi_bready, s_axi_bvalid, s_axi_rready, s_axi_rvalid, s_axi_wready,
  s_axi_wvalid, scan_en, tck, tdi, tdo, tms, trst_n, in_amplitude, in_depth, in_phase1, in_phase2,
  out_amplitude, out_class, out_depth, s_axi_araddr, s_axi_arprot, s_axi_awaddr, s_axi_awprot,
  s_axi_bresp, s_axi_rdata, s_axi_rresp, s_axi_wdata, s_axi_wstrb, scan_in, scan_out);
  input clk;
  input in_eof;
  input in_eol;
  output in_ready;
  input in_sof;
  input in_valid;
  output out_eof;
  output out_eol;
  input out_ready;
  output out_sof;
  output out_valid;
  input reg_clk;
  input reg_rst_n;
  input rst_n;
  output s_axi_arready;
  input s_axi_arvalid;
  output s_axi_awready;
  input s_axi_awvalid;
  input s_axi_bready;
  output s_axi_bvalid;
  input s_axi_rready;
  output s_axi_rvalid;
  output s_axi_wready;
  input s_axi_wvalid;
  input scan_en;
  input tck;
  input tdi;
  output tdo;
  input tms;
  input trst_n;
  input [11:0] in_amplitude;
  input [13:0] in_depth;
  input [11:0] in_phase1;
  input [11:0] in_phase2;
  output [11:0] out_amplitude;
  output [1:0] out_class;
  output [13:0] out_depth;
  input [11:0] s_axi_araddr;
  input [2:0] s_axi_arprot;
  input [11:0] s_axi_awaddr;
  input [2:0] s_axi_awprot;
  output [1:0] s_axi_bresp;
  output [31:0] s_axi_rdata;
  output [1:0] s_axi_rresp;
  input [31:0] s_axi_wdata;
  input [3:0] s_axi_wstrb;
  input [15:0] scan_in;
  output [15:0] scan_out;

  krems_fpf u_block (
    .clk(clk),
    .in_eof(in_eof),
    .in_eol(in_eol),
    .in_ready(in_ready),
    .in_sof(in_sof),
    .in_valid(in_valid),
    .out_eof(out_eof),
    .out_eol(out_eol),
    .out_ready(out_ready),
    .out_sof(out_sof),
    .out_valid(out_valid),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .rst_n(rst_n),
    .s_axi_arready(s_axi_arready),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wvalid(s_axi_wvalid),
    .scan_en(scan_en),
    .tck(tck),
    .tdi(tdi),
    .tdo(tdo),
    .tms(tms),
    .trst_n(trst_n),
    .in_amplitude(in_amplitude),
    .in_depth(in_depth),
    .in_phase1(in_phase1),
    .in_phase2(in_phase2),
    .out_amplitude(out_amplitude),
    .out_class(out_class),
    .out_depth(out_depth),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arprot(s_axi_arprot),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awprot(s_axi_awprot),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
endmodule
