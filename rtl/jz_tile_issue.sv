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

  // sums stage, per lane, with the combination one clock ahead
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
  output logic [LANES*SPREAD_COPIES*A_WIDTH-1:0]             spread,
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
  // Next slot
  // --------------------------------------------------------------------------

  // The slot that enters the sums stage in the next clock, for the lanes'
  // combination registers and the sums set
  logic [4:0] next_cycle;
  logic [1:0] next_first;

  assign next_cycle = start ? '0 : stage_valid[0] ? stage_cycle[0] + 5'd1 : stage_cycle[0];
  assign next_first = start ? start_set : stage_set[0];

  // --------------------------------------------------------------------------
  // Sums set
  // --------------------------------------------------------------------------

  // The set of the slot that enters the sums stage is found a cycle early
  // from the counter's next value, so the wide term select is driven by a
  // register. Each group of terms reads its set through its own copy of that
  // register: the sum terms, B and the wraps, the radii, and every hit's
  // swing terms. One register drove the 318 select bits through a buffer
  // chain of 3.3 ns. When stations are issued in whole cycles, the lanes of
  // a cycle share one station and so share these copies and the selects.
  localparam int SET_LANES    = STATION_ALIGNED ? 1 : LANES;
  localparam int SET_SUMS     = 0;
  localparam int SET_MOMENT   = 1;
  localparam int SET_RADIUS   = 2;
  localparam int SET_SWING_UU = 3;
  localparam int SET_SWING_B  = 2 + KEPT_HITS;
  localparam int SET_COPIES   = 2 + 2 * KEPT_HITS;
  localparam int SET_BITS     = $clog2(STATION_SETS);

  logic [SET_BITS-1:0] term_set [SET_LANES][SET_COPIES];

  for (genvar lane = 0; lane < SET_LANES; lane++) begin : g_sums_set
    logic [5:0] next_slot;
    logic [1:0] next_set;

    assign next_slot  = 6'(next_cycle * LANES + lane);
    assign next_set   = station_set(next_first, next_slot[5:4]);

    // Synthesis would merge the copies, so each register process is kept.
    for (genvar copy = 0; copy < SET_COPIES; copy++) begin : g_copy
      logic [SET_BITS-1:0] set;

      (* keep *)
      always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
          set <= '0;
        end else begin
          set <= SET_BITS'(next_set);
        end
      end

      assign term_set[lane][copy] = set;
    end
  end

  // --------------------------------------------------------------------------
  // Term set lookup per lane
  // --------------------------------------------------------------------------

  function automatic logic [1:0] scale_of(logic [COUNT_WIDTH-1:0] hits);
    return {hits == 3'd4, hits == 3'd3};
  endfunction

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int SOURCE = STATION_ALIGNED ? 0 : lane;

    logic [5:0]              sums_slot;
    logic [5:0]              next_slot;
    logic [1:0]              sums_stage_set;
    logic [1:0]              square_set;
    logic [1:0]              square_scale_q;
    logic [TRIPLE_WIDTH-1:0] spread_triple_q;
    logic [1:0]              product_scale_q;

    assign sums_slot      = 6'(stage_cycle[0] * LANES + lane);
    assign next_slot      = 6'(next_cycle * LANES + lane);
    assign sums_stage_set = station_set(stage_set[0], sums_slot[5:4]);

    // Set select and stage operands
    // The lane's set follows its combination down the stages, and the
    // square scale and the product operands are selected a stage ahead and
    // registered, so no set arithmetic sits in the squarer's or the
    // multiplier's cycle. A set is complete before its first combination
    // issues and is not rewritten until its last one has left the lanes.
    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        square_set      <= '0;
        square_scale_q  <= '0;
        spread_triple_q <= '0;
        product_scale_q <= '0;
      end else begin
        square_set      <= sums_stage_set;
        square_scale_q  <= scale_of(station_hits[sums_stage_set*COUNT_WIDTH +: COUNT_WIDTH]);
        spread_triple_q <= station_spread_triple[square_set*TRIPLE_WIDTH +: TRIPLE_WIDTH];
        product_scale_q <= scale_of(station_hits[square_set*COUNT_WIDTH +: COUNT_WIDTH]);
      end
    end

    // The multiplicand is registered once for each group of the multiplier's
    // digit rows, because synthesis had merged both lanes' registers into
    // one, which drove the 26 selects of a bit in both multipliers through a
    // buffer chain of 4 ns (run T22). Each copy's register process is kept,
    // so that no copy is merged with another.
    for (genvar copy = 0; copy < SPREAD_COPIES; copy++) begin : g_spread
      logic [A_WIDTH-1:0] spread_q;

      (* keep *)
      always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
          spread_q <= '0;
        end else begin
          spread_q <= station_spread[square_set*A_WIDTH +: A_WIDTH];
        end
      end

      assign spread[(lane*SPREAD_COPIES+copy)*A_WIDTH +: A_WIDTH] = spread_q;
    end

    assign combination[lane*KEPT_HITS +: KEPT_HITS] = next_slot[3:0];

    assign base_sum_u[lane*SUM_U_WIDTH +: SUM_U_WIDTH]    = station_sum_u[term_set[SOURCE][SET_SUMS]*SUM_U_WIDTH +: SUM_U_WIDTH];
    assign base_sum_uu[lane*SUM_UU_WIDTH +: SUM_UU_WIDTH] = station_sum_uu[term_set[SOURCE][SET_SUMS]*SUM_UU_WIDTH +: SUM_UU_WIDTH];
    assign base_b[lane*B_WIDTH +: B_WIDTH]                = station_b[term_set[SOURCE][SET_MOMENT]*B_WIDTH +: B_WIDTH];
    assign wrap[lane*(KEPT_HITS-1) +: KEPT_HITS-1]        = station_wrap[term_set[SOURCE][SET_MOMENT]*(KEPT_HITS-1) +: KEPT_HITS-1];
    assign radius[lane*RADII_WIDTH +: RADII_WIDTH]        = station_radius[term_set[SOURCE][SET_RADIUS]*RADII_WIDTH +: RADII_WIDTH];

    for (genvar hit = 1; hit < KEPT_HITS; hit++) begin : g_swing_uu
      assign swing_uu[lane*UU_WIDTH+(hit-1)*SUM_UU_WIDTH +: SUM_UU_WIDTH]
           = station_swing_uu[term_set[SOURCE][SET_SWING_UU+hit-1]*UU_WIDTH+(hit-1)*SUM_UU_WIDTH +: SUM_UU_WIDTH];
    end

    for (genvar hit = 0; hit < KEPT_HITS; hit++) begin : g_swing_b
      assign swing_b[lane*MOMENT_WIDTH+hit*B_WIDTH +: B_WIDTH]
           = station_swing_b[term_set[SOURCE][SET_SWING_B+hit]*MOMENT_WIDTH+hit*B_WIDTH +: B_WIDTH];
    end

    assign square_scale[lane*2 +: 2]                        = square_scale_q;
    assign spread_triple[lane*TRIPLE_WIDTH +: TRIPLE_WIDTH] = spread_triple_q;
    assign product_scale[lane*2 +: 2]                       = product_scale_q;
  end

endmodule
