// ----------------------------------------------------------------------------
// jz_tile_squarer.sv
// Booth-folded signed squarer with addends, carry-save result
// ----------------------------------------------------------------------------

module jz_tile_squarer #(
  parameter int                        WIDTH       = 16,
  parameter int                        RESULT      = 32,
  parameter int                        ADDENDS     = 1,
  parameter logic [ADDENDS*RESULT-1:0] ADDEND_MASK = '0,
  parameter logic [RESULT-1:0]         OFFSET      = '0
) (
  input  logic [WIDTH-1:0]          value,
  input  logic [ADDENDS*RESULT-1:0] addends,
  output logic [RESULT-1:0]         sum,
  output logic [RESULT-1:0]         carry
);

  // The result is value**2 + addends + OFFSET modulo 2**RESULT. Addend bits
  // outside ADDEND_MASK must be zero.
  //
  // With radix-4 Booth digits d(j) of x = value, x**2 is the sum over j of
  // d(j) V(j) 16**j, where V(j) = d(j) + 8 (x >> 2j + 2) + 8 x[2j + 1]
  // covers each cross term once, doubled. For a non-zero digit V(j) is
  // x >>> (2j + 2) with the three bits 6 x[2j + 1] + x[2j] + x[2j - 1]
  // appended, so every row is a Booth multiple of a shifted copy of x.
  localparam int DIGITS = (WIDTH + 1) / 2;
  localparam int ROWS   = DIGITS + ADDENDS + 2;

  function automatic int span(int digit);
    int upper;
    upper = WIDTH - 2 * digit - 2;
    return (upper > 1 ? upper : 1) + 4;
  endfunction

  // --------------------------------------------------------------------------
  // Constant row
  // --------------------------------------------------------------------------

  // Each digit row holds its multiple with the sign bit inverted, which adds
  // 2**(span - 1) to the row; the constant row takes these back out.
  function automatic logic [RESULT-1:0] constant_row();
    logic [RESULT-1:0] total;
    total = OFFSET;
    for (int digit = 0; digit < DIGITS; digit++) begin
      if (span(digit) - 1 + 4 * digit < RESULT) begin
        total = total - (RESULT'(1) << (span(digit) - 1 + 4 * digit));
      end
    end
    return total;
  endfunction

  localparam logic [RESULT-1:0] CONSTANT = constant_row();

  // --------------------------------------------------------------------------
  // Occupied bits
  // --------------------------------------------------------------------------

  function automatic logic [ROWS*RESULT-1:0] occupied();
    logic [ROWS*RESULT-1:0] mask;
    mask = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      for (int column = 4 * digit; column < 4 * digit + span(digit) && column < RESULT; column++) begin
        mask[digit*RESULT+column] = 1'b1;
      end
      if (4 * digit < RESULT) begin
        mask[DIGITS*RESULT+4*digit] = 1'b1;
      end
    end
    mask[(DIGITS+1)*RESULT +: ADDENDS*RESULT] = ADDEND_MASK;
    mask[(ROWS-1)*RESULT +: RESULT]           = CONSTANT;
    return mask;
  endfunction

  logic [2*DIGITS:0]      window;
  logic [RESULT-1:0]      signs;
  logic [ROWS*RESULT-1:0] rows;

  assign window = {(2 * DIGITS)'(signed'(value)), 1'b0};

  // --------------------------------------------------------------------------
  // Digit rows
  // --------------------------------------------------------------------------

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    localparam int SPAN  = span(digit);
    localparam int UPPER = SPAN - 4;

    logic [2:0]        bits;
    logic              negative;
    logic              one;
    logic              two;
    logic [UPPER-1:0]  upper;
    logic [SPAN-2:0]   folded;
    logic [SPAN-1:0]   multiple;
    logic [SPAN-1:0]   row;

    assign bits     = window[2*digit +: 3];
    assign negative = bits[2];
    assign one      = bits[1] ^ bits[0];
    assign two      = (bits == 3'b011) || (bits == 3'b100);

    if (2 * digit + 2 < WIDTH) begin : g_shifted
      assign upper = value[WIDTH-1:2*digit+2];
    end else begin : g_sign
      assign upper = value[WIDTH-1];
    end

    // V(j): the shifted value with 6 x[2j + 1] + x[2j] + x[2j - 1] appended
    assign folded   = {upper, bits[2], bits[2] | (bits[1] & bits[0]), bits[1] ^ bits[0]};
    assign multiple = ({SPAN{one}} & {folded[SPAN-2], folded})
                    | ({SPAN{two}} & {folded, 1'b0});
    assign row      = multiple ^ {SPAN{negative}};

    assign rows[digit*RESULT +: RESULT] = RESULT'({~row[SPAN-1], row[SPAN-2:0]}) << (4 * digit);
  end

  // --------------------------------------------------------------------------
  // Sign, addend and constant rows
  // --------------------------------------------------------------------------

  // The +1 that completes each negated digit row
  always_comb begin
    signs = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      if (4 * digit < RESULT) begin
        signs[4*digit] = window[2*digit+2];
      end
    end
  end

  assign rows[DIGITS*RESULT +: RESULT]             = signs;
  assign rows[(DIGITS+1)*RESULT +: ADDENDS*RESULT] = addends;
  assign rows[(ROWS-1)*RESULT +: RESULT]           = CONSTANT;

  // --------------------------------------------------------------------------
  // Reduction
  // --------------------------------------------------------------------------

  jz_tile_csa_tree #(
    .ROWS    (ROWS),
    .WIDTH   (RESULT),
    .PRESENT (occupied())
  ) u_tree (
    .rows    (rows),
    .sum     (sum),
    .carry   (carry)
  );

endmodule
