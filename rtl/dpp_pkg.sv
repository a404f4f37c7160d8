// Zizania-DPP shared sizes

package dpp_pkg;

  // Group size
  parameter int PIXELS_PER_ROW = 4;
  parameter int ROWS = 4;
  localparam int PIXELS = ROWS * PIXELS_PER_ROW;

  // Scan chains
  parameter int SCAN_CHAINS_TILE = 4;
  parameter int SCAN_CHAINS_TOP = ROWS * SCAN_CHAINS_TILE + 4;

  // Fixed latencies in clk_adc cycles
  localparam int L_PEAK = 8;
  localparam int L_CNT = 16;
  localparam int FEEDER_LATENCY = 2;

  // Sample path widths
  localparam int SAMPLE_WIDTH = 12;
  localparam int COEF_WIDTH = 10;
  localparam int SHIFT_WIDTH = 4;
  localparam int U_WIDTH = 13;
  localparam int Y_WIDTH = 22;
  localparam int AMP_WIDTH = 16;

  // Peak finder
  localparam int DEAD_TIME = 8;

  // Binning and counters
  localparam int BINS = 8;
  localparam int BIN_WIDTH = 3;
  localparam int COUNTER_WIDTH = 32;
  localparam int SLOTS = 8;
  localparam int SLOT_WIDTH = 3;
  localparam int FRAME_NUMBER_WIDTH = 16;

  // Calibration table and bus
  localparam int CAL_DATA_WIDTH = 32;
  localparam int CAL_WORDS_PER_PIXEL = 16;
  localparam int CAL_TILE_WORDS = 6;
  localparam int CAL_PIXEL_WIDTH = 2;
  localparam int CAL_WORD_WIDTH = 3;
  localparam int CAL_TABLE_WORDS = 256;

  // Copies of each shift select bit in the pole section
  localparam int SHIFT_SELECT_COPIES = 2;

endpackage
