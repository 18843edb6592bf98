// ----------------------------------------------------------------------------
// jz_tile_issue.sv
// Combination issue and station term selection
// ----------------------------------------------------------------------------

module jz_tile_issue
  import jz_pkg::*;
(
  input  logic                                               clk,
  input  logic                                               rst_n,
  input  logic                                               hold,
  input  logic                                               scan_en,

  // station 0 terms complete, and the set that holds them
  input  logic                                               start,
  input  logic [1:0]                                         start_set,

  // term sets
  input  logic [STATION_SETS*COUNT_WIDTH-1:0]                station_hits,
  input  logic [STATION_SETS*A_WIDTH-1:0]                    station_spread,
  input  logic [STATION_SETS*(A_WIDTH+2)-1:0]                station_spread_triple,
  input  logic [STATION_SETS*SUM_U_WIDTH-1:0]                station_sum_u,
  input  logic [STATION_SETS*SUM_UU_WIDTH-1:0]               station_sum_uu,
  input  logic [STATION_SETS*B_WIDTH-1:0]                    station_b,
  input  logic [STATION_SETS*KEPT_HITS*RADIUS_WIDTH-1:0]     station_radius,
  input  logic [STATION_SETS*(KEPT_HITS-1)-1:0]              station_wrap,
  input  logic [STATION_SETS*(KEPT_HITS-1)*SUM_UU_WIDTH-1:0] station_swing_uu,
  input  logic [STATION_SETS*KEPT_HITS*B_WIDTH-1:0]          station_swing_b,

  // sums stage, per lane
  output logic [LANES*KEPT_HITS-1:0]                         combination,
  output logic [LANES*SUM_U_WIDTH-1:0]                       base_sum_u,
  output logic [LANES*SUM_UU_WIDTH-1:0]                      base_sum_uu,
  output logic [LANES*B_WIDTH-1:0]                           base_b,
  output logic [LANES*KEPT_HITS*RADIUS_WIDTH-1:0]            radius,
  output logic [LANES*(KEPT_HITS-1)-1:0]                     wrap,
  output logic [LANES*(KEPT_HITS-1)*SUM_UU_WIDTH-1:0]        swing_uu,
  output logic [LANES*KEPT_HITS*B_WIDTH-1:0]                 swing_b,

  // square and product stages, per lane
  output logic [LANES*2-1:0]                                 square_scale,
  output logic [LANES*A_WIDTH-1:0]                           spread,
  output logic [LANES*(A_WIDTH+2)-1:0]                       spread_triple,
  output logic [LANES*2-1:0]                                 product_scale,

  // compare stage
  output logic                                               compare_valid,
  output logic [4:0]                                         compare_cycle,
  output logic [1:0]                                         compare_set
);

  // Cycle k issues combination 16 s + c = LANES * k + l on lane l, so a cycle
  // may span two stations. Each stage looks up the term set of its own slot.

  localparam int DEPTH        = 5;
  localparam int RADII_WIDTH  = KEPT_HITS * RADIUS_WIDTH;
  localparam int UU_WIDTH     = (KEPT_HITS - 1) * SUM_UU_WIDTH;
  localparam int MOMENT_WIDTH = KEPT_HITS * B_WIDTH;
  localparam int TRIPLE_WIDTH = A_WIDTH + 2;

  // --------------------------------------------------------------------------
  // Issue counter and slot pipeline
  // --------------------------------------------------------------------------

  logic       gated_clk;
  logic       stage_valid [DEPTH];
  logic [4:0] stage_cycle [DEPTH];
  logic [1:0] stage_set   [DEPTH];

  jz_clock_gate u_gate (
    .clk         (clk),
    .enable      (!hold),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid[0] <= 1'b0;
      stage_cycle[0] <= '0;
      stage_set[0]   <= '0;
    end else if (start) begin
      stage_valid[0] <= 1'b1;
      stage_cycle[0] <= '0;
      stage_set[0]   <= start_set;
    end else if (stage_valid[0]) begin
      stage_valid[0] <= stage_cycle[0] != 5'(TILE_BUSY_CYCLES - 1);
      stage_cycle[0] <= stage_cycle[0] + 5'd1;
    end
  end

  for (genvar stage = 1; stage < DEPTH; stage++) begin : g_stage
    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_valid[stage] <= 1'b0;
        stage_cycle[stage] <= '0;
        stage_set[stage]   <= '0;
      end else begin
        stage_valid[stage] <= stage_valid[stage-1];
        stage_cycle[stage] <= stage_cycle[stage-1];
        stage_set[stage]   <= stage_set[stage-1];
      end
    end
  end

  assign compare_valid = stage_valid[DEPTH-1];
  assign compare_cycle = stage_cycle[DEPTH-1];
  assign compare_set   = stage_set[DEPTH-1];

  // --------------------------------------------------------------------------
  // Term set lookup per lane
  // --------------------------------------------------------------------------

  function automatic logic [1:0] scale_of(logic [COUNT_WIDTH-1:0] hits);
    return {hits == 3'd4, hits == 3'd3};
  endfunction

  // Each group of terms reads its set through its own copy of the sums set
  // register: the sum terms, B and the wraps, the radii, and every hit's
  // swing terms. One register drove all 318 select bits of a lane through a
  // long buffer chain.
  localparam int SET_SUMS     = 0;
  localparam int SET_MOMENT   = 1;
  localparam int SET_RADIUS   = 2;
  localparam int SET_SWING_UU = 3;
  localparam int SET_SWING_B  = 2 + KEPT_HITS;
  localparam int SET_COPIES   = 2 + 2 * KEPT_HITS;
  localparam int SET_BITS     = $clog2(STATION_SETS);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [5:0]              sums_slot;
    logic [1:0]              square_set;
    logic [A_WIDTH-1:0]      spread_q;
    logic [TRIPLE_WIDTH-1:0] spread_triple_q;
    logic [1:0]              product_scale_q;

    logic [4:0]              next_cycle;
    logic [1:0]              next_first;
    logic [5:0]              next_slot;
    logic [1:0]              next_set;

    (* keep *) logic [SET_BITS-1:0] sums_set [SET_COPIES];

    assign sums_slot   = 6'(stage_cycle[0] * LANES + lane);

    // Sums set
    // The set of the slot that enters the sums stage is found a cycle early
    // from the counter's next value, so the wide term select is driven by a
    // register.
    assign next_cycle = start ? '0 : stage_valid[0] ? stage_cycle[0] + 5'd1 : stage_cycle[0];
    assign next_first = start ? start_set : stage_set[0];
    assign next_slot  = 6'(next_cycle * LANES + lane);
    assign next_set   = station_set(next_first, next_slot[5:4]);

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int copy = 0; copy < SET_COPIES; copy++) begin
          sums_set[copy] <= '0;
        end
      end else begin
        for (int copy = 0; copy < SET_COPIES; copy++) begin
          sums_set[copy] <= SET_BITS'(next_set);
        end
      end
    end

    // Set select and product operands
    // The lane's set follows its combination down the stages, and the
    // product operands are selected a stage ahead and registered, so no set
    // arithmetic sits in the multiplier's cycle. A set is complete before
    // its first combination issues and is not rewritten until its last one
    // has left the lanes.
    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        square_set      <= '0;
        spread_q        <= '0;
        spread_triple_q <= '0;
        product_scale_q <= '0;
      end else begin
        square_set      <= 2'(sums_set[SET_SUMS]);
        spread_q        <= station_spread[square_set*A_WIDTH +: A_WIDTH];
        spread_triple_q <= station_spread_triple[square_set*TRIPLE_WIDTH +: TRIPLE_WIDTH];
        product_scale_q <= scale_of(station_hits[square_set*COUNT_WIDTH +: COUNT_WIDTH]);
      end
    end

    assign combination[lane*KEPT_HITS +: KEPT_HITS] = sums_slot[3:0];

    assign base_sum_u[lane*SUM_U_WIDTH +: SUM_U_WIDTH]    = station_sum_u[sums_set[SET_SUMS]*SUM_U_WIDTH +: SUM_U_WIDTH];
    assign base_sum_uu[lane*SUM_UU_WIDTH +: SUM_UU_WIDTH] = station_sum_uu[sums_set[SET_SUMS]*SUM_UU_WIDTH +: SUM_UU_WIDTH];
    assign base_b[lane*B_WIDTH +: B_WIDTH]                = station_b[sums_set[SET_MOMENT]*B_WIDTH +: B_WIDTH];
    assign wrap[lane*(KEPT_HITS-1) +: KEPT_HITS-1]        = station_wrap[sums_set[SET_MOMENT]*(KEPT_HITS-1) +: KEPT_HITS-1];
    assign radius[lane*RADII_WIDTH +: RADII_WIDTH]        = station_radius[sums_set[SET_RADIUS]*RADII_WIDTH +: RADII_WIDTH];

    for (genvar hit = 1; hit < KEPT_HITS; hit++) begin : g_swing_uu
      assign swing_uu[lane*UU_WIDTH+(hit-1)*SUM_UU_WIDTH +: SUM_UU_WIDTH]
           = station_swing_uu[sums_set[SET_SWING_UU+hit-1]*UU_WIDTH+(hit-1)*SUM_UU_WIDTH +: SUM_UU_WIDTH];
    end

    for (genvar hit = 0; hit < KEPT_HITS; hit++) begin : g_swing_b
      assign swing_b[lane*MOMENT_WIDTH+hit*B_WIDTH +: B_WIDTH]
           = station_swing_b[sums_set[SET_SWING_B+hit]*MOMENT_WIDTH+hit*B_WIDTH +: B_WIDTH];
    end

    assign square_scale[lane*2 +: 2]                        = scale_of(station_hits[square_set*COUNT_WIDTH +: COUNT_WIDTH]);
    assign spread[lane*A_WIDTH +: A_WIDTH]                  = spread_q;
    assign spread_triple[lane*TRIPLE_WIDTH +: TRIPLE_WIDTH] = spread_triple_q;
    assign product_scale[lane*2 +: 2]                       = product_scale_q;
  end

endmodule
