// ----------------------------------------------------------------------------
// jizera_tile.sv
// Fit tile: capture, setup, lanes, selection and sagitta
// ----------------------------------------------------------------------------

module jizera_tile
  import jz_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             hold,

  // broadcast
  input  logic                             bcast_start,
  input  logic                             bcast_swap,
  input  logic [STATIONS-1:0]              bcast_valid,
  input  logic [STATIONS-1:0]              bcast_own,
  input  logic [2*STATIONS-1:0]            bcast_beat,
  input  logic [STATIONS*ROAD_WIDTH-1:0]   bcast_road,
  input  logic [2*STATIONS-1:0]            bcast_hit_valid,
  input  logic [2*STATIONS*WORD_WIDTH-1:0] bcast_hit,

  // configuration bus
  input  logic                             conf_valid,
  input  logic [CONF_ADDRESS-1:0]          conf_addr,
  input  logic [POSITION_WIDTH-1:0]        conf_data,

  // fit result
  output logic                             fit_valid,
  output logic                             fit_nofit,
  output logic [RESULT_WIDTH-1:0]          fit_sagitta,
  output logic [RESULT_WIDTH-1:0]          fit_deflection,

  // test
  input  logic                             scan_en,
  input  logic                             test_mode,
  input  logic [5:0]                       scan_in,
  output logic [5:0]                       scan_out
);

  // Scan chains are stitched into the netlist, so scan_in and scan_out only
  // hold the pins here. The tile has no reset synchronizer and no other use
  // for test_mode.
  assign scan_out = '0;

  // Latency in clocks from the start strobe on the pins to the result on
  // the pins, 28 + 48 / LANES:
  //   latest beat 0 of the first position  5
  //   capture of the four beats            5
  //   setup of the first position          8
  //   combination issue                    48 / LANES
  //   lane stages after issue              4
  //   means, sagitta and result register   6

  localparam int GEOMETRY_WIDTH = STATIONS * LAYERS * POSITION_WIDTH;
  localparam int TRIPLE_WIDTH   = A_WIDTH + 2;
  localparam int SPREAD_WIDTH   = SPREAD_COPIES * A_WIDTH;
  localparam int RADII_WIDTH    = KEPT_HITS * RADIUS_WIDTH;
  localparam int UU_WIDTH       = (KEPT_HITS - 1) * SUM_UU_WIDTH;
  localparam int MOMENT_WIDTH   = KEPT_HITS * B_WIDTH;

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------

  logic [GEOMETRY_WIDTH-1:0] layer_z;
  logic [GEOMETRY_WIDTH-1:0] layer_y;
  logic [RESULT_WIDTH-1:0]   ratio;

  jz_tile_config u_config (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .conf_valid (conf_valid),
    .conf_addr  (conf_addr),
    .conf_data  (conf_data),
    .layer_z    (layer_z),
    .layer_y    (layer_y),
    .ratio      (ratio)
  );

  // --------------------------------------------------------------------------
  // Capture
  // --------------------------------------------------------------------------

  logic                                      start;
  logic                                      swap;
  logic [STATIONS*KEPT_HITS*ENTRY_WIDTH-1:0] entries;
  logic [STATIONS*COUNT_WIDTH-1:0]           counts;
  logic [STATIONS*CENTERED_WIDTH-1:0]        sums_z;

  jz_tile_capture u_capture (
    .clk             (clk),
    .rst_n           (rst_n),
    .hold            (hold),
    .scan_en         (scan_en),
    .bcast_start     (bcast_start),
    .bcast_swap      (bcast_swap),
    .bcast_valid     (bcast_valid),
    .bcast_own       (bcast_own),
    .bcast_beat      (bcast_beat),
    .bcast_road      (bcast_road),
    .bcast_hit_valid (bcast_hit_valid),
    .bcast_hit       (bcast_hit),
    .layer_z         (layer_z),
    .start           (start),
    .swap            (swap),
    .entries         (entries),
    .counts          (counts),
    .sums_z          (sums_z)
  );

  // --------------------------------------------------------------------------
  // Station setup
  // --------------------------------------------------------------------------

  logic [STATION_SETS-1:0]   write;
  logic                      issue_start;
  logic [1:0]                issue_set;
  logic                      issue_swap;
  logic [COUNT_WIDTH-1:0]    write_hits;
  logic [POSITION_WIDTH-1:0] write_origin;
  logic [A_WIDTH-1:0]        write_spread;
  logic [TRIPLE_WIDTH-1:0]   write_spread_triple;
  logic [SUM_U_WIDTH-1:0]    write_sum_u;
  logic [SUM_UU_WIDTH-1:0]   write_sum_uu;
  logic [B_WIDTH-1:0]        write_b;
  logic [RADIUS_WIDTH-1:0]   write_radius;
  logic                      write_wrap;
  logic [SUM_UU_WIDTH-1:0]   write_swing_uu;
  logic [B_WIDTH-1:0]        write_swing_b;

  logic [STATION_SETS*COUNT_WIDTH-1:0]    station_hits;
  logic [STATION_SETS*POSITION_WIDTH-1:0] station_origin;
  logic [STATION_SETS*A_WIDTH-1:0]        station_spread;
  logic [STATION_SETS*TRIPLE_WIDTH-1:0]   station_spread_triple;
  logic [STATION_SETS*SUM_U_WIDTH-1:0]    station_sum_u;
  logic [STATION_SETS*SUM_UU_WIDTH-1:0]   station_sum_uu;
  logic [STATION_SETS*B_WIDTH-1:0]        station_b;
  logic [STATION_SETS*RADII_WIDTH-1:0]    station_radius;
  logic [STATION_SETS*(KEPT_HITS-1)-1:0]  station_wrap;
  logic [STATION_SETS*UU_WIDTH-1:0]       station_swing_uu;
  logic [STATION_SETS*MOMENT_WIDTH-1:0]   station_swing_b;

  jz_tile_setup u_setup (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .hold                  (hold),
    .scan_en               (scan_en),
    .start                 (start),
    .swap                  (swap),
    .entries               (entries),
    .counts                (counts),
    .sums_z                (sums_z),
    .layer_z               (layer_z),
    .layer_y               (layer_y),
    .write                 (write),
    .issue_start           (issue_start),
    .issue_set             (issue_set),
    .issue_swap            (issue_swap),
    .write_hits            (write_hits),
    .write_origin          (write_origin),
    .write_spread          (write_spread),
    .write_spread_triple   (write_spread_triple),
    .write_sum_u           (write_sum_u),
    .write_sum_uu          (write_sum_uu),
    .write_b               (write_b),
    .write_radius          (write_radius),
    .write_wrap            (write_wrap),
    .write_swing_uu        (write_swing_uu),
    .write_swing_b         (write_swing_b),
    .station_spread        (station_spread),
    .station_spread_triple (station_spread_triple),
    .station_sum_u         (station_sum_u),
    .station_sum_uu        (station_sum_uu),
    .station_b             (station_b)
  );

  // --------------------------------------------------------------------------
  // Station term sets
  // --------------------------------------------------------------------------

  // A set is rewritten only after the last combination of the station that it
  // held has left the compare stage, at the closest seed spacing of
  // 48 / LANES cycles.
  for (genvar station = 0; station < STATION_SETS; station++) begin : g_station
    logic station_clk;

    jz_clock_gate u_gate (
      .clk         (clk),
      .enable      (!hold && write[station]),
      .test_enable (scan_en),
      .gated_clk   (station_clk)
    );

    jz_tile_station u_station (
      .clk                 (station_clk),
      .rst_n               (rst_n),
      .write_hits          (write_hits),
      .write_origin        (write_origin),
      .write_spread        (write_spread),
      .write_spread_triple (write_spread_triple),
      .write_sum_u         (write_sum_u),
      .write_sum_uu        (write_sum_uu),
      .write_b             (write_b),
      .write_radius        (write_radius),
      .write_wrap          (write_wrap),
      .write_swing_uu      (write_swing_uu),
      .write_swing_b       (write_swing_b),
      .hits                (station_hits[station*COUNT_WIDTH +: COUNT_WIDTH]),
      .origin              (station_origin[station*POSITION_WIDTH +: POSITION_WIDTH]),
      .spread              (station_spread[station*A_WIDTH +: A_WIDTH]),
      .spread_triple       (station_spread_triple[station*TRIPLE_WIDTH +: TRIPLE_WIDTH]),
      .base_sum_u          (station_sum_u[station*SUM_U_WIDTH +: SUM_U_WIDTH]),
      .base_sum_uu         (station_sum_uu[station*SUM_UU_WIDTH +: SUM_UU_WIDTH]),
      .base_b              (station_b[station*B_WIDTH +: B_WIDTH]),
      .radius              (station_radius[station*RADII_WIDTH +: RADII_WIDTH]),
      .wrap                (station_wrap[station*(KEPT_HITS-1) +: KEPT_HITS-1]),
      .swing_uu            (station_swing_uu[station*UU_WIDTH +: UU_WIDTH]),
      .swing_b             (station_swing_b[station*MOMENT_WIDTH +: MOMENT_WIDTH])
    );
  end

  // --------------------------------------------------------------------------
  // Combination issue
  // --------------------------------------------------------------------------

  logic [LANES*KEPT_HITS-1:0]     lane_combination;
  logic [LANES*SUM_U_WIDTH-1:0]   lane_sum_u_base;
  logic [LANES*SUM_UU_WIDTH-1:0]  lane_sum_uu_base;
  logic [LANES*B_WIDTH-1:0]       lane_b_base;
  logic [LANES*RADII_WIDTH-1:0]   lane_radius;
  logic [LANES*(KEPT_HITS-1)-1:0] lane_wrap;
  logic [LANES*UU_WIDTH-1:0]      lane_swing_uu;
  logic [LANES*MOMENT_WIDTH-1:0]  lane_swing_b;
  logic [LANES*2-1:0]             lane_square_scale;
  logic [LANES*SPREAD_WIDTH-1:0]  lane_spread;
  logic [LANES*TRIPLE_WIDTH-1:0]  lane_spread_triple;
  logic [LANES*2-1:0]             lane_product_scale;
  logic                           compare_valid;
  logic [4:0]                     compare_cycle;
  logic [1:0]                     compare_set;

  jz_tile_issue u_issue (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .hold                  (hold),
    .scan_en               (scan_en),
    .start                 (issue_start),
    .start_set             (issue_set),
    .station_hits          (station_hits),
    .station_spread        (station_spread),
    .station_spread_triple (station_spread_triple),
    .station_sum_u         (station_sum_u),
    .station_sum_uu        (station_sum_uu),
    .station_b             (station_b),
    .station_radius        (station_radius),
    .station_wrap          (station_wrap),
    .station_swing_uu      (station_swing_uu),
    .station_swing_b       (station_swing_b),
    .combination           (lane_combination),
    .base_sum_u            (lane_sum_u_base),
    .base_sum_uu           (lane_sum_uu_base),
    .base_b                (lane_b_base),
    .radius                (lane_radius),
    .wrap                  (lane_wrap),
    .swing_uu              (lane_swing_uu),
    .swing_b               (lane_swing_b),
    .square_scale          (lane_square_scale),
    .spread                (lane_spread),
    .spread_triple         (lane_spread_triple),
    .product_scale         (lane_product_scale),
    .compare_valid         (compare_valid),
    .compare_cycle         (compare_cycle),
    .compare_set           (compare_set)
  );

  // --------------------------------------------------------------------------
  // Fit lanes
  // --------------------------------------------------------------------------

  logic [LANES*KEY_WIDTH-1:0]   lane_key;
  logic [LANES*SUM_U_WIDTH-1:0] lane_sum_u;
  logic [LANES*B_WIDTH-1:0]     lane_b;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic lane_clk;

    jz_clock_gate u_gate (
      .clk         (clk),
      .enable      (!hold),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    jz_tile_lane u_lane (
      .clk           (lane_clk),
      .rst_n         (rst_n),
      .combination   (lane_combination[lane*KEPT_HITS +: KEPT_HITS]),
      .base_sum_u    (lane_sum_u_base[lane*SUM_U_WIDTH +: SUM_U_WIDTH]),
      .base_sum_uu   (lane_sum_uu_base[lane*SUM_UU_WIDTH +: SUM_UU_WIDTH]),
      .base_b        (lane_b_base[lane*B_WIDTH +: B_WIDTH]),
      .radius        (lane_radius[lane*RADII_WIDTH +: RADII_WIDTH]),
      .wrap          (lane_wrap[lane*(KEPT_HITS-1) +: KEPT_HITS-1]),
      .swing_uu      (lane_swing_uu[lane*UU_WIDTH +: UU_WIDTH]),
      .swing_b       (lane_swing_b[lane*MOMENT_WIDTH +: MOMENT_WIDTH]),
      .square_scale  (lane_square_scale[lane*2 +: 2]),
      .spread        (lane_spread[lane*SPREAD_WIDTH +: SPREAD_WIDTH]),
      .spread_triple (lane_spread_triple[lane*TRIPLE_WIDTH +: TRIPLE_WIDTH]),
      .product_scale (lane_product_scale[lane*2 +: 2]),
      .key           (lane_key[lane*KEY_WIDTH +: KEY_WIDTH]),
      .sum_u         (lane_sum_u[lane*SUM_U_WIDTH +: SUM_U_WIDTH]),
      .b             (lane_b[lane*B_WIDTH +: B_WIDTH])
    );
  end

  // --------------------------------------------------------------------------
  // Best combination per station
  // --------------------------------------------------------------------------

  logic                            close_valid;
  logic [1:0]                      close_station;
  logic [COUNT_WIDTH-1:0]          close_hits;
  logic [POSITION_WIDTH-1:0]       close_origin;
  logic [A_WIDTH-1:0]              close_spread;
  logic [TRIPLE_WIDTH-1:0]         close_spread_triple;
  logic [STATIONS*SUM_U_WIDTH-1:0] best_sum_u;
  logic [2*B_WIDTH-1:0]            best_b;

  jz_tile_select u_select (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .hold                  (hold),
    .scan_en               (scan_en),
    .compare_valid         (compare_valid),
    .compare_cycle         (compare_cycle),
    .compare_set           (compare_set),
    .key                   (lane_key),
    .sum_u                 (lane_sum_u),
    .b                     (lane_b),
    .station_hits          (station_hits),
    .station_origin        (station_origin),
    .station_spread        (station_spread),
    .station_spread_triple (station_spread_triple),
    .close_valid           (close_valid),
    .close_station         (close_station),
    .close_hits            (close_hits),
    .close_origin          (close_origin),
    .close_spread          (close_spread),
    .close_spread_triple   (close_spread_triple),
    .best_sum_u            (best_sum_u),
    .best_b                (best_b)
  );

  // --------------------------------------------------------------------------
  // Sagitta and deflection
  // --------------------------------------------------------------------------

  jz_tile_sagitta u_sagitta (
    .clk                 (clk),
    .rst_n               (rst_n),
    .hold                (hold),
    .scan_en             (scan_en),
    .seed_start          (issue_start),
    .seed_swap           (issue_swap),
    .close_valid         (close_valid),
    .close_station       (close_station),
    .close_hits          (close_hits),
    .close_origin        (close_origin),
    .close_spread        (close_spread),
    .close_spread_triple (close_spread_triple),
    .best_sum_u          (best_sum_u),
    .best_b              (best_b),
    .ratio               (ratio),
    .fit_valid           (fit_valid),
    .fit_nofit           (fit_nofit),
    .fit_sagitta         (fit_sagitta),
    .fit_deflection      (fit_deflection)
  );

endmodule
