// Inverse transform
module inv_xform (
  input  logic                  clk,
  input  logic                  core_rst_n,
  input  logic                  scan_en,

  input  logic                  dq_valid,
  input  logic [1:0]            dq_comp,
  input  logic                  dq_h,
  input  logic [7:0][19:0]      dq_coefs,

  output logic                  pred_take,
  output logic [1:0]            pred_comp,
  input  logic [1:0][7:0][10:0] inv_pred,

  output logic                  inv_valid,
  output logic [1:0]            inv_comp,
  output logic [1:0][7:0][18:0] inv_sum
);

  logic               v12;
  logic [1:0]         c12;
  logic               h12;
  logic signed [21:0] a12 [8];

  logic signed [21:0] lo13 [8];

  logic               v14;
  logic [1:0]         c14;
  logic signed [22:0] u14 [2][8];

  logic               v15;
  logic [1:0]         c15;
  logic signed [24:0] r15 [2][8];

  logic gclk_r12;
  logic gclk_r13;
  logic gclk_r14;
  logic gclk_r15;

  // Add four terms through 3:2 compressors, inverting the terms flagged in minus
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

  // Start the row inverse on each row
  clk_gate u_gate_r12 (
    .clk     (clk),
    .enable  (dq_valid),
    .scan_en (scan_en),
    .gclk    (gclk_r12)
  );

  always_ff @(posedge gclk_r12) begin
    logic signed [24:0] y [8];
    for (int k = 0; k < 8; k++)
      y[k] = 25'($signed(dq_coefs[k]));
    a12[0] <= 22'(y[0] + y[4]);
    a12[4] <= 22'(y[0] - y[4]);
    a12[2] <= 22'((y[2] >>> 1) - y[6]);
    a12[6] <= 22'(y[2] + (y[6] >>> 1));
    a12[1] <= 22'(add4(y[3], y[5], y[7], y[7] >>> 1, 4'b1101));
    a12[3] <= 22'(add4(y[1], y[7], y[3], y[3] >>> 1, 4'b1100));
    a12[5] <= 22'(add4(y[1], y[7], y[5], y[5] >>> 1, 4'b0001));
    a12[7] <= 22'(add4(y[3], y[5], y[1], y[1] >>> 1, 4'b0000));
  end

  // Hold the lo row for the hi row
  clk_gate u_gate_r13 (
    .clk     (clk),
    .enable  (v12 & ~h12),
    .scan_en (scan_en),
    .gclk    (gclk_r13)
  );

  always_ff @(posedge gclk_r13) begin
    lo13 <= a12;
  end

  // Finish both rows
  clk_gate u_gate_r14 (
    .clk     (clk),
    .enable  (v12 & h12),
    .scan_en (scan_en),
    .gclk    (gclk_r14)
  );

  // Each output is one sum of four a terms, so the b terms never need a carry-propagate add of their own.
  always_ff @(posedge gclk_r14) begin
    logic signed [24:0] a [8];
    for (int h = 0; h < 2; h++) begin
      for (int k = 0; k < 8; k++)
        a[k] = (h == 0) ? 25'(lo13[k]) : 25'(a12[k]);
      u14[h][0] <= 23'(add4(a[0], a[6], a[7], a[1] >>> 2, 4'b1000));
      u14[h][1] <= 23'(add4(a[4], a[2], a[3] >>> 2, a[5], 4'b1000));
      u14[h][2] <= 23'(add4(a[4], a[2], a[3], a[5] >>> 2, 4'b0010));
      u14[h][3] <= 23'(add4(a[0], a[6], a[1], a[7] >>> 2, 4'b0010));
      u14[h][4] <= 23'(add4(a[0], a[6], a[1], a[7] >>> 2, 4'b1110));
      u14[h][5] <= 23'(add4(a[4], a[2], a[3], a[5] >>> 2, 4'b1110));
      u14[h][6] <= 23'(add4(a[4], a[2], a[3] >>> 2, a[5], 4'b0100));
      u14[h][7] <= 23'(add4(a[0], a[6], a[7], a[1] >>> 2, 4'b0100));
    end
  end

  assign pred_take = v12 & h12;
  assign pred_comp = c12;

  // Column inverse with the prediction and the rounding term
  clk_gate u_gate_r15 (
    .clk     (clk),
    .enable  (v14),
    .scan_en (scan_en),
    .gclk    (gclk_r15)
  );

  // Adding 64 * P before the shift by 6 gives exactly P + d, so the last stage only clamps.
  always_ff @(posedge gclk_r15) begin
    logic signed [24:0] bias0;
    logic signed [24:0] bias1;
    for (int x = 0; x < 8; x++) begin
      bias0 = 25'($signed({inv_pred[0][x], 6'd32}));
      bias1 = 25'($signed({inv_pred[1][x], 6'd32}));
      r15[0][x] <= add4(25'(u14[0][x]), 25'(u14[1][x]), bias0, 25'd0, 4'b0000);
      r15[1][x] <= add4(25'(u14[0][x]), 25'(u14[1][x]), bias1, 25'd0, 4'b0010);
    end
  end

  // Advance stage control
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      v12 <= 1'b0;
      v14 <= 1'b0;
      v15 <= 1'b0;
      c12 <= '0;
      c14 <= '0;
      c15 <= '0;
      h12 <= 1'b0;
    end else begin
      v12 <= dq_valid;
      v14 <= v12 & h12;
      v15 <= v14;
      c12 <= dq_comp;
      h12 <= dq_h;
      if (v12 & h12)
        c14 <= c12;
      c15 <= c14;
    end
  end

  assign inv_valid = v15;
  assign inv_comp = c15;

  always_comb begin
    for (int y = 0; y < 2; y++)
      for (int x = 0; x < 8; x++)
        inv_sum[y][x] = r15[y][x][24:6];
  end

endmodule
