// Karst-SDE package

package sde_pkg;

  // sizing
  localparam int PIPES_PER_SLICE = 2;
  localparam int SLICES = 4;

  // region block
  localparam int PIXELS = 4;
  localparam int ANGLES = 4;
  localparam int FRAMES = 256;
  localparam int BLOCK_BEATS = PIXELS * FRAMES;
  localparam int WINDOWS = 48;
  localparam int WINDOW_STEP = 4;
  localparam int FFT_POINTS = 64;
  localparam int REGIONS = 6144;
  localparam int BANKS_PER_SET = PIXELS * ANGLES;
  localparam int SETS = 2;

  // word widths
  localparam int SAMPLE_BITS = 16;
  localparam int LD_DATA_BITS = 128;
  localparam int REGION_BITS = 13;
  localparam int WINDOW_BITS = 6;
  localparam int BIN_BITS = 6;
  localparam int FFT_OUT_BITS = 22;
  localparam int POWER_BITS = 48;
  localparam int FLOOR_BITS = 48;
  localparam int COEFF_BITS = 16;
  localparam int SHIFT_BITS = 4;
  localparam int SPEED_BITS = 32;
  localparam int TRACKER_WORDS = 2048;
  localparam int TRACKER_MACROS = 3;
  localparam int TRACKER_BITS = 39;

  // scan
  localparam int SLICE_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = 8;

  // egress
  localparam int EGRESS_DEPTH = 16;
  localparam int HOLD_FREE_LIMIT = 8;

  // frame bus
  localparam int FBUS_BITS = 528;

  // credits after reset
  localparam int FREE_DELAY = 8;

endpackage
