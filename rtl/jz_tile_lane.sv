// ----------------------------------------------------------------------------
// jz_tile_lane.sv
// Fit lane from combination sums to key
// ----------------------------------------------------------------------------

module jz_tile_lane
  import jz_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // sums stage: combination, one clock ahead, and its station terms
  input  logic [KEPT_HITS-1:0]                  combination,
  input  logic [SUM_U_WIDTH-1:0]                base_sum_u,
  input  logic [SUM_UU_WIDTH-1:0]               base_sum_uu,
  input  logic [B_WIDTH-1:0]                    base_b,
  input  logic [KEPT_HITS*RADIUS_WIDTH-1:0]     radius,
  input  logic [KEPT_HITS-1:1]                  wrap,
  input  logic [(KEPT_HITS-1)*SUM_UU_WIDTH-1:0] swing_uu,
  input  logic [KEPT_HITS*B_WIDTH-1:0]          swing_b,

  // station constants of the square and product stages
  input  logic [1:0]                            square_scale,
  input  logic [SPREAD_COPIES*A_WIDTH-1:0]      spread,
  input  logic [A_WIDTH+1:0]                    spread_triple,
  input  logic [1:0]                            product_scale,

  output logic [KEY_WIDTH-1:0]                  key,
  output logic [SUM_U_WIDTH-1:0]                sum_u,
  output logic [B_WIDTH-1:0]                    b
);

  // Placing hit i at yt + r instead of yt - r moves Su, Suu and B by its
  // swing terms. Each sum is kept modulo its own width and the swings come
  // from the wrapped u values, so the sums match the literal definition for
  // any geometry. A scale pair is {n == 4, n == 3} and gives n times a value
  // as 2 or 4 times it plus once more for n = 3; other counts leave the
  // station without a segment, so their keys are never used.

  // --------------------------------------------------------------------------
  // Sums
  // --------------------------------------------------------------------------

  localparam int SUM_ROWS = KEPT_HITS + 1;

  // The combination arrives a clock ahead and is registered here once for
  // each group of rows, because one register drove the 69 row selects of a
  // hit through a buffer chain of 3 ns. Synthesis would merge the copies, so
  // each register process is kept.
  logic [KEPT_HITS-1:0] swing_u_on;
  logic [KEPT_HITS-1:1] swing_uu_on;
  logic [KEPT_HITS-1:0] swing_b_on;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swing_u_on <= '0;
    end else begin
      swing_u_on <= combination;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swing_uu_on <= '0;
    end else begin
      swing_uu_on <= combination[KEPT_HITS-1:1];
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swing_b_on <= '0;
    end else begin
      swing_b_on <= combination;
    end
  end

  // Su row bits that can be set
  localparam logic [SUM_U_WIDTH-1:0]          U_SWING = {2'b11, 4'b0000, {RADIUS_WIDTH{1'b1}}, 1'b0};
  localparam logic [SUM_ROWS*SUM_U_WIDTH-1:0] U_MASK  = {{(KEPT_HITS-1){U_SWING}},
                                                         {6'b000000, {RADIUS_WIDTH{1'b1}}, 1'b0},
                                                         {SUM_U_WIDTH{1'b1}}};

  logic [SUM_ROWS*SUM_U_WIDTH-1:0]   rows_u;
  logic [KEPT_HITS*SUM_UU_WIDTH-1:0] rows_uu;
  logic [SUM_ROWS*B_WIDTH-1:0]       rows_b;
  logic [SUM_U_WIDTH-1:0]            partial_u     [2];
  logic [SUM_UU_WIDTH-1:0]           partial_uu    [2];
  logic [B_WIDTH-1:0]                partial_b     [2];
  logic [SUM_U_WIDTH-1:0]            sums_sum_u;
  logic [SUM_UU_WIDTH-1:0]           sums_sum_uu;
  logic [B_WIDTH-1:0]                sums_b;

  assign rows_u[0 +: SUM_U_WIDTH]   = base_sum_u;
  assign rows_uu[0 +: SUM_UU_WIDTH] = base_sum_uu;
  assign rows_b[0 +: B_WIDTH]       = base_b;

  // Su moves by 2 r, less 2**14 when one of the hit's two u values wraps.
  assign rows_u[SUM_U_WIDTH +: SUM_U_WIDTH] = swing_u_on[0] ? {6'b000000, radius[0 +: RADIUS_WIDTH], 1'b0} : '0;
  assign rows_b[B_WIDTH +: B_WIDTH]         = swing_b_on[0] ? swing_b[0 +: B_WIDTH] : '0;

  for (genvar i = 1; i < KEPT_HITS; i++) begin : g_swing
    assign rows_u[(i+1)*SUM_U_WIDTH +: SUM_U_WIDTH] = swing_u_on[i]
                                                   ? {{2{wrap[i]}}, 4'b0000, radius[i*RADIUS_WIDTH +: RADIUS_WIDTH], 1'b0}
                                                   : '0;
    assign rows_uu[i*SUM_UU_WIDTH +: SUM_UU_WIDTH] = swing_uu_on[i] ? swing_uu[(i-1)*SUM_UU_WIDTH +: SUM_UU_WIDTH] : '0;
    assign rows_b[(i+1)*B_WIDTH +: B_WIDTH]        = swing_b_on[i] ? swing_b[i*B_WIDTH +: B_WIDTH] : '0;
  end

  jz_tile_csa_tree #(
    .ROWS    (SUM_ROWS),
    .WIDTH   (SUM_U_WIDTH),
    .PRESENT (U_MASK)
  ) u_rows_u (
    .rows    (rows_u),
    .sum     (partial_u[0]),
    .carry   (partial_u[1])
  );

  jz_tile_csa_tree #(
    .ROWS    (KEPT_HITS),
    .WIDTH   (SUM_UU_WIDTH)
  ) u_rows_uu (
    .rows    (rows_uu),
    .sum     (partial_uu[0]),
    .carry   (partial_uu[1])
  );

  jz_tile_csa_tree #(
    .ROWS    (SUM_ROWS),
    .WIDTH   (B_WIDTH)
  ) u_rows_b (
    .rows    (rows_b),
    .sum     (partial_b[0]),
    .carry   (partial_b[1])
  );

  jz_tile_adder #(
    .WIDTH (SUM_U_WIDTH)
  ) u_sum_u (
    .a     (partial_u[0]),
    .b     (partial_u[1]),
    .sum   (sums_sum_u)
  );

  jz_tile_adder #(
    .WIDTH (SUM_UU_WIDTH)
  ) u_sum_uu (
    .a     (partial_uu[0]),
    .b     (partial_uu[1]),
    .sum   (sums_sum_uu)
  );

  jz_tile_adder #(
    .WIDTH (B_WIDTH)
  ) u_b (
    .a     (partial_b[0]),
    .b     (partial_b[1]),
    .sum   (sums_b)
  );

  logic [SUM_U_WIDTH-1:0]  square_sum_u;
  logic [SUM_UU_WIDTH-1:0] square_sum_uu;
  logic [B_WIDTH-1:0]      square_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_sum_u  <= '0;
      square_sum_uu <= '0;
      square_b      <= '0;
    end else begin
      square_sum_u  <= sums_sum_u;
      square_sum_uu <= sums_sum_uu;
      square_b      <= sums_b;
    end
  end

  // --------------------------------------------------------------------------
  // Squares
  // --------------------------------------------------------------------------

  // X = n Suu - Su**2 comes out of the tree as its complement
  // Su**2 - n Suu - 1.
  localparam logic [2*X_WIDTH-1:0] X_MASK = '1;

  logic [X_WIDTH-1:0]   scaled_major;
  logic [X_WIDTH-1:0]   scaled_minor;
  logic [X_WIDTH-1:0]   complement_sum;
  logic [X_WIDTH-1:0]   complement_carry;
  logic [X_WIDTH-1:0]   square_x;
  logic [KEY_WIDTH-1:0] square_b_sum;
  logic [KEY_WIDTH-1:0] square_b_carry;

  assign scaled_major = square_scale[1] ? X_WIDTH'({square_sum_uu, 2'b00}) : X_WIDTH'({square_sum_uu, 1'b0});
  assign scaled_minor = square_scale[0] ? X_WIDTH'(square_sum_uu) : '0;

  jz_tile_squarer #(
    .WIDTH       (SUM_U_WIDTH),
    .RESULT      (X_WIDTH),
    .ADDENDS     (2),
    .ADDEND_MASK (X_MASK),
    .OFFSET      (X_WIDTH'(1))
  ) u_sum_u_square (
    .value   (square_sum_u),
    .addends ({~scaled_minor, ~scaled_major}),
    .sum     (complement_sum),
    .carry   (complement_carry)
  );

  logic [X_WIDTH-1:0] complement;

  jz_tile_adder #(
    .WIDTH (X_WIDTH)
  ) u_x (
    .a   (complement_sum),
    .b   (complement_carry),
    .sum (complement)
  );

  assign square_x = ~complement;

  jz_tile_squarer #(
    .WIDTH  (B_WIDTH),
    .RESULT (KEY_WIDTH)
  ) u_b_square (
    .value   (square_b),
    .addends ('0),
    .sum     (square_b_sum),
    .carry   (square_b_carry)
  );

  logic [X_WIDTH-1:0]     product_x;
  logic [KEY_WIDTH-1:0]   product_b_sum;
  logic [KEY_WIDTH-1:0]   product_b_carry;
  logic [SUM_U_WIDTH-1:0] product_sum_u;
  logic [B_WIDTH-1:0]     product_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_x       <= '0;
      product_b_sum   <= '0;
      product_b_carry <= '0;
      product_sum_u   <= '0;
      product_b       <= '0;
    end else begin
      product_x       <= square_x;
      product_b_sum   <= square_b_sum;
      product_b_carry <= square_b_carry;
      product_sum_u   <= square_sum_u;
      product_b       <= square_b;
    end
  end

  // --------------------------------------------------------------------------
  // Products
  // --------------------------------------------------------------------------

  logic [KEY_WIDTH-1:0] product_ax_sum;
  logic [KEY_WIDTH-1:0] product_ax_carry;

  jz_tile_multiplier #(
    .MULTIPLICAND (A_WIDTH),
    .MULTIPLIER   (X_WIDTH),
    .RESULT       (KEY_WIDTH),
    .COPIES       (SPREAD_COPIES)
  ) u_ax (
    .multiplicand (spread),
    .triple       (spread_triple),
    .multiplier   (product_x),
    .sum          (product_ax_sum),
    .carry        (product_ax_carry)
  );

  // n B**2 enters the key stage as its two scaled rows, selected here after
  // the square's own add. Selecting them in the key stage put the scale's
  // fan-out to 122 bits in series with the key adder.
  logic [KEY_WIDTH-1:0] product_b_square;

  assign product_b_square = product_b_sum + product_b_carry;

  logic [KEY_WIDTH-1:0]   key_ax_sum;
  logic [KEY_WIDTH-1:0]   key_ax_carry;
  logic [KEY_WIDTH-1:0]   key_b_major;
  logic [KEY_WIDTH-1:0]   key_b_minor;
  logic [SUM_U_WIDTH-1:0] key_sum_u;
  logic [B_WIDTH-1:0]     key_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      key_ax_sum   <= '0;
      key_ax_carry <= '0;
      key_b_major  <= '0;
      key_b_minor  <= '0;
      key_sum_u    <= '0;
      key_b        <= '0;
    end else begin
      key_ax_sum   <= product_ax_sum;
      key_ax_carry <= product_ax_carry;
      key_b_major  <= product_scale[1] ? {product_b_square[KEY_WIDTH-3:0], 2'b00} : {product_b_square[KEY_WIDTH-2:0], 1'b0};
      key_b_minor  <= product_scale[0] ? product_b_square : '0;
      key_sum_u    <= product_sum_u;
      key_b        <= product_b;
    end
  end

  // --------------------------------------------------------------------------
  // Key
  // --------------------------------------------------------------------------

  // K = A X - n B**2 = A X + ~(2 or 4 B**2) + ~(B**2 or 0) + 2
  // Two carry-save levels take the four rows to two, with the two +1 in the
  // free low bits of their carry rows. The key leaves the lane unregistered.
  // Its register stands in the select unit, so the wire between the two
  // units is crossed in this stage and the compare stage stays local.
  function automatic logic [KEY_WIDTH-1:0] majority(logic [KEY_WIDTH-1:0] a,
                                                    logic [KEY_WIDTH-1:0] b,
                                                    logic [KEY_WIDTH-1:0] c);
    return (a & b) | (c & (a ^ b));
  endfunction

  logic [KEY_WIDTH-1:0] key_partial [2];
  logic [KEY_WIDTH-1:0] key_major   [2];
  logic [KEY_WIDTH-1:0] key_carry   [2];

  assign key_partial[0] = key_ax_sum ^ key_ax_carry ^ ~key_b_major;
  assign key_major[0]   = majority(key_ax_sum, key_ax_carry, ~key_b_major);
  assign key_carry[0]   = {key_major[0][KEY_WIDTH-2:0], 1'b1};
  assign key_partial[1] = key_partial[0] ^ key_carry[0] ^ ~key_b_minor;
  assign key_major[1]   = majority(key_partial[0], key_carry[0], ~key_b_minor);
  assign key_carry[1]   = {key_major[1][KEY_WIDTH-2:0], 1'b1};

  jz_tile_adder #(
    .WIDTH (KEY_WIDTH)
  ) u_key (
    .a   (key_partial[1]),
    .b   (key_carry[1]),
    .sum (key)
  );

  assign sum_u = key_sum_u;
  assign b     = key_b;

endmodule
