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
  output logic [7:0]            coef_neg,
  output logic [7:0][16:0]      coef_mag
);

  logic               v6;
  logic               p6;
  logic [1:0]         c6;
  logic [2:0]         m6;
  logic signed [12:0] lo6 [8];
  logic signed [12:0] hi6 [8];

  logic               row_go;
  logic signed [12:0] row_in [8];

  logic               v7;
  logic [1:0]         c7;
  logic               h7;
  logic [2:0]         m7;
  logic signed [14:0] even7 [4];
  logic signed [15:0] odd7 [4];

  logic               v8;
  logic [1:0]         c8;
  logic               h8;
  logic [2:0]         m8;
  logic [7:0]         neg8;
  logic [16:0]        mag8 [8];

  logic gclk_r6;
  logic gclk_r7;
  logic gclk_r8;

  // Form residuals and the 2-point column transform
  clk_gate u_gate_r6 (
    .clk     (clk),
    .enable  (sel_valid),
    .scan_en (scan_en),
    .gclk    (gclk_r6)
  );

  always_ff @(posedge gclk_r6) begin
    logic signed [11:0] res0;
    logic signed [11:0] res1;
    m6 <= sel_mode;
    for (int x = 0; x < 8; x++) begin
      res0 = 12'($signed(sel_samples[0][x])) - 12'($signed(sel_pred[0][x]));
      res1 = 12'($signed(sel_samples[1][x])) - 12'($signed(sel_pred[1][x]));
      lo6[x] <= 13'(res0) + 13'(res1);
      hi6[x] <= 13'(res0) - 13'(res1);
    end
  end

  // Feed lo then hi through one row transform
  assign row_go = v6 | p6;

  always_comb begin
    for (int x = 0; x < 8; x++)
      row_in[x] = p6 ? hi6[x] : lo6[x];
  end

  // Run the first butterflies
  clk_gate u_gate_r7 (
    .clk     (clk),
    .enable  (row_go),
    .scan_en (scan_en),
    .gclk    (gclk_r7)
  );

  always_ff @(posedge gclk_r7) begin
    logic signed [13:0] a [8];
    a[0] = 14'(row_in[0]) + 14'(row_in[7]);
    a[1] = 14'(row_in[1]) + 14'(row_in[6]);
    a[2] = 14'(row_in[2]) + 14'(row_in[5]);
    a[3] = 14'(row_in[3]) + 14'(row_in[4]);
    a[4] = 14'(row_in[0]) - 14'(row_in[7]);
    a[5] = 14'(row_in[1]) - 14'(row_in[6]);
    a[6] = 14'(row_in[2]) - 14'(row_in[5]);
    a[7] = 14'(row_in[3]) - 14'(row_in[4]);
    m7 <= m6;
    even7[0] <= 15'(a[0]) + 15'(a[3]);
    even7[1] <= 15'(a[1]) + 15'(a[2]);
    even7[2] <= 15'(a[0]) - 15'(a[3]);
    even7[3] <= 15'(a[1]) - 15'(a[2]);
    odd7[0] <= 16'(a[5]) + 16'(a[6]) + (16'(a[4]) >>> 1) + 16'(a[4]);
    odd7[1] <= 16'(a[4]) - 16'(a[7]) - ((16'(a[6]) >>> 1) + 16'(a[6]));
    odd7[2] <= 16'(a[4]) + 16'(a[7]) - ((16'(a[5]) >>> 1) + 16'(a[5]));
    odd7[3] <= 16'(a[5]) - 16'(a[6]) + (16'(a[7]) >>> 1) + 16'(a[7]);
  end

  // Finish the row as sign and magnitude
  clk_gate u_gate_r8 (
    .clk     (clk),
    .enable  (v7),
    .scan_en (scan_en),
    .gclk    (gclk_r8)
  );

  always_ff @(posedge gclk_r8) begin
    logic signed [16:0] y [8];
    y[0] = 17'(even7[0]) + 17'(even7[1]);
    y[4] = 17'(even7[0]) - 17'(even7[1]);
    y[2] = 17'(even7[2]) + (17'(even7[3]) >>> 1);
    y[6] = (17'(even7[2]) >>> 1) - 17'(even7[3]);
    y[1] = 17'(odd7[0]) + (17'(odd7[3]) >>> 2);
    y[3] = 17'(odd7[1]) + (17'(odd7[2]) >>> 2);
    y[5] = 17'(odd7[2]) - (17'(odd7[1]) >>> 2);
    y[7] = (17'(odd7[0]) >>> 2) - 17'(odd7[3]);
    m8 <= m7;
    for (int k = 0; k < 8; k++) begin
      neg8[k] <= y[k][16];
      mag8[k] <= y[k][16] ? 17'(-y[k]) : 17'(y[k]);
    end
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
      v7 <= row_go;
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
  assign coef_neg = neg8;

  always_comb begin
    for (int k = 0; k < 8; k++)
      coef_mag[k] = mag8[k];
  end

endmodule
