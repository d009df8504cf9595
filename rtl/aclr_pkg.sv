package aclr_pkg;

  // sizing
  localparam int LANES = 2;
  localparam int BRANCHES = 512 * LANES;
  localparam int TAPS = 5;
  localparam int FRAME_CYCLES = 512;
  localparam int FFT_POINTS = 512;

  // sample and coefficient formats
  localparam int SAMPLE_BITS = 14;
  localparam int DDC_BITS = 2 * SAMPLE_BITS * LANES;
  localparam int COEF_BITS = 16;
  localparam int COEF_LANE_BITS = COEF_BITS * TAPS;
  localparam int COEF_WORD_BITS = COEF_LANE_BITS * LANES;
  localparam int DATA_BITS = 16;
  localparam int POWER_BITS = 32;

  // channels and statistics
  localparam int CHANNELS = 16;
  localparam int SHAPE_ENTRIES = 64;
  localparam int BIN_BITS = 10;

  // register buses
  localparam int REG_ADDR_BITS = 16;
  localparam int BUS_ADDR_BITS = 12;
  localparam int REG_DATA_BITS = 32;
  localparam int RESULT_BITS = 64;

  // scan
  localparam int PATH_SCAN_CHAINS = 40;
  localparam int TOP_SCAN_CHAINS = 24;
  localparam int PATHS = 4;
  localparam int SCAN_CHAINS = PATHS * PATH_SCAN_CHAINS + TOP_SCAN_CHAINS;

endpackage
