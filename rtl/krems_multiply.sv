module krems_multiply #(
  parameter int          A_BITS   = 16,
  parameter int          B_BITS   = 16,
  parameter int          WIDTH    = 32,
  parameter int          TERMS    = 1
) (
  input  logic [TERMS-1:0][A_BITS-1:0] a,
  input  logic [TERMS-1:0][B_BITS-1:0] b,
  input  logic [TERMS-1:0]             negate,
  output logic [WIDTH-1:0]             total,
  output logic [1:0][WIDTH-1:0]        partial
);

  localparam int DIGITS = (B_BITS + 1) / 2;
  localparam int PARTIAL_BITS = A_BITS + 1;
  localparam int ROWS = TERMS * (DIGITS + 1) + 1;

  // every partial product carries an inverted sign bit, so the sign extensions fold into one constant
  function automatic logic [WIDTH-1:0] bias();
    logic [63:0] offset;
    offset = '0;
    for (int term = 0; term < TERMS; term++) begin
      for (int digit = 0; digit < DIGITS; digit++) begin
        offset = offset + (64'd1 << (PARTIAL_BITS - 1 + 2 * digit));
      end
    end
    offset = -offset;
    return offset[WIDTH-1:0];
  endfunction

  logic [ROWS-1:0][WIDTH-1:0] rows;

  for (genvar term = 0; term < TERMS; term++) begin : g_term
    logic [2*DIGITS:0]       booth_bits;
    logic [PARTIAL_BITS-1:0] single;
    logic [PARTIAL_BITS-1:0] double;
    logic [WIDTH-1:0]        negate_row;

    assign booth_bits = {{(2 * DIGITS - B_BITS){b[term][B_BITS-1]}}, b[term], 1'b0};
    assign single = {a[term][A_BITS-1], a[term]};
    assign double = {a[term], 1'b0};

    for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
      logic                    high;
      logic                    middle;
      logic                    low;
      logic                    one;
      logic                    two;
      logic                    negative;
      logic [PARTIAL_BITS-1:0] selected;
      logic [WIDTH-1:0]        placed;

      assign low = booth_bits[2*digit];
      assign middle = booth_bits[2*digit+1];
      assign high = booth_bits[2*digit+2];
      assign one = middle ^ low;
      assign two = (high & ~middle & ~low) | (~high & middle & low);
      assign negative = high ^ negate[term];
      assign selected = ({PARTIAL_BITS{one}} & single | {PARTIAL_BITS{two}} & double) ^ {PARTIAL_BITS{negative}};
      assign placed = WIDTH'({~selected[PARTIAL_BITS-1], selected[PARTIAL_BITS-2:0]}) << (2 * digit);
      assign rows[term*(DIGITS+1)+digit] = placed;
      assign negate_row[2*digit] = negative;
      if (2 * digit + 1 < WIDTH) begin : g_gap
        assign negate_row[2*digit+1] = 1'b0;
      end
    end

    if (WIDTH > 2 * DIGITS) begin : g_pad
      assign negate_row[WIDTH-1:2*DIGITS] = '0;
    end
    assign rows[term*(DIGITS+1)+DIGITS] = negate_row;
  end

  assign rows[ROWS-1] = bias();

  logic unused_carry;

  krems_compress #(.ROWS(ROWS), .WIDTH(WIDTH)) u_compress (
    .rows    (rows),
    .partial (partial)
  );

  krems_add #(.WIDTH(WIDTH)) u_add (
    .a         (partial[0]),
    .b         (partial[1]),
    .carry_in  (1'b0),
    .sum       (total),
    .carry_out (unused_carry)
  );

endmodule
