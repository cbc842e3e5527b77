module krems_ingress #(
  parameter int SLOT_CYCLES = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic        in_sof,
  input  logic        in_eol,
  input  logic        in_eof,
  input  logic [13:0] in_depth,
  input  logic [11:0] in_amplitude,
  input  logic [11:0] in_phase1,
  input  logic [11:0] in_phase2,

  input  logic        mbist_busy,

  input  logic [15:0] phase_scale1,
  input  logic [15:0] phase_scale2,
  input  logic [9:0]  frame_width,
  input  logic [9:0]  frame_height,
  input  logic        commit_request,
  input  logic [2:0]  status_clear,
  output logic [2:0]  status,

  // slot engine
  output logic        slot_start,
  output logic [9:0]  next_line,
  output logic [9:0]  next_column,
  output logic [1:0]  next_bank,
  output logic        next_last,
  output logic [9:0]  shadow_width,
  output logic [9:0]  shadow_height,
  input  logic        credit_available,
  input  logic        pixel_allowed,
  output logic        pixel_accept,

  // accepted pixel, held for a slot
  output logic        pixel_valid,
  output logic        pixel_load,
  output logic        pixel_commit,
  output logic [9:0]  pixel_column,
  output logic [1:0]  pixel_bank,
  output logic [13:0] pixel_depth,
  output logic [11:0] pixel_amplitude,
  output logic [11:0] pixel_phase1,
  output logic [11:0] pixel_phase2,
  output logic [15:0] shadow_phase_scale1,
  output logic [15:0] shadow_phase_scale2
);

  typedef struct packed {
    logic        sof;
    logic        eol;
    logic        eof;
    logic [13:0] depth;
    logic [11:0] amplitude;
    logic [11:0] phase1;
    logic [11:0] phase2;
  } entry_t;

  // slot pacing
  logic [$clog2(SLOT_CYCLES)-1:0] slot_phase;
  logic                           slot_last;

  assign slot_last = (slot_phase == ($clog2(SLOT_CYCLES))'(SLOT_CYCLES - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_phase <= '0;
      slot_start <= 1'b0;
    end else begin
      slot_phase <= slot_last ? '0 : slot_phase + 1'b1;
      slot_start <= slot_last && !mbist_busy;
    end
  end

  // two-entry input buffer
  entry_t buffer [2];
  logic [1:0] count;
  logic       push;
  logic       pop;
  entry_t     incoming;

  assign incoming = '{
    sof: in_sof,
    eol: in_eol,
    eof: in_eof,
    depth: in_depth,
    amplitude: in_amplitude,
    phase1: in_phase1,
    phase2: in_phase2
  };

  // After a core reset, pixels are dropped until one carries sof, so a source
  // cut off in mid-frame never shifts the counters of later frames.
  logic waiting;
  logic drop;

  assign push = in_valid && in_ready;
  assign drop = waiting && (count != 2'd0) && !buffer[0].sof;
  assign pop = pixel_accept || drop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 1'b1;
    end else if ((count != 2'd0) && buffer[0].sof) begin
      waiting <= 1'b0;
    end
  end

  logic [1:0] count_next;

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 2'd1;
    end else if (pop && !push) begin
      count_next = count - 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      in_ready <= 1'b0;
    end else begin
      count <= count_next;
      in_ready <= (count_next != 2'd2) && !mbist_busy;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      buffer[0] <= (count == 2'd2) ? buffer[1] : incoming;
    end else if (push && count == 2'd0) begin
      buffer[0] <= incoming;
    end
    if (push && (count_next == 2'd2)) begin
      buffer[1] <= incoming;
    end
  end

  // position of the next pixel
  logic [9:0] line;
  logic [9:0] column;
  logic [1:0] bank;
  logic       frame_start;
  logic       line_end;
  logic       frame_end;
  logic       reload;

  assign frame_start = (line == '0) && (column == '0);
  assign line_end = (column == shadow_width - 10'd1);
  assign frame_end = line_end && (line == shadow_height - 10'd1);

  assign next_line = line;
  assign next_column = column;
  assign next_bank = bank;
  assign next_last = frame_end;

  // The accept is a flop, decided in the last cycle of the slot before, so its
  // wide fanout starts at a register. The buffer can only fill and the credits
  // only grow in that cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_accept <= 1'b0;
    end else begin
      pixel_accept <= slot_last && !mbist_busy && !waiting && (count_next != 2'd0) && credit_available
                      && pixel_allowed;
    end
  end

  // frame-group shadow
  // The first frame after a core reset loads the settings whether or not a
  // commit is pending. A frame start never coincides with a line end because
  // FRAME_WIDTH is at least 6, so the old shadow decides correctly below.
  logic load;

  assign load = frame_start && (commit_request || reload);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reload <= 1'b1;
      shadow_phase_scale1 <= 16'd6711;
      shadow_phase_scale2 <= 16'd11185;
      shadow_width <= 10'd640;
      shadow_height <= 10'd480;
    end else if (pixel_accept && load) begin
      reload <= 1'b0;
      shadow_phase_scale1 <= phase_scale1;
      shadow_phase_scale2 <= phase_scale2;
      shadow_width <= frame_width;
      shadow_height <= frame_height;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line <= '0;
      column <= '0;
      bank <= '0;
    end else if (pixel_accept) begin
      if (line_end) begin
        column <= '0;
        bank <= bank + 2'd1;
        line <= frame_end ? 10'd0 : line + 10'd1;
      end else begin
        column <= column + 10'd1;
      end
    end
  end

  // marker checks
  logic [2:0] status_clear_seen;
  logic [2:0] clear_now;
  logic [2:0] marker_error;

  assign clear_now = status_clear & ~status_clear_seen;

  always_comb begin
    marker_error = '0;
    if (pixel_accept) begin
      marker_error[0] = buffer[0].sof != frame_start;
      marker_error[1] = buffer[0].eol != line_end;
      marker_error[2] = buffer[0].eof != frame_end;
    end
  end

  // The register port holds a clear for two core cycles, so only its first
  // cycle clears, and an event in either cycle leaves the bit set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_clear_seen <= '0;
      status <= '0;
    end else begin
      status_clear_seen <= status_clear;
      status <= (status & ~clear_now) | marker_error;
    end
  end

  // accepted pixel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_valid <= 1'b0;
      pixel_load <= 1'b0;
      pixel_commit <= 1'b0;
    end else begin
      pixel_valid <= pixel_accept;
      pixel_load <= pixel_accept && load;
      pixel_commit <= pixel_accept && load && commit_request;
    end
  end

  always_ff @(posedge clk) begin
    if (pixel_accept) begin
      pixel_column <= column;
      pixel_bank <= bank;
      pixel_depth <= buffer[0].depth;
      pixel_amplitude <= buffer[0].amplitude;
      pixel_phase1 <= buffer[0].phase1;
      pixel_phase2 <= buffer[0].phase2;
    end
  end

endmodule
