// ----------------------------------------------------------------------------
// jz_pkg.sv
// Jizera-SME sizing constants
// ----------------------------------------------------------------------------

package jz_pkg;

  // combination lanes per tile, 2 or 3
  localparam int LANES = 2;

  // tile busy time and latency
  localparam int TILE_BUSY_CYCLES = 48 / LANES;
  localparam int TILE_LATENCY     = 23 + 48 / LANES;
  localparam int BLOCK_LATENCY    = 36 + 48 / LANES;

  // tile setup start after the tile's start strobe, five cycles after the
  // latest beat 0 of the first position
  localparam int START_DELAY = 10;

  // --------------------------------------------------------------------------
  // Seed geometry
  // --------------------------------------------------------------------------

  localparam int STATIONS     = 3;
  localparam int LAYERS       = 8;
  localparam int KEPT_HITS    = 4;
  localparam int COMBINATIONS = 16;
  localparam int TUBE_PITCH   = 960;

  // --------------------------------------------------------------------------
  // Station term sets
  // --------------------------------------------------------------------------

  // When the stations of a seed are issued in whole cycles, setup writes each
  // station's terms just before its first combination, and two sets taken in
  // turn suffice. Otherwise setup writes the three stations back to back.
  localparam bit STATION_ALIGNED = COMBINATIONS % LANES == 0;
  localparam int STATION_SETS    = STATION_ALIGNED ? 2 : 3;
  localparam int SETUP_SPACING   = STATION_ALIGNED ? COMBINATIONS / LANES : KEPT_HITS;

  // --------------------------------------------------------------------------
  // Tile bus formats
  // --------------------------------------------------------------------------

  localparam int          WORD_WIDTH   = 17;
  localparam int          ROAD_WIDTH   = 16;
  localparam int          ROAD_USED    = 8;
  localparam int          CONF_ADDRESS = 6;
  localparam int          CONF_LAYER_Z = 0;
  localparam int          CONF_LAYER_Y = 24;
  localparam int          CONF_RATIO   = 48;
  localparam logic [15:0] RATIO_RESET  = 16'h8000;

  // --------------------------------------------------------------------------
  // Fit widths
  // --------------------------------------------------------------------------

  localparam int RADIUS_WIDTH   = 9;
  localparam int TUBE_WIDTH     = 6;
  localparam int LAYER_WIDTH    = 3;
  localparam int ENTRY_WIDTH    = LAYER_WIDTH + TUBE_WIDTH + RADIUS_WIDTH;
  localparam int COUNT_WIDTH    = 3;
  localparam int POSITION_WIDTH = 16;
  localparam int CENTERED_WIDTH = 17;
  localparam int A_WIDTH        = 32;
  localparam int OFFSET_WIDTH   = 14;
  localparam int SUM_U_WIDTH    = 16;
  localparam int SUM_UU_WIDTH   = 27;
  localparam int X_WIDTH        = 29;
  localparam int B_WIDTH        = 31;
  localparam int KEY_WIDTH      = 61;
  localparam int MEAN_WIDTH     = 17;
  localparam int RESULT_WIDTH   = 16;

  // Copies of a lane's multiplicand register, each driving its own group of
  // the Booth digit rows (see jz_tile_multiplier)
  localparam int SPREAD_COPIES  = 3;

  // --------------------------------------------------------------------------
  // Term set of a station
  // --------------------------------------------------------------------------

  function automatic logic [1:0] station_set(logic [1:0] first, logic [1:0] station);
    return 2'((int'(first) + int'(station)) % STATION_SETS);
  endfunction

endpackage
