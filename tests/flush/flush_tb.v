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
  reg awvalid = 1'b0;
  reg wvalid = 1'b0;
  reg bready = 1'b1;
  reg arvalid = 1'b0;
  reg rready = 1'b1;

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
    .s_axi_awvalid (awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (12'd0),
    .s_axi_awprot  (3'd0),
    .s_axi_wvalid  (wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (12'd0),
    .s_axi_arprot  (3'd0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (rready),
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
  integer group [0:15];
  reg sent [0:15][0:SPAN-1];
  reg seen [0:15][0:SPAN-1];
  integer chain;
  integer period;
  integer errors;
  integer longest;
  integer value;
  reg [31:0] random_state;

  task next_random;
    begin
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 17);
      random_state = random_state ^ (random_state << 5);
    end
  endtask

  // chain flops in shift order, and a task that reads their Q and D pins
  `include "probes.vh"

  function integer first;
    input integer k;
    first = FIRST[k * 32 +: 32];
  endfunction

  function integer chain_length;
    input integer k;
    chain_length = (k == 15 ? FLOPS : first(k + 1)) - first(k);
  endfunction

  // core edges since rst_n rose; while the chains shift, edge n clocks group n mod 4
  integer edges = 0;
  integer release_edge = 0;

  always @(posedge clk) edges = edges + 1;

  initial begin
    longest = 0;
    for (chain = 0; chain < 16; chain = chain + 1) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("FLUSH FAIL: no length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      if (length[chain] > longest) longest = length[chain];
      if (!$value$plusargs($sformatf("group%0d=%%d", chain), value) || value < 0 || value > 3) begin
        $display("FLUSH FAIL: no group for chain %0d", chain);
        $finish;
      end
      group[chain] = value;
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
    release_edge = edges;
    repeat (4) @(negedge clk);
    scan_en = 1'b1;

    // The edge that samples scan_en still captures, so the first period starts one cycle later and each
    // period then holds one shift edge of every group.
    @(negedge clk);
    random_state = 32'h2545F491;
    for (period = 0; period < longest + 40; period = period + 1) begin
      for (chain = 0; chain < 16; chain = chain + 1) begin
        seen[chain][period] = scan_out[chain];
        next_random;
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

    if (!$test$plusargs("skip_capture")) capture;
    $finish;
  end

  // capture
  reg pattern [0:FLOPS-1];
  reg before_last [0:FLOPS-1];
  reg after_last [0:FLOPS-1];
  reg functional [0:FLOPS-1];
  reg shifted [0:FLOPS-1];
  reg captured [0:FLOPS-1];
  reg unloaded [0:FLOPS-1];
  integer named [0:13];
  reg named_value [0:13];
  integer taken [0:15];
  integer distinct [0:3];
  integer step;
  integer position;
  integer index;
  integer last_edge;
  integer last_group;
  integer held_wrong;
  integer last_wrong;
  integer last_moved;
  integer capture_wrong;
  integer unknown;
  integer unload_wrong;
  integer named_wrong;
  integer named_distinct;
  integer capture_longest;
  integer n;
  reg named_flop;
  reg busy;

  task expect_named(input integer slot, input integer flop, input reg flop_value);
    begin
      named[slot] = flop;
      named_value[slot] = flop_value;
    end
  endtask

  task capture;
    begin
      errors = 0;
      capture_longest = 0;
      for (chain = 0; chain < 16; chain = chain + 1) begin
        if (chain_length(chain) != length[chain]) begin
          $display("CAPTURE FAIL: chain %0d has %0d probed flops for length %0d", chain, chain_length(chain),
                   length[chain]);
          errors = errors + 1;
        end
        if (chain_length(chain) > capture_longest) capture_longest = chain_length(chain);
      end

      // The register-port inputs change here, more than two core cycles before the capture edge, and then hold.
      awvalid = 1'b1;
      wvalid = 1'b1;
      arvalid = 1'b1;
      bready = 1'b1;
      rready = 1'b1;

      // random pattern, with the named flops set up to load a value of their own
      for (index = 0; index < FLOPS; index = index + 1) begin
        next_random;
        pattern[index] = random_state[7];
      end
      pattern[CORE_STAGE] = 1'b0;
      pattern[REG_STAGE] = 1'b0;
      pattern[SETTINGS_STAGE] = 1'b0;
      pattern[IN_RESET_STAGE] = 1'b1;
      pattern[SELECT_STAGE] = 1'b1;
      pattern[SETTINGS_Q] = 1'b1;
      pattern[AWREADY] = 1'b1;
      pattern[BVALID] = 1'b0;
      pattern[ARREADY] = 1'b1;
      pattern[RVALID] = 1'b0;

      // What the RTL loads into them with both resets high, the test mode on and MBIST off, worked out from
      // the pattern and the port values alone.
      expect_named(0, CORE_STAGE, 1'b1);
      expect_named(1, CORE_SYNCED, pattern[CORE_STAGE]);
      expect_named(2, REG_STAGE, 1'b1);
      expect_named(3, REG_SYNCED, pattern[REG_STAGE]);
      expect_named(4, SETTINGS_STAGE, reg_rst_n);
      expect_named(5, SETTINGS_Q, pattern[SETTINGS_STAGE]);
      expect_named(6, IN_RESET_STAGE, !rst_n);
      expect_named(7, IN_RESET_Q, pattern[IN_RESET_STAGE]);
      expect_named(8, SELECT_STAGE, 1'b0);
      expect_named(9, SELECT_Q, pattern[SELECT_STAGE]);
      expect_named(10, AWREADY, pattern[SETTINGS_Q] && !pattern[AWREADY] && !pattern[BVALID] && awvalid && wvalid);
      expect_named(11, ARREADY, pattern[SETTINGS_Q] && !pattern[ARREADY] && !pattern[RVALID] && arvalid);
      expect_named(12, BVALID, (pattern[AWREADY] && awvalid && wvalid) ? 1'b1 : (bready ? 1'b0 : pattern[BVALID]));
      expect_named(13, RVALID, (pattern[ARREADY] && arvalid) ? 1'b1 : (rready ? 1'b0 : pattern[RVALID]));

      // the flop before each named flop holds the opposite of its capture, so a shift would show
      for (n = 0; n < 14; n = n + 1) begin
        named_flop = 1'b0;
        for (position = 0; position < 14; position = position + 1) begin
          if (named[position] == named[n] - 1) named_flop = 1'b1;
        end
        for (chain = 0; chain < 16; chain = chain + 1) begin
          if (named[n] == first(chain)) named_flop = 1'b1;
        end
        if (!named_flop) pattern[named[n] - 1] = !named_value[n];
      end

      // load from a group-0 edge; the last load edge c samples scan_en low and is the last shift edge
      while ((edges - release_edge) % 4 != 0) @(negedge clk);
      for (step = 0; step < 4 * capture_longest; step = step + 1) begin
        for (chain = 0; chain < 16; chain = chain + 1) begin
          if (group[chain] == step % 4) begin
            position = capture_longest - 1 - step / 4;
            scan_in[chain] = position < chain_length(chain) ? pattern[first(chain) + position] : 1'b0;
          end
        end
        if (step == 4 * capture_longest - 1) begin
          last_edge = edges - release_edge;
          last_group = last_edge % 4;
          scan_en = 1'b0;
          probe;
          for (index = 0; index < FLOPS; index = index + 1) before_last[index] = flop_q[index];
        end
        @(negedge clk);
      end

      // edge c + 1 samples scan_en high again and clocks every group with the scan enables low
      probe;
      for (index = 0; index < FLOPS; index = index + 1) begin
        after_last[index] = flop_q[index];
        functional[index] = flop_d[index];
      end
      for (chain = 0; chain < 16; chain = chain + 1) begin
        shifted[first(chain)] = scan_in[chain];
        for (position = 1; position < chain_length(chain); position = position + 1) begin
          shifted[first(chain) + position] = after_last[first(chain) + position - 1];
        end
      end
      scan_en = 1'b1;
      @(negedge clk);
      probe;
      for (index = 0; index < FLOPS; index = index + 1) captured[index] = flop_q[index];

      // unload, every chain on its own group's edges from c + 2 on
      for (chain = 0; chain < 16; chain = chain + 1) taken[chain] = 0;
      busy = 1'b1;
      while (busy) begin
        busy = 1'b0;
        for (chain = 0; chain < 16; chain = chain + 1) begin
          if (group[chain] == (edges - release_edge) % 4 && taken[chain] < chain_length(chain)) begin
            unloaded[first(chain) + chain_length(chain) - 1 - taken[chain]] = scan_out[chain];
            taken[chain] = taken[chain] + 1;
            next_random;
            scan_in[chain] = random_state[7];
          end
          if (taken[chain] < chain_length(chain)) busy = 1'b1;
        end
        @(negedge clk);
      end
      scan_en = 1'b0;

      held_wrong = 0;
      last_wrong = 0;
      last_moved = 0;
      capture_wrong = 0;
      unknown = 0;
      unload_wrong = 0;
      for (n = 0; n < 4; n = n + 1) distinct[n] = 0;
      for (chain = 0; chain < 16; chain = chain + 1) begin
        for (position = 0; position < chain_length(chain); position = position + 1) begin
          index = first(chain) + position;
          if (after_last[index] !== pattern[index]) held_wrong = held_wrong + 1;
          if (group[chain] != last_group) begin
            if (after_last[index] !== before_last[index]) last_wrong = last_wrong + 1;
          end else begin
            if (after_last[index] !== (position == 0 ? pattern[index] : before_last[index - 1])) begin
              last_wrong = last_wrong + 1;
            end
            if (after_last[index] !== before_last[index]) last_moved = last_moved + 1;
          end
          if (captured[index] !== functional[index]) begin
            capture_wrong = capture_wrong + 1;
            if (capture_wrong <= 5) begin
              $display("chain %0d flop %0d: captured %b, D was %b, a shift gives %b", chain, position,
                       captured[index], functional[index], shifted[index]);
            end
          end
          if (functional[index] !== 1'b0 && functional[index] !== 1'b1) begin
            unknown = unknown + 1;
          end else if (functional[index] !== shifted[index]) begin
            distinct[group[chain]] = distinct[group[chain]] + 1;
          end
          if (unloaded[index] !== captured[index]) unload_wrong = unload_wrong + 1;
        end
      end

      // named flops, judged at scan_out against the bench's own values
      named_wrong = 0;
      named_distinct = 0;
      for (n = 0; n < 14; n = n + 1) begin
        if (unloaded[named[n]] !== named_value[n]) begin
          named_wrong = named_wrong + 1;
          $display("named flop %0d: scan_out gave %b after the capture, expected %b, a shift gives %b", n,
                   unloaded[named[n]], named_value[n], shifted[named[n]]);
        end
        if (named_value[n] !== shifted[named[n]]) named_distinct = named_distinct + 1;
      end

      $display("capture: edge c = %0d after the release of rst_n, group %0d; %0d flops probed, %0d with an unknown D",
               last_edge, last_group, FLOPS, unknown);
      $display("capture: at edge c + 1, D differs from the shift value on %0d, %0d, %0d, %0d flops of groups 0 to 3",
               distinct[0], distinct[1], distinct[2], distinct[3]);
      $display("capture: %0d of 14 named flops load a value other than their shift value", named_distinct);
      if (held_wrong > 0) begin
        $display("CAPTURE FAIL: %0d flops did not hold the loaded pattern after edge c", held_wrong);
        errors = errors + 1;
      end
      if (last_wrong > 0 || last_moved == 0) begin
        $display("CAPTURE FAIL: edge c was not a shift of group %0d alone (%0d flops wrong, %0d moved)", last_group,
                 last_wrong, last_moved);
        errors = errors + 1;
      end
      if (capture_wrong > 0) begin
        $display("CAPTURE FAIL: %0d flops did not load their D at the capture edge c + 1", capture_wrong);
        errors = errors + 1;
      end
      if (distinct[0] == 0 || distinct[1] == 0 || distinct[2] == 0 || distinct[3] == 0 || named_distinct < 7) begin
        $display("CAPTURE FAIL: too few flops tell a capture from a shift");
        errors = errors + 1;
      end
      if (unload_wrong > 0) begin
        $display("CAPTURE FAIL: %0d bits at scan_out differ from the captured state", unload_wrong);
        errors = errors + 1;
      end
      if (named_wrong > 0) begin
        $display("CAPTURE FAIL: %0d named flops at scan_out differ from the bench's values", named_wrong);
        errors = errors + 1;
      end
      if (errors == 0) begin
        $display("CAPTURE PASS: edge c shifted group %0d alone, edge c + 1 loaded D into all %0d flops, scan_out agrees",
                 last_group, FLOPS);
      end
    end
  endtask

endmodule
