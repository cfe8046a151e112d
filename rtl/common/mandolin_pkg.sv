// Shared sizes of the Mandolin-SUE datapath.
package mandolin_pkg;

  // PIXELS AND SUPERPIXELS
  localparam int PIXEL_BITS = 12;
  localparam int BEAT_PIXELS = 8;
  localparam int BEAT_BITS = PIXEL_BITS * BEAT_PIXELS;
  localparam int MAX_LINE = 2048;
  localparam int MAX_PIXELS = 25;
  localparam int SP_BITS = PIXEL_BITS * MAX_PIXELS;
  localparam int SLICE_BITS = 60;                 // dispatch beat, five to a superpixel
  localparam int MAX_ROW_5X5 = 409;
  localparam int MAX_ROW_4X4 = 512;

  // MATRICES AND COEFFICIENTS
  localparam int COEF_BITS = 12;
  localparam int NUM_MACS = 10;
  localparam int CW_BITS = NUM_MACS * COEF_BITS;
  localparam int CW_WORDS_5X5 = 63;
  localparam int CW_WORDS_4X4 = 26;
  localparam int CW_ADDR_BITS = 7;
  localparam int CLASS_COEFS = 16;
  localparam int CLASS_BITS = CLASS_COEFS * COEF_BITS;
  localparam int NODE_WORDS = 40;
  localparam int NODE_COLS = 6;
  localparam int NODE_ROWS = 4;
  localparam int GRID_FRAC = 12;

  // BANDS
  localparam int BAND_BITS = 16;
  localparam int SUM_BITS = 29;
  localparam int BAND_BUFFER = 32;

  // PARTITIONS
  localparam int LANES = 4;
  localparam int TILE_SUPERPIXELS = 8;

  // SCAN CHAINS
  localparam int LANE_CHAINS = 4;
  localparam int ENGINE_CHAINS = 4;
  localparam int TOP_CORE_CHAINS = 5;
  localparam int TOP_PIX_CHAINS = 2;
  localparam int TOP_CHAINS = LANES * LANE_CHAINS + ENGINE_CHAINS + TOP_CORE_CHAINS + TOP_PIX_CHAINS;

endpackage
