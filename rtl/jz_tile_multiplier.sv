// ----------------------------------------------------------------------------
// jz_tile_multiplier.sv
// Radix-8 Booth multiplier with carry-save result
// ----------------------------------------------------------------------------

module jz_tile_multiplier #(
  parameter int MULTIPLICAND = 32,
  parameter int MULTIPLIER   = 29,
  parameter int RESULT       = 61,
  parameter int COPIES       = 1
) (
  // COPIES equal copies of the multiplicand, copy 0 in the low bits
  input  logic [COPIES*MULTIPLICAND-1:0] multiplicand,
  input  logic [MULTIPLICAND+1:0] triple,
  input  logic [MULTIPLIER-1:0]   multiplier,
  output logic [RESULT-1:0]       sum,
  output logic [RESULT-1:0]       carry
);

  // The result is multiplicand * multiplier modulo 2**RESULT, both factors
  // unsigned. The multiple 3 x multiplicand comes in
  // precomputed, so every digit selects 0, 1, 2, 3 or 4 times the
  // multiplicand. Each bit of the multiplicand enters three selects of every
  // digit row, so digit row d reads copy (d * COPIES) / DIGITS of it, and
  // each copy's register drives only its own group of rows.
  localparam int DIGITS = (MULTIPLIER + 3) / 3;
  localparam int SPAN   = MULTIPLICAND + 2;
  localparam int ROWS   = DIGITS + 2;

  // --------------------------------------------------------------------------
  // Constant row
  // --------------------------------------------------------------------------

  // Each digit row carries its sign as an inverted bit at SPAN, which adds
  // 2**SPAN to the row; the constant row takes these back out.
  function automatic logic [RESULT-1:0] constant_row();
    logic [RESULT-1:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      if (SPAN + 3 * digit < RESULT) begin
        total = total - (RESULT'(1) << (SPAN + 3 * digit));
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
      for (int column = 3 * digit; column <= 3 * digit + SPAN && column < RESULT; column++) begin
        mask[digit*RESULT+column] = 1'b1;
      end
      mask[DIGITS*RESULT+3*digit] = 1'b1;
    end
    mask[(ROWS-1)*RESULT +: RESULT] = CONSTANT;
    return mask;
  endfunction

  logic [3*DIGITS:0]      window;
  logic [RESULT-1:0]      signs;
  logic [ROWS*RESULT-1:0] rows;

  assign window = {(3 * DIGITS)'(multiplier), 1'b0};

  // --------------------------------------------------------------------------
  // Digit rows
  // --------------------------------------------------------------------------

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [3:0]      bits;
    logic            negative;
    logic            one;
    logic            two;
    logic            three;
    logic            four;
    logic [MULTIPLICAND-1:0] operand;
    logic [SPAN-1:0]         multiple;
    logic [SPAN:0]           row;

    assign operand = multiplicand[((digit * COPIES) / DIGITS)*MULTIPLICAND +: MULTIPLICAND];

    assign bits     = window[3*digit +: 4];
    assign negative = bits[3];

    always_comb begin
      one   = 1'b0;
      two   = 1'b0;
      three = 1'b0;
      four  = 1'b0;
      case (bits)
        4'b0001, 4'b0010, 4'b1101, 4'b1110: one   = 1'b1;
        4'b0011, 4'b0100, 4'b1011, 4'b1100: two   = 1'b1;
        4'b0101, 4'b0110, 4'b1001, 4'b1010: three = 1'b1;
        4'b0111, 4'b1000:                   four  = 1'b1;
        default:                            ;
      endcase
    end

    assign multiple = ({SPAN{one}}   & {2'b00, operand})
                    | ({SPAN{two}}   & {1'b0, operand, 1'b0})
                    | ({SPAN{three}} & triple)
                    | ({SPAN{four}}  & {operand, 2'b00});

    assign row = {~negative, multiple ^ {SPAN{negative}}};

    assign rows[digit*RESULT +: RESULT] = RESULT'(row) << (3 * digit);
  end

  // --------------------------------------------------------------------------
  // Sign and constant rows
  // --------------------------------------------------------------------------

  // The +1 that completes each negated digit row
  always_comb begin
    signs = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      signs[3*digit] = window[3*digit+3];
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
