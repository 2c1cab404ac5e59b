// Forward transform
module fwd_xform (
  input  logic                  clk,
  input  logic                  core_rst_n,
  input  logic                  scan_en,

  input  logic                  sel_valid,
  input  logic [1:0]            sel_comp,
  input  logic [2:0]            sel_mode,
  input  logic [1:0][7:0][10:0] sel_samples,
  input  logic [1:0][7:0][10:0] sel_pred,

  output logic                  coef_valid,
  output logic [1:0]            coef_comp,
  output logic                  coef_h,
  output logic [2:0]            coef_mode,
  output logic [7:0][16:0]      coef_vals
);

  logic               v6;
  logic               p6;
  logic [1:0]         c6;
  logic [2:0]         m6;
  logic signed [12:0] row6 [8];
  logic signed [12:0] hold6 [8];

  logic               v7;
  logic [1:0]         c7;
  logic               h7;
  logic [2:0]         m7;
  logic signed [14:0] even7 [4];
  logic signed [13:0] diff7 [4];
  logic signed [14:0] wide7 [4];

  logic               v8;
  logic [1:0]         c8;
  logic               h8;
  logic [2:0]         m8;
  logic signed [16:0] coef8 [8];

  logic gclk_r6;
  logic gclk_hold;
  logic gclk_r7;
  logic gclk_r8;

  // Add four terms through 3:2 compressors, inverting the terms flagged in minus
  // The +1 of each inverted term goes into the free low bit of a carry vector, so no extra adder is needed.
  function automatic logic [16:0] add4(input logic [16:0] p, input logic [16:0] q, input logic [16:0] r,
                                       input logic [16:0] t, input logic [3:0] minus);
    logic [16:0] x [4];
    logic [16:0] sum [3];
    logic [16:0] carry [3];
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
      sum[2] = sum[1] ^ carry[1] ^ 17'd1;
      carry[2] = ((sum[1] & carry[1]) | (sum[1] & 17'd1) | (carry[1] & 17'd1)) << 1;
    end else begin
      sum[2] = sum[1];
      carry[2] = carry[1];
    end
    add4 = sum[2] + carry[2];
  endfunction

  // Form residuals and the 2-point column transform
  clk_gate u_gate_r6 (
    .clk     (clk),
    .enable  (sel_valid | v6),
    .scan_en (scan_en),
    .gclk    (gclk_r6)
  );

  clk_gate u_gate_hold (
    .clk     (clk),
    .enable  (sel_valid),
    .scan_en (scan_en),
    .gclk    (gclk_hold)
  );

  // Send lo to the row transform at once and hi from the hold register one cycle later
  always_ff @(posedge gclk_r6) begin
    logic signed [12:0] lo;
    if (!v6)
      m6 <= sel_mode;
    for (int x = 0; x < 8; x++) begin
      lo = 13'(add4(17'($signed(sel_samples[0][x])), 17'($signed(sel_samples[1][x])),
                    17'($signed(sel_pred[0][x])), 17'($signed(sel_pred[1][x])), 4'b1100));
      row6[x] <= v6 ? hold6[x] : lo;
    end
  end

  always_ff @(posedge gclk_hold) begin
    for (int x = 0; x < 8; x++)
      hold6[x] <= 13'(add4(17'($signed(sel_samples[0][x])), 17'($signed(sel_samples[1][x])),
                           17'($signed(sel_pred[0][x])), 17'($signed(sel_pred[1][x])), 4'b0110));
  end

  // Run the first butterflies
  clk_gate u_gate_r7 (
    .clk     (clk),
    .enable  (v6 | p6),
    .scan_en (scan_en),
    .gclk    (gclk_r7)
  );

  always_ff @(posedge gclk_r7) begin
    logic signed [13:0] a [8];
    for (int i = 0; i < 4; i++) begin
      a[i] = 14'(row6[i]) + 14'(row6[7 - i]);
      a[4 + i] = 14'(row6[i]) - 14'(row6[7 - i]);
    end
    m7 <= m6;
    even7[0] <= 15'(add4(17'(row6[0]), 17'(row6[7]), 17'(row6[3]), 17'(row6[4]), 4'b0000));
    even7[1] <= 15'(add4(17'(row6[1]), 17'(row6[6]), 17'(row6[2]), 17'(row6[5]), 4'b0000));
    even7[2] <= 15'(add4(17'(row6[0]), 17'(row6[7]), 17'(row6[3]), 17'(row6[4]), 4'b1100));
    even7[3] <= 15'(add4(17'(row6[1]), 17'(row6[6]), 17'(row6[2]), 17'(row6[5]), 4'b1100));
    for (int i = 0; i < 4; i++) begin
      diff7[i] <= a[4 + i];
      wide7[i] <= (15'(a[4 + i]) >>> 1) + 15'(a[4 + i]);
    end
  end

  // Finish the row
  clk_gate u_gate_r8 (
    .clk     (clk),
    .enable  (v7),
    .scan_en (scan_en),
    .gclk    (gclk_r8)
  );

  always_ff @(posedge gclk_r8) begin
    logic signed [15:0] b [8];
    logic signed [16:0] y [8];
    b[4] = 16'(add4(17'(diff7[1]), 17'(diff7[2]), 17'(wide7[0]), 17'd0, 4'b0000));
    b[5] = 16'(add4(17'(diff7[0]), 17'(diff7[3]), 17'(wide7[2]), 17'd0, 4'b0110));
    b[6] = 16'(add4(17'(diff7[0]), 17'(diff7[3]), 17'(wide7[1]), 17'd0, 4'b0100));
    b[7] = 16'(add4(17'(diff7[1]), 17'(diff7[2]), 17'(wide7[3]), 17'd0, 4'b0010));
    y[0] = 17'(even7[0]) + 17'(even7[1]);
    y[4] = 17'(even7[0]) - 17'(even7[1]);
    y[2] = 17'(even7[2]) + (17'(even7[3]) >>> 1);
    y[6] = (17'(even7[2]) >>> 1) - 17'(even7[3]);
    y[1] = 17'(b[4]) + (17'(b[7]) >>> 2);
    y[3] = 17'(b[5]) + (17'(b[6]) >>> 2);
    y[5] = 17'(b[6]) - (17'(b[5]) >>> 2);
    y[7] = (17'(b[4]) >>> 2) - 17'(b[7]);
    m8 <= m7;
    coef8 <= y;
  end

  // Advance stage control
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      v6 <= 1'b0;
      p6 <= 1'b0;
      v7 <= 1'b0;
      v8 <= 1'b0;
      c6 <= '0;
      c7 <= '0;
      c8 <= '0;
      h7 <= 1'b0;
      h8 <= 1'b0;
    end else begin
      v6 <= sel_valid;
      p6 <= v6;
      v7 <= v6 | p6;
      v8 <= v7;
      if (sel_valid)
        c6 <= sel_comp;
      c7 <= c6;
      c8 <= c7;
      h7 <= p6;
      h8 <= h7;
    end
  end

  assign coef_valid = v8;
  assign coef_comp = c8;
  assign coef_h = h8;
  assign coef_mode = m8;

  always_comb begin
    for (int k = 0; k < 8; k++)
      coef_vals[k] = coef8[k];
  end

endmodule
