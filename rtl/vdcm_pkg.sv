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

  // Add four terms through 3:2 compressors, inverting the terms flagged in minus
  // Callers narrower than 25 bits take the low bits of the result, which do not depend on the upper ones.
  // The +1 of each inverted term goes into the free low bit of a carry vector, so no extra adder is needed.
  function automatic logic [24:0] add4(input logic [24:0] p, input logic [24:0] q, input logic [24:0] r,
                                       input logic [24:0] t, input logic [3:0] minus);
    logic [24:0] x [4];
    logic [24:0] sum [3];
    logic [24:0] carry [3];
    int ones;
    ones = minus[0] + minus[1] + minus[2] + minus[3];
    x[0] = minus[0] ? ~p : p;
    x[1] = minus[1] ? ~q : q;
    x[2] = minus[2] ? ~r : r;
    x[3] = minus[3] ? ~t : t;
    sum[0] = x[0] ^ x[1] ^ x[2];
    carry[0] = ((x[0] & x[1]) | (x[0] & x[2]) | (x[1] & x[2])) << 1;
    carry[0][0] = (ones >= 1);
    sum[1] = sum[0] ^ carry[0] ^ x[3];
    carry[1] = ((sum[0] & carry[0]) | (sum[0] & x[3]) | (carry[0] & x[3])) << 1;
    carry[1][0] = (ones >= 2);
    if (ones >= 3) begin
      sum[2] = sum[1] ^ carry[1] ^ 25'd1;
      carry[2] = ((sum[1] & carry[1]) | (sum[1] & 25'd1) | (carry[1] & 25'd1)) << 1;
    end else begin
      sum[2] = sum[1];
      carry[2] = carry[1];
    end
    add4 = sum[2] + carry[2];
  endfunction

endpackage
