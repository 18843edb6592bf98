// ----------------------------------------------------------------------------
// jz_tile_divider.sv
// Slope divider, two quotient bits per clock
// ----------------------------------------------------------------------------

module jz_tile_divider
  import jz_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    hold,
  input  logic                    scan_en,

  input  logic                    start,
  input  logic [B_WIDTH-1:0]      b,
  input  logic [COUNT_WIDTH-1:0]  hits,
  input  logic [A_WIDTH-1:0]      spread,
  input  logic [A_WIDTH+1:0]      spread_triple,

  output logic                    busy,
  output logic                    negative,
  output logic [RESULT_WIDTH-1:0] magnitude
);

  // slope = sat16(trunc(n B 4096 / A)) is formed as a sign and a magnitude of
  // at most 32768. With N = n |B|, the restoring division starts from N / 16
  // and brings in the last four bits of N and twelve zeros, one radix-4 digit
  // per clock against A, 2 A and 3 A side by side. The quotient saturates
  // when N >= 8 A, which is exactly when the first digit is 2 or more; the
  // later digits are then meaningless and the saturated magnitude is given.
  localparam int QUOTIENT_BITS = 16;
  localparam int PRODUCT       = B_WIDTH + 2;
  localparam int PARTIAL       = A_WIDTH + 2;

  // --------------------------------------------------------------------------
  // Dividend
  // --------------------------------------------------------------------------

  logic               sign;
  logic [B_WIDTH-2:0] folded;
  logic [PRODUCT-1:0] major;
  logic [PRODUCT-1:0] minor;
  logic [PRODUCT-1:0] dividend;

  // n |B| = n f + n s with f the ones' complement of a negative B; a count
  // other than 2, 3 or 4 leaves the station without a segment.
  assign sign     = b[B_WIDTH-1];
  assign folded   = b[B_WIDTH-2:0] ^ {(B_WIDTH-1){sign}};
  assign major    = hits == 3'd4 ? {1'b0, folded, 2'b00} : {2'b00, folded, 1'b0};
  assign minor    = hits == 3'd3 ? {3'b000, folded} : '0;
  assign dividend = major + minor + (sign ? PRODUCT'(hits) : '0);

  // --------------------------------------------------------------------------
  // Radix-4 restoring steps
  // --------------------------------------------------------------------------

  logic                    gated_clk;
  logic                    first;
  logic                    saturated;
  logic [RESULT_WIDTH-1:0] quotient;
  logic [2:0]              count;
  logic [A_WIDTH-1:0]      divisor;
  logic [A_WIDTH+1:0]      divisor_triple;
  logic [A_WIDTH-1:0]      remainder;
  logic [3:0]              tail;
  logic [PARTIAL-1:0]      shifted;
  logic [PARTIAL:0]        less_one;
  logic [PARTIAL:0]        less_two;
  logic [PARTIAL:0]        less_three;
  logic [1:0]              digit;
  logic [A_WIDTH-1:0]      next_remainder;

  jz_clock_gate u_gate (
    .clk         (clk),
    .enable      (!hold && (start || busy)),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  assign shifted    = {remainder, tail[3:2]};
  assign less_one   = {1'b0, shifted} - (PARTIAL+1)'(divisor);
  assign less_two   = {1'b0, shifted} - (PARTIAL+1)'({divisor, 1'b0});
  assign less_three = {1'b0, shifted} - (PARTIAL+1)'(divisor_triple);

  always_comb begin
    if (!less_three[PARTIAL]) begin
      digit          = 2'd3;
      next_remainder = less_three[A_WIDTH-1:0];
    end else if (!less_two[PARTIAL]) begin
      digit          = 2'd2;
      next_remainder = less_two[A_WIDTH-1:0];
    end else if (!less_one[PARTIAL]) begin
      digit          = 2'd1;
      next_remainder = less_one[A_WIDTH-1:0];
    end else begin
      digit          = 2'd0;
      next_remainder = shifted[A_WIDTH-1:0];
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy           <= 1'b0;
      first          <= 1'b0;
      saturated      <= 1'b0;
      count          <= '0;
      divisor        <= '0;
      divisor_triple <= '0;
      remainder      <= '0;
      tail           <= '0;
      negative       <= 1'b0;
      quotient       <= '0;
    end else if (start) begin
      busy           <= 1'b1;
      first          <= 1'b1;
      saturated      <= 1'b0;
      count          <= '0;
      divisor        <= spread;
      divisor_triple <= spread_triple;
      remainder      <= A_WIDTH'(dividend[PRODUCT-1:4]);
      tail           <= dividend[3:0];
      negative       <= sign;
    end else begin
      busy      <= count != 3'(QUOTIENT_BITS / 2 - 1);
      first     <= 1'b0;
      saturated <= saturated || (first && digit[1]);
      count     <= count + 3'd1;
      remainder <= next_remainder;
      tail      <= {tail[1:0], 2'b00};
      quotient  <= {quotient[RESULT_WIDTH-3:0], digit};
    end
  end

  assign magnitude = saturated ? {negative, {(RESULT_WIDTH-1){!negative}}} : quotient;

endmodule
