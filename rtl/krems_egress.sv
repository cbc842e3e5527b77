module krems_egress #(
  parameter int DEPTH = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        window_issue,
  output logic        credit_available,
  output logic        pipeline_empty,

  input  logic        result_valid,
  input  logic [1:0]  result_class,
  input  logic [13:0] result_depth,
  input  logic [11:0] result_amplitude,
  input  logic [2:0]  result_flags,

  output logic        out_valid,
  input  logic        out_ready,
  output logic        out_sof,
  output logic        out_eol,
  output logic        out_eof,
  output logic [13:0] out_depth,
  output logic [11:0] out_amplitude,
  output logic [1:0]  out_class
);

  typedef struct packed {
    logic [2:0]  flags;
    logic [13:0] depth;
    logic [11:0] amplitude;
    logic [1:0]  class_code;
  } result_t;

  localparam int STORE = DEPTH - 1;
  localparam int POINTER_BITS = $clog2(STORE);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // credits
  // Every issued window holds one place of the store or the output register
  // from its issue until its result leaves the block.
  logic [COUNT_BITS-1:0] credits;
  logic [COUNT_BITS-1:0] in_flight;
  logic                  pop;

  assign pop = out_valid && out_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= COUNT_BITS'(DEPTH);
      in_flight <= '0;
    end else begin
      if (window_issue && !pop) begin
        credits <= credits - 1'b1;
      end else if (pop && !window_issue) begin
        credits <= credits + 1'b1;
      end
      if (window_issue && !result_valid) begin
        in_flight <= in_flight + 1'b1;
      end else if (result_valid && !window_issue) begin
        in_flight <= in_flight - 1'b1;
      end
    end
  end

  assign credit_available = (credits != '0);
  assign pipeline_empty = (in_flight == '0);

  // result store
  result_t                 incoming;
  result_t                 store [STORE];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic                    load_output;
  logic                    store_push;
  logic                    store_pop;
  logic                    store_clk;

  assign incoming = '{
    flags: result_flags,
    depth: result_depth,
    amplitude: result_amplitude,
    class_code: result_class
  };

  // Every result passes through the store, so out_ready reaches only the
  // output register's load and never the store's clock gate.
  assign load_output = !out_valid || out_ready;
  assign store_push = result_valid;
  assign store_pop = load_output && (count != '0);

  krems_clock_gate u_store_gate (
    .clk_in      (clk),
    .enable      (store_push),
    .test_enable (test_mode),
    .clk_out     (store_clk)
  );

  always_ff @(posedge store_clk) begin
    store[write_pointer] <= incoming;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (store_push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(STORE - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (store_pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(STORE - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (store_push && !store_pop) begin
        count <= count + 1'b1;
      end else if (store_pop && !store_push) begin
        count <= count - 1'b1;
      end
    end
  end

  // output register
  result_t outgoing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (load_output) begin
      out_valid <= store_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (store_pop) begin
      outgoing <= store[read_pointer];
    end
  end

  assign out_sof = outgoing.flags[2];
  assign out_eol = outgoing.flags[1];
  assign out_eof = outgoing.flags[0];
  assign out_depth = outgoing.depth;
  assign out_amplitude = outgoing.amplitude;
  assign out_class = outgoing.class_code;

endmodule
