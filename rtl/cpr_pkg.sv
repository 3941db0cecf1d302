// Louvar-CPR constants
package cpr_pkg;

  // row and lanes
  localparam int LANES = 5;
  localparam int TILES = 8;
  localparam int SYMBOLS = TILES * LANES;
  localparam int WORD_BITS = 16 * SYMBOLS;
  localparam int TILE_BITS = 16 * LANES;

  // block sum, one part
  localparam int SUM_BITS = 23;
  localparam int PAIR_BITS = 2 * SUM_BITS;

  // pilot reach and latency
  localparam int GAP_ALLOWANCE = 2;
  localparam int REACH = 63 / (8 * LANES) + 1 + GAP_ALLOWANCE;
  localparam int LATENCY = 29 + REACH;
  localparam int READ_OFFSET = 22 + REACH;

  // delay line
  localparam int SRAMS = 2 * LANES;

  // scan
  localparam int TILE_CHAINS = 8;
  localparam int TOP_CHAINS = 4;
  localparam int SCAN_CHAINS = TILE_CHAINS + TOP_CHAINS;

endpackage
