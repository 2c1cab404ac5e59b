// Shared constants
package vdcm_pkg;

  // Geometry
  localparam int MAX_WIDTH = 4096;
  localparam int MAX_HEIGHT = 4096;
  localparam int MAX_COLS = MAX_WIDTH / 8;

  // Block slot
  localparam int SLOT_CYCLES = 16;
  localparam int LAUNCH_TO_ROW = 3;

  // Samples and levels
  localparam int SAMPLE_BITS = 11;
  localparam int LEVEL_BITS = 15;
  localparam int LUMA_LEVEL_BITS = 14;
  localparam int QP_MAX = 71;

  // Coefficient record
  localparam int BEAT_BITS = 104;
  localparam int BEATS_PER_BLOCK = 7;
  localparam int FIFO_DEPTH = 128;

endpackage
