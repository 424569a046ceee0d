// Erft-DFE sizes and coefficient defaults
package erft_pkg;

  // Sizes
  localparam int SAMPLES_PER_TILE = 6;
  localparam int TILES = 8;
  localparam int SAMPLES = SAMPLES_PER_TILE * TILES;
  localparam int SAMPLE_WIDTH = 8;
  localparam int STATES = 16;
  localparam int THRESHOLDS = 3 * STATES;
  localparam int THRESHOLD_WIDTH = 9;
  localparam int SAMPLE_MAP_WIDTH = 2 * STATES;
  localparam int MAP_WIDTH = 4 * STATES;
  localparam int PRODUCT_WIDTH = 9;
  localparam int ERROR_WIDTH = 10;
  localparam int STAT_WIDTH = 16;

  // Scan chains
  localparam int TILE_CHAINS = 10;
  localparam int TOP_CHAINS = 10;
  localparam int CHAINS = TOP_CHAINS + TILES * TILE_CHAINS;

  // Coefficient reset values
  localparam logic signed [7:0] LEVEL0_RESET = -8'sd96;
  localparam logic signed [7:0] LEVEL1_RESET = -8'sd32;
  localparam logic signed [7:0] LEVEL2_RESET = 8'sd32;
  localparam logic signed [7:0] LEVEL3_RESET = 8'sd96;

  // Epoch length limits
  localparam int EPOCH_LOG2_MIN = 4;
  localparam int EPOCH_LOG2_MAX = 12;
  localparam int EPOCH_LOG2_RESET = 8;

  // Update latency from an epoch's last input edge to the new active set
  localparam int ADAPT_LATENCY = 21;

endpackage
