// ----------------------------------------------------------------------------
// jz_tile_sagitta.sv
// Station means, slopes, sagitta, deflection and fit result
// ----------------------------------------------------------------------------

module jz_tile_sagitta
  import jz_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            hold,
  input  logic                            scan_en,

  // station order of the seed whose issue starts
  input  logic                            seed_start,
  input  logic                            seed_swap,

  // closed station
  input  logic                            close_valid,
  input  logic [1:0]                      close_station,
  input  logic [COUNT_WIDTH-1:0]          close_hits,
  input  logic [POSITION_WIDTH-1:0]       close_origin,
  input  logic [A_WIDTH-1:0]              close_spread,
  input  logic [A_WIDTH+1:0]              close_spread_triple,
  input  logic [STATIONS*SUM_U_WIDTH-1:0] best_sum_u,
  input  logic [2*B_WIDTH-1:0]            best_b,

  input  logic [RESULT_WIDTH-1:0]         ratio,

  output logic                            fit_valid,
  output logic                            fit_nofit,
  output logic [RESULT_WIDTH-1:0]         fit_sagitta,
  output logic [RESULT_WIDTH-1:0]         fit_deflection
);

  localparam int DIFFERENCE_WIDTH = MEAN_WIDTH + 1;
  localparam int PRODUCT_WIDTH    = DIFFERENCE_WIDTH + RESULT_WIDTH;

  logic gated_clk;

  jz_clock_gate u_gate (
    .clk         (clk),
    .enable      (!hold),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Station order
  // --------------------------------------------------------------------------

  // Stations are closed by position. The order is taken at the seed's issue
  // start and moved on when its first position closes, because the next
  // seed's issue starts before this seed's result is formed.
  logic next_swap;
  logic swap;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_swap <= 1'b0;
      swap      <= 1'b0;
    end else begin
      if (seed_start) begin
        next_swap <= seed_swap;
      end
      if (close_valid && close_station == 2'd0) begin
        swap <= next_swap;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slopes of the first two positions
  // --------------------------------------------------------------------------

  // A division takes one start clock and eight digit clocks. One divider
  // serves both positions when the second position's division, started once
  // the first one is done, still ends before the deflection is formed, five
  // clocks after the last position closes.
  localparam int DIVISION  = 9;
  localparam int CLOSE_0   = (COMBINATIONS - 1) / LANES;
  localparam int CLOSE_1   = (2 * COMBINATIONS - 1) / LANES;
  localparam int CLOSE_2   = (3 * COMBINATIONS - 1) / LANES;
  localparam int LATE_1    = CLOSE_1 + 1 > CLOSE_0 + 1 + DIVISION ? CLOSE_1 + 1 : CLOSE_0 + 1 + DIVISION;
  localparam bit SHARED    = LATE_1 + DIVISION - 1 <= CLOSE_2 + 4;

  logic [1:0]                slope_negative;
  logic [2*RESULT_WIDTH-1:0] slope_magnitude;

  if (SHARED) begin : g_shared
    logic                    busy;
    logic                    pending;
    logic                    second;
    logic                    start;
    logic                    negative;
    logic [RESULT_WIDTH-1:0] magnitude;
    logic                    first_negative;
    logic [RESULT_WIDTH-1:0] first_magnitude;

    // The close registers keep the second position's terms until the last
    // position closes, so a waiting division still finds them.
    assign second = (close_valid && close_station == 2'd1) || pending;
    assign start  = (close_valid && close_station == 2'd0) || (second && !busy);

    jz_tile_divider u_divider (
      .clk           (clk),
      .rst_n         (rst_n),
      .hold          (hold),
      .scan_en       (scan_en),
      .start         (start),
      .b             (close_station[0] ? best_b[B_WIDTH +: B_WIDTH] : best_b[0 +: B_WIDTH]),
      .hits          (close_hits),
      .spread        (close_spread),
      .spread_triple (close_spread_triple),
      .busy          (busy),
      .negative      (negative),
      .magnitude     (magnitude)
    );

    // The first slope is set aside when the second division starts.
    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        pending         <= 1'b0;
        first_negative  <= 1'b0;
        first_magnitude <= '0;
      end else begin
        pending <= second && busy;
        if (second && !busy) begin
          first_negative  <= negative;
          first_magnitude <= magnitude;
        end
      end
    end

    assign slope_negative  = {negative, first_negative};
    assign slope_magnitude = {magnitude, first_magnitude};
  end else begin : g_separate
    for (genvar station = 0; station < 2; station++) begin : g_slope
      jz_tile_divider u_divider (
        .clk           (clk),
        .rst_n         (rst_n),
        .hold          (hold),
        .scan_en       (scan_en),
        .start         (close_valid && close_station == 2'(station)),
        .b             (best_b[station*B_WIDTH +: B_WIDTH]),
        .hits          (close_hits),
        .spread        (close_spread),
        .spread_triple (close_spread_triple),
        .busy          (),
        .negative      (slope_negative[station]),
        .magnitude     (slope_magnitude[station*RESULT_WIDTH +: RESULT_WIDTH])
      );
    end
  end

  // --------------------------------------------------------------------------
  // Mean, upper quotient bits
  // --------------------------------------------------------------------------

  // trunc(Su / n) is taken from the ones' complement f of a negative Su, with
  // one added to the quotient when n divides f + 1. Only n = 3 needs a real
  // division; 1, 2 and 4 are shifts. The remainder of f / 3 runs through the
  // bits from the top, ten in the first clock and six in the second.
  localparam int UPPER_BITS = 10;
  localparam int LOWER_BITS = SUM_U_WIDTH - UPPER_BITS;

  function automatic logic third_bit(logic [1:0] remainder, logic next);
    return remainder[1] || (remainder[0] && next);
  endfunction

  function automatic logic [1:0] third_step(logic [1:0] remainder, logic next);
    return {(remainder[0] && !next) || (remainder[1] && next),
            (remainder == 2'd0 && next) || (remainder[1] && !next)};
  endfunction

  logic [SUM_U_WIDTH-1:0] mean_sum_u;
  logic                   mean_sign;
  logic [SUM_U_WIDTH-1:0] mean_folded;
  logic [1:0]             upper_remainder;
  logic [UPPER_BITS-1:0]  upper_quotient;

  assign mean_sum_u  = best_sum_u[close_station*SUM_U_WIDTH +: SUM_U_WIDTH];
  assign mean_sign   = mean_sum_u[SUM_U_WIDTH-1];
  assign mean_folded = mean_sum_u ^ {SUM_U_WIDTH{mean_sign}};

  always_comb begin
    upper_remainder = 2'd0;
    for (int step = 0; step < UPPER_BITS; step++) begin
      upper_quotient[UPPER_BITS-1-step] = third_bit(upper_remainder, mean_folded[SUM_U_WIDTH-1-step]);
      upper_remainder                   = third_step(upper_remainder, mean_folded[SUM_U_WIDTH-1-step]);
    end
  end

  logic                      lower_valid;
  logic [1:0]                lower_station;
  logic                      lower_segment;
  logic                      lower_sign;
  logic [COUNT_WIDTH-1:0]    lower_hits;
  logic [POSITION_WIDTH-1:0] lower_origin;
  logic [SUM_U_WIDTH-1:0]    lower_folded;
  logic [UPPER_BITS-1:0]     lower_quotient;
  logic [1:0]                lower_remainder;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      lower_valid     <= 1'b0;
      lower_station   <= '0;
      lower_segment   <= 1'b0;
      lower_sign      <= 1'b0;
      lower_hits      <= '0;
      lower_origin    <= '0;
      lower_folded    <= '0;
      lower_quotient  <= '0;
      lower_remainder <= '0;
    end else begin
      lower_valid     <= close_valid;
      lower_station   <= close_station;
      lower_segment   <= close_hits >= 3'd2 && |close_spread;
      lower_sign      <= mean_sign;
      lower_hits      <= close_hits;
      lower_origin    <= close_origin;
      lower_folded    <= mean_folded;
      lower_quotient  <= upper_quotient;
      lower_remainder <= upper_remainder;
    end
  end

  // --------------------------------------------------------------------------
  // Mean, lower quotient bits and differences
  // --------------------------------------------------------------------------

  // The means of stations 0 and 1 are kept by station, whatever their
  // positions. The last position, always station 2, leaves Y2 - Y0.
  logic [1:0]             lower_rest;
  logic [LOWER_BITS-1:0]  lower_third;
  logic [SUM_U_WIDTH-1:0] third;
  logic [SUM_U_WIDTH-1:0] quotient;
  logic                   round_up;

  always_comb begin
    lower_rest = lower_remainder;
    for (int step = 0; step < LOWER_BITS; step++) begin
      lower_third[LOWER_BITS-1-step] = third_bit(lower_rest, lower_folded[LOWER_BITS-1-step]);
      lower_rest                     = third_step(lower_rest, lower_folded[LOWER_BITS-1-step]);
    end
  end

  assign third = {lower_quotient, lower_third};

  always_comb begin
    case (lower_hits)
      3'd2:    quotient = {1'b0, lower_folded[SUM_U_WIDTH-1:1]};
      3'd3:    quotient = third;
      3'd4:    quotient = {2'b00, lower_folded[SUM_U_WIDTH-1:2]};
      default: quotient = lower_folded;
    endcase
  end

  always_comb begin
    case (lower_hits)
      3'd2:    round_up = lower_folded[0];
      3'd3:    round_up = lower_rest == 2'd2;
      3'd4:    round_up = &lower_folded[1:0];
      default: round_up = 1'b1;
    endcase
  end

  logic                        lower_outer;
  logic [DIFFERENCE_WIDTH-1:0] mean_term;
  logic [DIFFERENCE_WIDTH-1:0] inner_term;
  logic [DIFFERENCE_WIDTH-1:0] mean_difference;
  logic [MEAN_WIDTH-1:0]       inner_mean;
  logic [MEAN_WIDTH-1:0]       middle_mean;
  logic [DIFFERENCE_WIDTH-1:0] middle_difference;
  logic [DIFFERENCE_WIDTH-1:0] outer_difference;
  logic                        outer_valid;
  logic                        nofit;

  assign lower_outer = lower_station == 2'd2;
  assign mean_term   = lower_sign ? ~DIFFERENCE_WIDTH'(quotient) : DIFFERENCE_WIDTH'(quotient);
  assign inner_term  = lower_outer ? ~DIFFERENCE_WIDTH'(signed'(inner_mean)) : '0;

  assign mean_difference = DIFFERENCE_WIDTH'(signed'(lower_origin)) + mean_term + inner_term
                         + DIFFERENCE_WIDTH'(lower_sign && !round_up)
                         + DIFFERENCE_WIDTH'(lower_outer);

  // Position p < 2 is station p when the order is (0, 1, 2), and station
  // 1 - p when it is (1, 0, 2).
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      inner_mean        <= '0;
      middle_mean       <= '0;
      middle_difference <= '0;
      outer_difference  <= '0;
      outer_valid       <= 1'b0;
      nofit             <= 1'b0;
    end else begin
      if (lower_valid && lower_station == {1'b0, swap}) begin
        inner_mean <= mean_difference[MEAN_WIDTH-1:0];
      end
      if (lower_valid && lower_station == {1'b0, !swap}) begin
        middle_mean <= mean_difference[MEAN_WIDTH-1:0];
      end
      if (lower_valid && lower_outer) begin
        middle_difference <= DIFFERENCE_WIDTH'(signed'(middle_mean)) - DIFFERENCE_WIDTH'(signed'(inner_mean));
        outer_difference  <= mean_difference;
      end
      if (lower_valid) begin
        nofit <= !lower_segment || (lower_station != 2'd0 && nofit);
      end
      outer_valid <= lower_valid && lower_outer;
    end
  end

  // --------------------------------------------------------------------------
  // Sagitta product
  // --------------------------------------------------------------------------

  logic [PRODUCT_WIDTH-1:0] product_sum;
  logic [PRODUCT_WIDTH-1:0] product_carry;
  logic [PRODUCT_WIDTH-1:0] scaled_sum;
  logic [PRODUCT_WIDTH-1:0] scaled_carry;
  logic                     scaled_valid;

  jz_tile_booth #(
    .MULTIPLICAND (DIFFERENCE_WIDTH),
    .MULTIPLIER   (RESULT_WIDTH + 1),
    .RESULT       (PRODUCT_WIDTH)
  ) u_product (
    .multiplicand (outer_difference),
    .multiplier   ({1'b0, ratio}),
    .sum          (product_sum),
    .carry        (product_carry)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_sum   <= '0;
      scaled_carry <= '0;
      scaled_valid <= 1'b0;
    end else begin
      scaled_sum   <= product_sum;
      scaled_carry <= product_carry;
      scaled_valid <= outer_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Truncated quotient
  // --------------------------------------------------------------------------

  // trunc((Y2 - Y0) R / 65536) keeps the upper bits of the product and adds
  // one when a negative product has a fraction.
  logic [PRODUCT_WIDTH-1:0]    scaled;
  logic [DIFFERENCE_WIDTH-1:0] shift_upper;
  logic                        shift_round;
  logic                        shift_valid;

  assign scaled = scaled_sum + scaled_carry;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_upper <= '0;
      shift_round <= 1'b0;
      shift_valid <= 1'b0;
    end else begin
      shift_upper <= scaled[PRODUCT_WIDTH-1:RESULT_WIDTH];
      shift_round <= scaled[PRODUCT_WIDTH-1] && |scaled[RESULT_WIDTH-1:0];
      shift_valid <= scaled_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Sagitta and deflection
  // --------------------------------------------------------------------------

  function automatic logic [RESULT_WIDTH-1:0] saturate(logic [DIFFERENCE_WIDTH:0] value);
    if (value[DIFFERENCE_WIDTH] && !(&value[DIFFERENCE_WIDTH-1:RESULT_WIDTH-1])) begin
      return {1'b1, {(RESULT_WIDTH-1){1'b0}}};
    end
    if (!value[DIFFERENCE_WIDTH] && |value[DIFFERENCE_WIDTH-1:RESULT_WIDTH-1]) begin
      return {1'b0, {(RESULT_WIDTH-1){1'b1}}};
    end
    return value[RESULT_WIDTH-1:0];
  endfunction

  logic [DIFFERENCE_WIDTH:0] sagitta_raw;
  logic [DIFFERENCE_WIDTH:0] deflection_raw;
  logic [1:0]                station_negative;
  logic [DIFFERENCE_WIDTH:0] middle_term;
  logic [DIFFERENCE_WIDTH:0] inner_term_slope;
  logic [RESULT_WIDTH-1:0]   sagitta;
  logic [RESULT_WIDTH-1:0]   deflection;
  logic                      result_valid;

  // S = Y1 - Y0 - trunc(...), the truncated quotient negated as ~q + 1 - round
  assign sagitta_raw = (DIFFERENCE_WIDTH+1)'(signed'(middle_difference))
                     + ~(DIFFERENCE_WIDTH+1)'(signed'(shift_upper))
                     + (DIFFERENCE_WIDTH+1)'(!shift_round);

  // D = slope1 - slope0 from signs and magnitudes. The slopes come by
  // position, so with the order (1, 0, 2) both signs are flipped rather than
  // the two slopes swapped.
  assign station_negative = slope_negative ^ {2{swap}};
  assign middle_term      = station_negative[1] ? ~(DIFFERENCE_WIDTH+1)'(slope_magnitude[RESULT_WIDTH +: RESULT_WIDTH])
                                                :  (DIFFERENCE_WIDTH+1)'(slope_magnitude[RESULT_WIDTH +: RESULT_WIDTH]);
  assign inner_term_slope = station_negative[0] ?  (DIFFERENCE_WIDTH+1)'(slope_magnitude[0 +: RESULT_WIDTH])
                                                : ~(DIFFERENCE_WIDTH+1)'(slope_magnitude[0 +: RESULT_WIDTH]);
  assign deflection_raw   = middle_term + inner_term_slope
                          + (DIFFERENCE_WIDTH+1)'(station_negative[1])
                          + (DIFFERENCE_WIDTH+1)'(!station_negative[0]);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sagitta      <= '0;
      deflection   <= '0;
      result_valid <= 1'b0;
    end else begin
      sagitta      <= saturate(sagitta_raw);
      deflection   <= saturate(deflection_raw);
      result_valid <= shift_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Fit result
  // --------------------------------------------------------------------------

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_valid      <= 1'b0;
      fit_nofit      <= 1'b0;
      fit_sagitta    <= '0;
      fit_deflection <= '0;
    end else begin
      fit_valid      <= result_valid;
      fit_nofit      <= result_valid && nofit;
      fit_sagitta    <= result_valid && !nofit ? sagitta : '0;
      fit_deflection <= result_valid && !nofit ? deflection : '0;
    end
  end

endmodule
