// ----------------------------------------------------------------------------
// jz_tile_booth.sv
// Signed radix-4 Booth multiplier with carry-save result
// ----------------------------------------------------------------------------

module jz_tile_booth #(
  parameter int MULTIPLICAND = 17,
  parameter int MULTIPLIER   = 14,
  parameter int RESULT       = 31
) (
  input  logic [MULTIPLICAND-1:0] multiplicand,
  input  logic [MULTIPLIER-1:0]   multiplier,
  output logic [RESULT-1:0]       sum,
  output logic [RESULT-1:0]       carry
);

  // Both factors are two's complement; the result is their product modulo
  // 2**RESULT.
  localparam int DIGITS = (MULTIPLIER + 1) / 2;
  localparam int SPAN   = MULTIPLICAND + 1;
  localparam int ROWS   = DIGITS + 2;

  // --------------------------------------------------------------------------
  // Constant row
  // --------------------------------------------------------------------------

  // Each digit row holds its multiple as a SPAN-bit two's complement number
  // with the sign bit inverted, which adds 2**(SPAN - 1) to the row; the
  // constant row takes these back out.
  function automatic logic [RESULT-1:0] constant_row();
    logic [RESULT-1:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      if (SPAN - 1 + 2 * digit < RESULT) begin
        total = total - (RESULT'(1) << (SPAN - 1 + 2 * digit));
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
      for (int column = 2 * digit; column < 2 * digit + SPAN && column < RESULT; column++) begin
        mask[digit*RESULT+column] = 1'b1;
      end
      if (2 * digit < RESULT) begin
        mask[DIGITS*RESULT+2*digit] = 1'b1;
      end
    end
    mask[(ROWS-1)*RESULT +: RESULT] = CONSTANT;
    return mask;
  endfunction

  logic [2*DIGITS:0]      window;
  logic [RESULT-1:0]      signs;
  logic [ROWS*RESULT-1:0] rows;

  assign window = {(2 * DIGITS)'(signed'(multiplier)), 1'b0};

  // --------------------------------------------------------------------------
  // Digit rows
  // --------------------------------------------------------------------------

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [2:0]      bits;
    logic            negative;
    logic            one;
    logic            two;
    logic [SPAN-1:0] multiple;
    logic [SPAN-1:0] row;

    assign bits     = window[2*digit +: 3];
    assign negative = bits[2];
    assign one      = bits[1] ^ bits[0];
    assign two      = (bits == 3'b011) || (bits == 3'b100);

    assign multiple = ({SPAN{one}} & {multiplicand[MULTIPLICAND-1], multiplicand})
                    | ({SPAN{two}} & {multiplicand, 1'b0});

    assign row = multiple ^ {SPAN{negative}};

    assign rows[digit*RESULT +: RESULT] = RESULT'({~row[SPAN-1], row[SPAN-2:0]}) << (2 * digit);
  end

  // --------------------------------------------------------------------------
  // Sign and constant rows
  // --------------------------------------------------------------------------

  // The +1 that completes each negated digit row
  always_comb begin
    signs = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      if (2 * digit < RESULT) begin
        signs[2*digit] = window[2*digit+2];
      end
    end
  end

  assign rows[DIGITS*RESULT +: RESULT]   = signs;
  assign rows[(ROWS-1)*RESULT +: RESULT] = CONSTANT;

  // --------------------------------------------------------------------------
  // Reduction
  // --------------------------------------------------------------------------

  jz_tile_csa_tree #(
    .ROWS    (ROWS),
    .WIDTH   (RESULT),
    .PRESENT (occupied())
  ) u_tree (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

endmodule
