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

endpackage
