`timescale 1ns/1ps

module top_smoke_tb #(
  parameter int LANES = 4
);

  localparam realtime HALF = 4.255ns;
  localparam int MAX_PIXELS = 8192;
  localparam int MAX_WRITES = 1024;

  // clocks
  // Both clocks change in the same process, so reg_clk rises exactly with
  // every second clk edge and no flop sees the other domain a delta early.
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  initial begin
    forever begin
      #(HALF);
      clk = 1'b1;
      reg_clk = !reg_clk;
      #(HALF);
      clk = 1'b0;
    end
  end

  // the resets fall shortly after time 0, so every asynchronous reset sees an edge
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic trst_n = 1'b1;

  initial begin
    #1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    trst_n = 1'b0;
  end
  logic tck = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;

  // pixel ports
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic        in_sof = 1'b0;
  logic        in_eol = 1'b0;
  logic        in_eof = 1'b0;
  logic [13:0] in_depth = '0;
  logic [11:0] in_amplitude = '0;
  logic [11:0] in_phase1 = '0;
  logic [11:0] in_phase2 = '0;
  logic        out_valid;
  logic        out_ready = 1'b1;
  logic        out_sof;
  logic        out_eol;
  logic        out_eof;
  logic [13:0] out_depth;
  logic [11:0] out_amplitude;
  logic [1:0]  out_class;

  // register port
  logic        awvalid = 1'b0;
  logic        awready;
  logic [11:0] awaddr = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = 4'hF;
  logic        bvalid;
  logic        bready = 1'b0;
  logic [1:0]  bresp;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [11:0] araddr = '0;
  logic        rvalid;
  logic        rready = 1'b0;
  logic [31:0] rdata;
  logic [1:0]  rresp;

  logic        tdo;
  logic [15:0] scan_out;

  krems_fpf #(
    .LANES (LANES)
  ) u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_sof         (in_sof),
    .in_eol         (in_eol),
    .in_eof         (in_eof),
    .in_depth       (in_depth),
    .in_amplitude   (in_amplitude),
    .in_phase1      (in_phase1),
    .in_phase2      (in_phase2),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_sof        (out_sof),
    .out_eol        (out_eol),
    .out_eof        (out_eof),
    .out_depth      (out_depth),
    .out_amplitude  (out_amplitude),
    .out_class      (out_class),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .s_axi_awvalid  (awvalid),
    .s_axi_awready  (awready),
    .s_axi_awaddr   (awaddr),
    .s_axi_awprot   (3'd0),
    .s_axi_wvalid   (wvalid),
    .s_axi_wready   (wready),
    .s_axi_wdata    (wdata),
    .s_axi_wstrb    (wstrb),
    .s_axi_bvalid   (bvalid),
    .s_axi_bready   (bready),
    .s_axi_bresp    (bresp),
    .s_axi_arvalid  (arvalid),
    .s_axi_arready  (arready),
    .s_axi_araddr   (araddr),
    .s_axi_arprot   (3'd0),
    .s_axi_rvalid   (rvalid),
    .s_axi_rready   (rready),
    .s_axi_rdata    (rdata),
    .s_axi_rresp    (rresp),
    .tck            (tck),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .trst_n         (trst_n),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // case files
  string       case_dir;
  logic [31:0] meta [8];
  logic [63:0] pixels [MAX_PIXELS];
  logic [31:0] expected [MAX_PIXELS];
  logic [63:0] writes [MAX_WRITES];
  int          pixel_count;
  int          output_count;
  int          write_count;

  // register access
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    @(posedge reg_clk);
    #1;
    awvalid = 1'b1;
    awaddr = address;
    wvalid = 1'b1;
    wdata = data;
    wstrb = 4'hF;
    do begin
      @(posedge reg_clk);
    end while (!(awready && wready));
    #1;
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b1;
    do begin
      @(posedge reg_clk);
    end while (!bvalid);
    response = bresp;
    #1;
    bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge reg_clk);
    #1;
    arvalid = 1'b1;
    araddr = address;
    do begin
      @(posedge reg_clk);
    end while (!arready);
    #1;
    arvalid = 1'b0;
    rready = 1'b1;
    do begin
      @(posedge reg_clk);
    end while (!rvalid);
    data = rdata;
    #1;
    rready = 1'b0;
  endtask

  int next_write = 0;
  int write_errors = 0;

  // test access port, 50 ns clock, tms and tdi change on the falling edge
  task automatic tap_step(input logic mode, input logic data, output logic sampled);
    tms = mode;
    tdi = data;
    #25;
    sampled = tdo;
    tck = 1'b1;
    #25;
    tck = 1'b0;
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic ignored;
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      tap_step(bit_index == 3, code[bit_index], ignored);
    end
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
  endtask

  task automatic tap_data(input int length, output logic [31:0] value);
    logic sampled;
    value = '0;
    tap_step(1'b1, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      tap_step(bit_index == length - 1, 1'b0, sampled);
      value[bit_index] = sampled;
    end
    tap_step(1'b1, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);
  endtask

  // +mbist runs the memory test through the TAP before the stream, which then
  // follows a core reset with IDCODE loaded
  task automatic memory_test();
    logic [31:0] value;
    logic        ignored;
    tap_step(1'b0, 1'b0, ignored);
    tap_data(32, value);
    $display("idcode %08h", value);
    tap_instruction(4'b0011);
    #1;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (20) @(posedge clk);
    if (in_ready) begin
      $display("ERROR in_ready high during the memory test");
      write_errors++;
    end
    repeat (7200) @(posedge clk);
    tap_data(14, value);
    $display("memory test status %04h", value[13:0]);
    if (value[13:0] != 14'h0001) begin
      $display("ERROR memory test status %04h", value[13:0]);
      write_errors++;
    end
    #1;
    rst_n = 1'b0;
    tap_instruction(4'b0001);
    repeat (4) @(posedge clk);
  endtask

  // stimulus
  int accepted = 0;
  int received = 0;
  longint cycle = 0;
  longint first_accept = -1;
  longint last_accept = -1;
  longint first_output = -1;
  longint last_output = -1;
  longint pause_cycles = 0;
  longint longest_gap = 0;
  int     longest_gap_index = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic settings_before(input int index);
    logic [31:0] value;
    logic [1:0]  response;
    if (next_write < write_count && int'(writes[next_write][63:48]) == index) begin
      do begin
        axi_read(12'h000, value);
      end while (value[0]);
      while (next_write < write_count && int'(writes[next_write][63:48]) == index) begin
        axi_write(writes[next_write][43:32], writes[next_write][31:0], response);
        if (response != 2'b00) begin
          $display("ERROR write %0d to %03h answered %0d", next_write, writes[next_write][43:32], response);
          write_errors++;
        end
        next_write++;
      end
    end
  endtask

  initial begin
    logic [63:0] word;

    if (!$value$plusargs("case=%s", case_dir)) begin
      case_dir = "tests/cases/workload";
    end
    $readmemh({case_dir, "/meta.hex"}, meta);
    pixel_count = int'(meta[0]);
    output_count = int'(meta[1]);
    write_count = int'(meta[2]);
    $readmemh({case_dir, "/in.hex"}, pixels, 0, pixel_count - 1);
    $readmemh({case_dir, "/out.hex"}, expected, 0, output_count - 1);
    $readmemh({case_dir, "/cfg.hex"}, writes, 0, write_count - 1);
    $display("case %s: %0d pixels, %0d outputs, %0d writes", case_dir, pixel_count, output_count, write_count);

    repeat (4) @(posedge clk);
    trst_n = 1'b1;
    repeat (4) @(posedge clk);
    if ($test$plusargs("mbist")) begin
      memory_test();
    end
    #1;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (8) @(posedge clk);

    // in_valid stays high from pixel to pixel unless a settings group comes first
    @(posedge clk);
    for (int index = 0; index < pixel_count; index++) begin
      if (next_write < write_count && int'(writes[next_write][63:48]) == index) begin
        longint pause_start;
        #1;
        in_valid = 1'b0;
        pause_start = cycle;
        settings_before(index);
        @(posedge clk);
        if (index > 0) begin
          pause_cycles += cycle - pause_start;
        end
      end
      word = pixels[index];
      #1;
      in_valid = 1'b1;
      in_sof = word[52];
      in_eol = word[51];
      in_eof = word[50];
      in_depth = word[49:36];
      in_amplitude = word[35:24];
      in_phase1 = word[23:12];
      in_phase2 = word[11:0];
      do begin
        @(posedge clk);
      end while (!in_ready && !restart);
      if (restart) begin
        // the core reset lost this pixel and everything before it, so the
        // stream starts over and the outputs are checked from the first one
        #1;
        in_valid = 1'b0;
        wait (rst_n);
        restart = 1'b0;
        next_write = 0;
        index = -1;
        @(posedge clk);
        continue;
      end
      if (first_accept < 0) begin
        first_accept = cycle;
      end
      if (last_accept >= 0 && cycle - last_accept > longest_gap) begin
        longest_gap = cycle - last_accept;
        longest_gap_index = index;
      end
      last_accept = cycle;
      accepted++;
    end
    #1;
    in_valid = 1'b0;
  end

  // +reset_at=N pulses the core reset after pixel N was accepted
  int reset_at = -1;
  bit restart = 1'b0;

  initial begin
    if ($value$plusargs("reset_at=%d", reset_at)) begin
      wait (accepted >= reset_at);
      repeat (3) @(posedge clk);
      #2;
      rst_n = 1'b0;
      restart = 1'b1;
      received = 0;
      repeat (10) @(posedge clk);
      #1;
      rst_n = 1'b1;
      $display("core reset after pixel %0d", reset_at);
    end
  end

  // +commit_at=N writes COMMIT while pixel N is streamed, without pausing the
  // stream, so the next frame reloads unchanged settings
  int commit_at = -1;

  initial begin
    logic [1:0] response;
    if ($value$plusargs("commit_at=%d", commit_at)) begin
      wait (accepted >= commit_at);
      axi_write(12'h000, 32'd1, response);
      $display("commit written after pixel %0d, response %0d", accepted, response);
    end
  end

  // optional output back-pressure
  // +ready=N keeps out_ready high in N of 16 cycles at random
  int unsigned ready_seed = 1;
  int unsigned ready_rate = 16;

  initial begin
    void'($value$plusargs("ready=%d", ready_rate));
    void'($value$plusargs("seed=%d", ready_seed));
  end

  always @(posedge clk) begin
    if (ready_rate < 16) begin
      ready_seed = ready_seed * 1103515245 + 12345;
      out_ready <= ready_seed[23:20] < 4'(ready_rate);
    end
  end

  // results
  int mismatches = 0;
  int class_count [4] = '{0, 0, 0, 0};
  logic [31:0] observed;

  always @(posedge clk) begin
    if (rst_n && out_valid && out_ready) begin
      observed = {1'b0, out_sof, out_eol, out_eof, out_depth, out_amplitude, out_class};
      if (first_output < 0) begin
        first_output = cycle;
      end
      last_output = cycle;
      if (received >= output_count) begin
        $display("ERROR extra output %08h", observed);
        mismatches++;
      end else begin
        class_count[out_class]++;
        if (observed != expected[received]) begin
          if (mismatches < 20) begin
            $display("ERROR output %0d: got %08h expected %08h", received, observed, expected[received]);
          end
          mismatches++;
        end
      end
      received++;
    end
  end

  // report
  initial begin
    longint limit;
    limit = 64'd400000;
    wait (received >= output_count || cycle > limit);
    repeat (200) @(posedge clk);
    $display("received %0d of %0d, mismatches %0d, write errors %0d", received, output_count, mismatches,
             write_errors);
    $display("classes 0:%0d 1:%0d 2:%0d 3:%0d", class_count[0], class_count[1], class_count[2], class_count[3]);
    if (accepted > 1) begin
      $display("input: %0d pixels in %0d cycles, %0.3f cycles a pixel", accepted, last_accept - first_accept,
               real'(last_accept - first_accept) / real'(accepted - 1));
      $display("input without settings pauses: %0.3f cycles a pixel (%0d cycles paused)",
               real'(last_accept - first_accept - pause_cycles) / real'(accepted - 1), pause_cycles);
      $display("longest gap between accepted pixels: %0d cycles, before pixel %0d", longest_gap,
               longest_gap_index);
    end
    if (received > 1) begin
      $display("output: %0d pixels in %0d cycles, %0.3f cycles a pixel, first output %0d cycles after first input",
               received, last_output - first_output, real'(last_output - first_output) / real'(received - 1),
               first_output - first_accept);
    end
    if (received == output_count && mismatches == 0 && write_errors == 0) begin
      $display("PASS %s", case_dir);
    end else begin
      $display("FAIL %s", case_dir);
    end
    $finish;
  end

endmodule
