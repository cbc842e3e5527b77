`timescale 1ns/1ps

module clocking_tb;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;

  always #4.255 clk = !clk;

  // register clock divided from the core clock, as outside the block
  always @(posedge clk) begin
    reg_clk <= !reg_clk;
  end

  logic [3:0] group_clk;
  logic       reg_clk_out;
  logic       core_rst_n;
  logic       reg_rst_n_out;

  krems_clocking u_clocking (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .group_clk     (group_clk),
    .reg_clk_out   (reg_clk_out),
    .core_rst_n    (core_rst_n),
    .reg_rst_n_out (reg_rst_n_out)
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

  // a counter on the core clock, sampled by flops on every gated clock
  logic [15:0] count = 16'd0;
  logic [15:0] reference;
  logic [15:0] sampled [4];
  int          edges [4];
  int          cycle = 0;
  int          last_cycle [4];
  int          release_cycle = 0;
  logic [15:0] reg_sampled;
  int          reg_edges = 0;

  always @(posedge clk) begin
    count <= count + 16'd1;
    reference <= count;
    cycle <= cycle + 1;
  end

  for (genvar g = 0; g < 4; g++) begin : gen_sample
    always @(posedge group_clk[g]) begin
      sampled[g] <= count;
      edges[g] <= edges[g] + 1;
      last_cycle[g] <= cycle;
    end
  end

  always @(posedge reg_clk_out) begin
    reg_sampled <= count;
    reg_edges <= reg_edges + 1;
  end

  task automatic clear_edges();
    for (int g = 0; g < 4; g++) begin
      edges[g] = 0;
    end
    reg_edges = 0;
  endtask

  initial begin
    for (int g = 0; g < 4; g++) begin
      edges[g] = 0;
    end
    #1ns;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (4) @(posedge clk);
    check("resets asserted", !core_rst_n && !reg_rst_n_out);

    // reset release through two flops
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    #1ns;
    check("core reset held after one edge", !core_rst_n);
    @(posedge clk);
    #1ns;
    check("core reset released after two edges", core_rst_n);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(posedge reg_clk);
    #1ns;
    check("register reset held after one edge", !reg_rst_n_out);
    @(posedge reg_clk);
    #1ns;
    check("register reset released after two edges", reg_rst_n_out);

    // functional mode, every group on every edge
    @(negedge clk);
    clear_edges();
    repeat (40) begin
      @(negedge clk);
      for (int g = 0; g < 4; g++) begin
        check($sformatf("group %0d samples like a plain flop", g), sampled[g] == reference);
      end
    end
    check($sformatf("all groups run, %0d %0d %0d %0d", edges[0], edges[1], edges[2], edges[3]), edges[0] == 40 && edges[1] == 40 && edges[2] == 40 && edges[3] == 40);
    check($sformatf("register clock is reg_clk, %0d edges", reg_edges), reg_edges == 20);

    // scan mode entry under reset
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (2) @(negedge clk);
    test_mode = 1'b1;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    #1ns;
    check("core reset bypassed in test mode", core_rst_n && reg_rst_n_out);
    rst_n = 1'b0;
    #1ns;
    check("core reset acts at once in test mode", !core_rst_n);
    rst_n = 1'b1;
    release_cycle = cycle;

    // entering shift
    // The edge that samples scan_en high still clocks every group.
    scan_en = 1'b1;
    clear_edges();
    @(negedge clk);
    check($sformatf("edge that samples scan_en high clocks every group, %0d %0d %0d %0d", edges[0], edges[1],
                    edges[2], edges[3]),
          edges[0] == 1 && edges[1] == 1 && edges[2] == 1 && edges[3] == 1);

    // shift, one group an edge in turn
    clear_edges();
    repeat (40) begin
      @(negedge clk);
      for (int g = 0; g < 4; g++) begin
        if (last_cycle[g] == cycle - 1) begin
          check($sformatf("group %0d shifts alone", g), (last_cycle[(g + 1) % 4] != cycle - 1)
                && (last_cycle[(g + 2) % 4] != cycle - 1) && (last_cycle[(g + 3) % 4] != cycle - 1));
          check($sformatf("group %0d shifts on cycle %0d after release", g, cycle - 1 - release_cycle),
                (cycle - 1 - release_cycle) % 4 == g);
          check($sformatf("group %0d samples like a plain flop in shift", g), sampled[g] == reference);
        end
      end
    end
    check($sformatf("every group shifts once in four edges, %0d %0d %0d %0d", edges[0], edges[1], edges[2], edges[3]),
          edges[0] == 10 && edges[1] == 10 && edges[2] == 10 && edges[3] == 10);
    check($sformatf("register clock is group 0 in test mode, %0d edges", reg_edges), reg_edges == edges[0]);
    check("register flops sample like group 0", reg_sampled == sampled[0]);

    // capture, one common edge
    // The edge that samples scan_en low still shifts, the next one clocks every group, and shifting resumes on
    // the edge after that.
    scan_en = 1'b0;
    clear_edges();
    @(negedge clk);
    check($sformatf("edge that samples scan_en low shifts group %0d alone", (cycle - 1 - release_cycle) % 4),
          edges[(cycle - 1 - release_cycle) % 4] == 1 && edges[0] + edges[1] + edges[2] + edges[3] == 1);
    scan_en = 1'b1;
    clear_edges();
    @(negedge clk);
    check("capture clocks every group", edges[0] == 1 && edges[1] == 1 && edges[2] == 1 && edges[3] == 1);
    clear_edges();
    @(negedge clk);
    check($sformatf("shift resumes with group %0d alone", (cycle - 1 - release_cycle) % 4),
          edges[(cycle - 1 - release_cycle) % 4] == 1 && edges[0] + edges[1] + edges[2] + edges[3] == 1);

    // reset clears the shift enable
    // scan_en stays high throughout, so only the reset can open every gate.
    rst_n = 1'b0;
    clear_edges();
    repeat (2) @(negedge clk);
    check($sformatf("every group runs in reset, %0d %0d %0d %0d", edges[0], edges[1], edges[2], edges[3]),
          edges[0] == 2 && edges[1] == 2 && edges[2] == 2 && edges[3] == 2);
    clear_edges();
    rst_n = 1'b1;
    @(negedge clk);
    check("first edge after release clocks every group",
          edges[0] == 1 && edges[1] == 1 && edges[2] == 1 && edges[3] == 1);

    // shift order from the release of rst_n
    for (int c = 1; c < 9; c++) begin
      clear_edges();
      @(negedge clk);
      check($sformatf("cycle %0d after release shifts group %0d alone", c, c % 4),
            edges[c % 4] == 1 && edges[0] + edges[1] + edges[2] + edges[3] == 1);
    end

    if (errors == 0) begin
      $display("PASS clocking_tb, %0d checks", checks);
    end else begin
      $display("FAIL clocking_tb, %0d of %0d checks failed", errors, checks);
    end
    $finish;
  end

endmodule
