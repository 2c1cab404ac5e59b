// Pixel input port
module pix_in (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         cfg_enable,
  input  logic [12:0]  cfg_width,
  input  logic [12:0]  cfg_height,
  input  logic         pix_valid,
  output logic         pix_ready,
  input  logic [59:0]  pix_data,
  input  logic         pix_sof,
  input  logic         pix_eol,
  output logic         flag_error,
  output logic         slice_start,
  output logic         seg_valid,
  output logic [239:0] seg_pixels,
  output logic         seg_odd,
  output logic [8:0]   seg_col,
  output logic         seg_last_col,
  output logic [9:0]   seg_cols,
  output logic         seg_first_row,
  output logic         seg_last_row,
  input  logic         seg_take
);

  typedef struct packed {
    logic        in_slice;
    logic [1:0]  beat;
    logic [8:0]  col;
    logic        odd;
    logic [10:0] pair;
  } count_t;

  logic        ready_q;
  count_t      count;
  count_t      count_ahead;

  logic [9:0]  cols;
  logic [8:0]  last_col;
  logic [10:0] last_pair;

  logic        accept;
  logic        first;
  logic        expect_eol;

  // Close the port in the same cycle as the control logic is reset
  assign pix_ready  = ready_q & core_rst_n;
  assign accept     = pix_valid & pix_ready;
  assign first      = ~count.in_slice;
  assign expect_eol = count.beat == 2'd3 && count.col == last_col;

  // Keep the geometry of the last cycle
  // pix_ready follows cfg_enable one cycle late, so a first beat can be taken in the cycle after a transfer
  // that clears ENABLE. That slice must take the geometry held while ENABLE was 1, not the new one.
  logic [12:0] held_width;
  logic [12:0] held_height;
  logic [12:0] start_width;
  logic [12:0] start_height;

  always_ff @(posedge clk) begin
    held_width  <= cfg_width;
    held_height <= cfg_height;
  end

  assign start_width  = cfg_enable ? cfg_width : held_width;
  assign start_height = cfg_enable ? cfg_height : held_height;

  // Capture geometry on the first beat of a slice
  logic geometry_gclk;

  clk_gate u_gate_geometry (
    .clk     (clk),
    .enable  (accept & first),
    .scan_en (scan_en),
    .gclk    (geometry_gclk)
  );

  always_ff @(posedge geometry_gclk) begin
    cols      <= start_width[12:3];
    last_col  <= 9'(start_width[12:3] - 10'd1);
    last_pair <= 11'(start_height[12:1] - 12'd1);
  end

  // Hold the first three beats of a segment
  logic [59:0] part0;
  logic [59:0] part1;
  logic [59:0] part2;
  logic        part0_gclk;
  logic        part1_gclk;
  logic        part2_gclk;

  clk_gate u_gate_part0 (
    .clk     (clk),
    .enable  (accept && count.beat == 2'd0),
    .scan_en (scan_en),
    .gclk    (part0_gclk)
  );

  clk_gate u_gate_part1 (
    .clk     (clk),
    .enable  (accept && count.beat == 2'd1),
    .scan_en (scan_en),
    .gclk    (part1_gclk)
  );

  clk_gate u_gate_part2 (
    .clk     (clk),
    .enable  (accept && count.beat == 2'd2),
    .scan_en (scan_en),
    .gclk    (part2_gclk)
  );

  always_ff @(posedge part0_gclk) part0 <= pix_data;

  always_ff @(posedge part1_gclk) part1 <= pix_data;

  always_ff @(posedge part2_gclk) part2 <= pix_data;

  // Complete the segment with the fourth beat
  logic seg_load;
  logic seg_gclk;

  assign seg_load = accept && count.beat == 2'd3;

  clk_gate u_gate_seg (
    .clk     (clk),
    .enable  (seg_load),
    .scan_en (scan_en),
    .gclk    (seg_gclk)
  );

  always_ff @(posedge seg_gclk) begin
    seg_pixels    <= {pix_data, part2, part1, part0};
    seg_odd       <= count.odd;
    seg_col       <= count.col;
    seg_last_col  <= count.col == last_col;
    seg_cols      <= cols;
    seg_first_row <= count.pair == '0;
    seg_last_row  <= count.pair == last_pair;
  end

  // Count beats, columns, lines and pairs
  function automatic count_t advance(count_t now);
    count_t after;
    after          = now;
    after.in_slice = 1'b1;
    after.beat     = now.beat + 2'd1;
    if (now.beat == 2'd3) begin
      if (now.col != last_col) begin
        after.col = now.col + 9'd1;
      end else begin
        after.col = '0;
        after.odd = ~now.odd;
        if (now.odd) begin
          if (now.pair == last_pair) begin
            after.pair     = '0;
            after.in_slice = 1'b0;
          end else begin
            after.pair = now.pair + 11'd1;
          end
        end
      end
    end
    return after;
  endfunction

  // Keep the count one beat ahead as well and load both through a gate on accept. The late
  // pix_valid then reaches only the gate enable and never the increment logic.
  logic count_gclk;

  clk_gate u_gate_count (
    .clk     (clk),
    .enable  (accept | ~core_rst_n),
    .scan_en (scan_en),
    .gclk    (count_gclk)
  );

  always_ff @(posedge count_gclk) begin
    if (!core_rst_n) begin
      count       <= '0;
      count_ahead <= advance('0);
    end else begin
      count       <= count_ahead;
      count_ahead <= advance(count_ahead);
    end
  end

  // Refuse a fourth beat while the segment register stays full
  logic [1:0] beat_next;
  logic       in_slice_next;
  logic       seg_valid_next;

  assign beat_next      = accept ? count_ahead.beat : count.beat;
  assign in_slice_next  = core_rst_n & (accept ? count_ahead.in_slice : count.in_slice);
  assign seg_valid_next = core_rst_n & ((seg_valid & ~seg_take) | seg_load);

  always_ff @(posedge clk) begin
    seg_valid <= seg_valid_next;
    ready_q   <= (beat_next != 2'd3 || !seg_valid_next) && (in_slice_next || cfg_enable);
  end

  // Check the flags against the count
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      flag_error  <= 1'b0;
      slice_start <= 1'b0;
    end else begin
      flag_error  <= accept && (pix_sof != first || pix_eol != expect_eol);
      slice_start <= accept && first;
    end
  end

endmodule
