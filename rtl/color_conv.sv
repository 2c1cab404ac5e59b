// RGB to YCoCg-R conversion
module color_conv (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  input  logic         launch,
  input  logic [479:0] blk_pixels,

  output logic         row_valid,
  output logic [1:0]   row_comp,
  output logic         row_line,
  output logic [87:0]  row_samples
);

  // Track cycles after launch
  logic [7:1] phase;
  logic       swap_lines;
  logic       send_co;
  logic       send_cg;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      phase      <= '0;
      swap_lines <= 1'b0;
      send_co    <= 1'b0;
      send_cg    <= 1'b0;
    end else begin
      phase      <= {phase[6:1], launch};
      swap_lines <= launch || (|phase[5:1]);
      send_co    <= phase[3] || phase[4];
      send_cg    <= phase[5] || phase[6];
    end
  end

  // Capture the block at launch
  // Swap the two lines after each conversion so that the converters always read the low half and no line
  // select sits in front of the adders. The load select comes from swap_lines rather than launch to keep
  // launch off the 480 multiplexers.
  logic         block_load;
  logic         block_gclk;
  logic [479:0] block_pixels;
  logic [239:0] line_pixels;

  assign block_load  = launch || (|phase[6:1]);
  assign line_pixels = block_pixels[239:0];

  clk_gate u_block_gate (
    .clk     (clk),
    .enable  (block_load),
    .scan_en (scan_en),
    .gclk    (block_gclk)
  );

  always_ff @(posedge block_gclk) begin
    if (swap_lines) block_pixels <= {block_pixels[239:0], block_pixels[479:240]};
    else block_pixels <= blk_pixels;
  end

  // Compute Co and t
  // Register Co and t halfway because the four chained adders of a conversion do not fit one cycle.
  logic        half_load;
  logic        half_gclk;
  logic [10:0] half_co [8];
  logic [9:0]  half_t [8];
  logic [9:0]  half_green [8];

  assign half_load = |phase[6:1];

  clk_gate u_half_gate (
    .clk     (clk),
    .enable  (half_load),
    .scan_en (scan_en),
    .gclk    (half_gclk)
  );

  always_ff @(posedge half_gclk) begin
    for (int x = 0; x < 8; x++) begin
      logic signed [11:0] red;
      logic signed [11:0] blue;
      logic signed [11:0] co;
      logic signed [11:0] t;

      red  = {2'b00, line_pixels[30*x +: 10]};
      blue = {2'b00, line_pixels[30*x + 20 +: 10]};
      co   = red - blue;
      t    = blue + (co >>> 1);

      half_co[x]    <= co[10:0];
      half_t[x]     <= t[9:0];
      half_green[x] <= line_pixels[30*x + 10 +: 10];
    end
  end

  // Compute Cg and Y
  logic        row_load;
  logic [87:0] next_samples;

  assign row_load = |phase[7:2];

  always_comb begin
    for (int x = 0; x < 8; x++) begin
      logic signed [11:0] t;
      logic signed [11:0] cg;
      logic signed [11:0] y;

      t  = {2'b00, half_t[x]};
      cg = {2'b00, half_green[x]} - t;
      y  = t + (cg >>> 1);

      if (send_co) next_samples[11*x +: 11] = half_co[x];
      else if (send_cg) next_samples[11*x +: 11] = cg[10:0];
      else next_samples[11*x +: 11] = {1'b0, y[9:0]};
    end
  end

  // Register row stream
  logic row_gclk;

  clk_gate u_row_gate (
    .clk     (clk),
    .enable  (row_load),
    .scan_en (scan_en),
    .gclk    (row_gclk)
  );

  always_ff @(posedge row_gclk) begin
    row_samples <= next_samples;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      row_valid <= 1'b0;
      row_comp  <= '0;
      row_line  <= 1'b0;
    end else begin
      row_valid <= row_load;
      row_comp  <= {phase[6] || phase[7], phase[4] || phase[5]};
      row_line  <= phase[3] || phase[5] || phase[7];
    end
  end

endmodule
