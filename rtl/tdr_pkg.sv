// Ring sizes shared by every level
package tdr_pkg;

  localparam int STOPS = 12;

  // Set from the first synthesis to bring the tile nearest its planned size (8 to 14 allowed)
  localparam int ACC_DEPTH = 14;

  localparam int LANES = 4;
  localparam int DESC_DEPTH = 16;
  localparam int SLOT_BITS = 4;
  localparam int FLIT_BITS = 128;
  localparam int TAG_BITS = 8;
  localparam int TILE_SCAN_CHAINS = 4;
  localparam int SCAN_TOP = 52;

endpackage
