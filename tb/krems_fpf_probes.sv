`timescale 1ns / 1ps

// shift-group clocks
module krems_fpf_group_check (
  input logic       clk,
  input logic       rst_n,
  input logic       scan_mode,
  input logic       scan_en,
  input logic [3:0] group_clk
);

  int pulses [4] = '{0, 0, 0, 0};
  logic [3:0] last_level = '0;

  always @(group_clk) begin
    for (int g = 0; g < 4; g++) begin
      if (group_clk[g] === 1'b1 && last_level[g] !== 1'b1) pulses[g] = pulses[g] + 1;
    end
    last_level = group_clk;
  end

  // block model
  // Edges before the first edge under reset are not judged, since the gates start unknown.
  bit armed = 0;
  bit shift_enable = 0;
  int phase = 0;
  longint edge_index = 0;
  bit judged = 0;
  bit edge_shifting = 0;
  int edge_phase = 0;
  longint edge_number = 0;

  always @(negedge rst_n) begin
    shift_enable = 0;
    phase = 0;
    edge_index = 0;
  end

  always @(posedge clk) begin
    judged = armed;
    edge_shifting = shift_enable;
    edge_phase = phase;
    edge_number = edge_index;
    shift_enable = rst_n && scan_mode && scan_en;
    phase = rst_n ? (phase + 1) % 4 : 0;
    edge_index = rst_n ? edge_index + 1 : 0;
    armed = armed || !rst_n;
  end

  // pulses of the edge just passed
  always @(negedge clk) begin
    if (judged) begin
      for (int g = 0; g < 4; g++) begin
        int expected;
        string mode;
        expected = (!edge_shifting || g == edge_phase) ? 1 : 0;
        if (edge_shifting) mode = "shift";
        else mode = "all groups";
        if (pulses[g] != expected)
          krems_fpf_tb.report_error($sformatf("shift group %0d: %0d clock pulses at core edge %0d (%s), expected %0d",
                                              g, pulses[g], edge_number, mode, expected));
      end
    end
    for (int g = 0; g < 4; g++) pulses[g] = 0;
  end

endmodule

// fit and store clocks of one lane
module krems_fpf_lane_check #(
  parameter int INDEX = 0
) (
  input logic       clk,
  input logic       rst_n,
  input logic       scan_mode,
  input logic       lane_clk,
  input logic       fit_clk,
  input logic       store_clk,
  input logic       bus_valid,
  input logic [2:0] bus_lane,
  input logic [2:0] bus_column,
  input logic       bus_candidate,
  input logic [1:0] bus_screen_class
);

  localparam int WINDOW_CYCLES = 32;

  longint lane_total = 0;
  longint fit_total = 0;
  longint store_total = 0;

  always @(posedge lane_clk) lane_total = lane_total + 1;
  always @(posedge fit_clk) fit_total = fit_total + 1;
  always @(posedge store_clk) store_total = store_total + 1;

  longint lane_seen = 0;
  longint fit_seen = 0;
  longint store_seen = 0;
  bit starting = 0;
  bit starting_fit = 0;
  bit open = 0;
  bit fit = 0;
  int offset = 0;
  longint fit_count = 0;
  longint store_count = 0;
  longint start_cycle = 0;

  function automatic void close_window();
    if (!fit && (fit_count != 0 || store_count != 0))
      krems_fpf_tb.report_error($sformatf("lane %0d: window of cycle %0d needs no fit, fit clock ran %0d, store %0d",
                                          INDEX, start_cycle, fit_count, store_count));
    if (fit && fit_count == 0)
      krems_fpf_tb.report_error($sformatf("lane %0d: the candidate window from cycle %0d ran without its fit clock",
                                          INDEX, start_cycle));
  endfunction

  // edges of the cycle just passed
  // A window spans the lane edge that takes column 0 and the 31 after it. The screen's class 3 is the
  // first rule of the class table, which no candidate test overrides.
  always @(negedge clk) begin
    longint lane_step;
    longint fit_step;
    longint store_step;
    lane_step = lane_total - lane_seen;
    fit_step = fit_total - fit_seen;
    store_step = store_total - store_seen;
    lane_seen = lane_total;
    fit_seen = fit_total;
    store_seen = store_total;

    if (!rst_n || scan_mode) begin
      open = 0;
    end else begin
      if (lane_step != 0 && starting) begin
        if (open) close_window();
        open = 1;
        fit = starting_fit;
        offset = 0;
        fit_count = 0;
        store_count = 0;
        start_cycle = krems_fpf_tb.cycle;
      end else if (lane_step != 0 && open) begin
        offset = offset + 1;
        if (offset == WINDOW_CYCLES) begin
          close_window();
          open = 0;
        end
      end

      if (open) begin
        fit_count = fit_count + fit_step;
        store_count = store_count + store_step;
      end else if (fit_step != 0 || store_step != 0) begin
        krems_fpf_tb.report_error($sformatf("lane %0d: fit clock ran %0d times, store clock %0d, outside any window",
                                            INDEX, fit_step, store_step));
      end
    end

    starting = bus_valid === 1'b1 && bus_lane == 3'(INDEX) && bus_column == 3'd0;
    starting_fit = bus_candidate === 1'b1 && bus_screen_class != 2'd3;
  end

endmodule

// bist accesses of one memory
module krems_fpf_bist_count #(
  parameter int INDEX = 0
) (
  input logic clk,
  input logic rst_n,
  input logic bist_enable,
  input logic memory_enable,
  input logic write_enable,
  input logic read_enable
);

  // March C- writes and reads each word five times, and each mask element writes and reads it once
  localparam int WORDS = 512;
  localparam int WRITES = 7 * WORDS;
  localparam int READS = 7 * WORDS;

  bit running = 0;
  int writes = 0;
  int reads = 0;
  int both = 0;

  always @(negedge clk) begin
    if (!rst_n) begin
      running = 0;
    end else if (bist_enable === 1'b1) begin
      if (!running) begin
        writes = 0;
        reads = 0;
        both = 0;
      end
      running = 1;
      if (memory_enable === 1'b1) begin
        if (write_enable === 1'b1 && read_enable === 1'b1) both = both + 1;
        else if (write_enable === 1'b1) writes = writes + 1;
        else if (read_enable === 1'b1) reads = reads + 1;
      end
    end else if (running) begin
      running = 0;
      if (writes != WRITES || reads != READS || both != 0)
        krems_fpf_tb.report_error($sformatf("memory %0d: BIST wrote %0d, read %0d, both %0d; expected %0d, %0d, 0",
                                            INDEX, writes, reads, both, WRITES, READS));
    end
  end

endmodule

module krems_fpf_probes;

  krems_fpf_group_check u_groups (
    .clk       (krems_fpf_tb.clk),
    .rst_n     (krems_fpf_tb.rst_n),
    .scan_mode (krems_fpf_tb.scan_mode_loaded),
    .scan_en   (krems_fpf_tb.scan_en),
    .group_clk (krems_fpf_tb.dut.u_clocking.group_clk)
  );

  for (genvar lane = 0; lane < 3; lane++) begin : gen_lane
    krems_fpf_lane_check #(
      .INDEX (lane)
    ) u_check (
      .clk              (krems_fpf_tb.clk),
      .rst_n            (krems_fpf_tb.rst_n),
      .scan_mode        (krems_fpf_tb.scan_mode_loaded),
      .lane_clk         (krems_fpf_tb.dut.gen_lane[lane].u_lane.clk),
      .fit_clk          (krems_fpf_tb.dut.gen_lane[lane].u_lane.u_gate.clk_out),
      .store_clk        (krems_fpf_tb.dut.gen_lane[lane].u_lane.u_store_gate.clk_out),
      .bus_valid        (krems_fpf_tb.dut.gen_lane[lane].u_lane.bus_valid),
      .bus_lane         (krems_fpf_tb.dut.gen_lane[lane].u_lane.bus_lane),
      .bus_column       (krems_fpf_tb.dut.gen_lane[lane].u_lane.bus_column),
      .bus_candidate    (krems_fpf_tb.dut.gen_lane[lane].u_lane.bus_candidate),
      .bus_screen_class (krems_fpf_tb.dut.gen_lane[lane].u_lane.bus_screen_class)
    );
  end

  // memories by status index, 4 x plane + line
  int fault_memory = -1;

  initial void'($value$plusargs("memory_fault=%d", fault_memory));

  for (genvar plane = 0; plane < 3; plane++) begin : gen_plane
    for (genvar line = 0; line < 4; line++) begin : gen_line
      krems_fpf_bist_count #(
        .INDEX (4 * plane + line)
      ) u_count (
        .clk           (krems_fpf_tb.clk),
        .rst_n         (krems_fpf_tb.rst_n),
        .bist_enable   (krems_fpf_tb.dut.u_line_banks.gen_plane[plane].gen_line[line].u_sram.u_macro.A_BIST_EN),
        .memory_enable (krems_fpf_tb.dut.u_line_banks.gen_plane[plane].gen_line[line].u_sram.u_macro.A_BIST_MEN),
        .write_enable  (krems_fpf_tb.dut.u_line_banks.gen_plane[plane].gen_line[line].u_sram.u_macro.A_BIST_WEN),
        .read_enable   (krems_fpf_tb.dut.u_line_banks.gen_plane[plane].gen_line[line].u_sram.u_macro.A_BIST_REN)
      );

      // stuck-at-1 cell
      // It is set again after every edge while the TAP holds MBIST, so that each write of a 0 is lost
      // before the next read. Afterwards the cell is free; no frame depends on the banks after BIST.
      always @(negedge krems_fpf_tb.clk) begin
        if (fault_memory == 4 * plane + line && krems_fpf_tb.mbist_held)
          krems_fpf_tb.dut.u_line_banks.gen_plane[plane].gen_line[line].u_sram.u_macro.
              i_SRAM_1P_behavioral_bm_bist.memory[301][19] = 1'b1;
      end
    end
  end

endmodule

bind krems_fpf_tb krems_fpf_probes u_probes ();
