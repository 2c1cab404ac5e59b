// Inverse transform
module inv_xform (
  input  logic                  clk,
  input  logic                  core_rst_n,
  input  logic                  scan_en,

  input  logic                  dq_valid,
  input  logic [1:0]            dq_comp,
  input  logic                  dq_h,
  input  logic [7:0][19:0]      dq_coefs,

  output logic                  inv_valid,
  output logic [1:0]            inv_comp,
  output logic [1:0][7:0][17:0] inv_resid
);

  logic signed [19:0] lo13 [8];

  logic               v14;
  logic [1:0]         c14;
  logic signed [21:0] a14 [2][8];

  logic               v15;
  logic [1:0]         c15;
  logic signed [17:0] d15 [2][8];

  logic gclk_r13;
  logic gclk_r14;
  logic gclk_r15;

  // Hold the lo row for the hi row
  clk_gate u_gate_r13 (
    .clk     (clk),
    .enable  (dq_valid & ~dq_h),
    .scan_en (scan_en),
    .gclk    (gclk_r13)
  );

  always_ff @(posedge gclk_r13) begin
    for (int k = 0; k < 8; k++)
      lo13[k] <= $signed(dq_coefs[k]);
  end

  // Start the row inverse on both rows
  clk_gate u_gate_r14 (
    .clk     (clk),
    .enable  (dq_valid & dq_h),
    .scan_en (scan_en),
    .gclk    (gclk_r14)
  );

  always_ff @(posedge gclk_r14) begin
    logic signed [21:0] y [8];
    for (int h = 0; h < 2; h++) begin
      for (int k = 0; k < 8; k++)
        y[k] = (h == 0) ? 22'(lo13[k]) : 22'($signed(dq_coefs[k]));
      a14[h][0] <= y[0] + y[4];
      a14[h][4] <= y[0] - y[4];
      a14[h][2] <= (y[2] >>> 1) - y[6];
      a14[h][6] <= y[2] + (y[6] >>> 1);
      a14[h][1] <= -y[3] + y[5] - y[7] - (y[7] >>> 1);
      a14[h][3] <= y[1] + y[7] - y[3] - (y[3] >>> 1);
      a14[h][5] <= -y[1] + y[7] + y[5] + (y[5] >>> 1);
      a14[h][7] <= y[3] + y[5] + y[1] + (y[1] >>> 1);
    end
  end

  // Finish the rows, then column inverse and rounding
  clk_gate u_gate_r15 (
    .clk     (clk),
    .enable  (v14),
    .scan_en (scan_en),
    .gclk    (gclk_r15)
  );

  always_ff @(posedge gclk_r15) begin
    logic signed [22:0] b [8];
    logic signed [22:0] u [2][8];
    logic signed [23:0] r0;
    logic signed [23:0] r1;
    for (int h = 0; h < 2; h++) begin
      b[0] = 23'(a14[h][0]) + 23'(a14[h][6]);
      b[2] = 23'(a14[h][4]) + 23'(a14[h][2]);
      b[4] = 23'(a14[h][4]) - 23'(a14[h][2]);
      b[6] = 23'(a14[h][0]) - 23'(a14[h][6]);
      b[1] = 23'(a14[h][1]) + (23'(a14[h][7]) >>> 2);
      b[7] = 23'(a14[h][7]) - (23'(a14[h][1]) >>> 2);
      b[3] = 23'(a14[h][3]) + (23'(a14[h][5]) >>> 2);
      b[5] = (23'(a14[h][3]) >>> 2) - 23'(a14[h][5]);
      u[h][0] = b[0] + b[7];
      u[h][1] = b[2] + b[5];
      u[h][2] = b[4] + b[3];
      u[h][3] = b[6] + b[1];
      u[h][4] = b[6] - b[1];
      u[h][5] = b[4] - b[3];
      u[h][6] = b[2] - b[5];
      u[h][7] = b[0] - b[7];
    end
    for (int x = 0; x < 8; x++) begin
      r0 = 24'(u[0][x]) + 24'(u[1][x]) + 24'sd32;
      r1 = 24'(u[0][x]) - 24'(u[1][x]) + 24'sd32;
      d15[0][x] <= 18'(r0 >>> 6);
      d15[1][x] <= 18'(r1 >>> 6);
    end
  end

  // Advance stage control
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      v14 <= 1'b0;
      v15 <= 1'b0;
      c14 <= '0;
      c15 <= '0;
    end else begin
      v14 <= dq_valid & dq_h;
      v15 <= v14;
      if (dq_valid & dq_h)
        c14 <= dq_comp;
      c15 <= c14;
    end
  end

  assign inv_valid = v15;
  assign inv_comp = c15;

  always_comb begin
    for (int y = 0; y < 2; y++)
      for (int x = 0; x < 8; x++)
        inv_resid[y][x] = d15[y][x];
  end

endmodule
