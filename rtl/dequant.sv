// Dequantizer
module dequant (
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic             scan_en,

  input  logic [2:0]       qp_rem,
  input  logic [3:0]       qp_div,

  input  logic             lvl_valid,
  input  logic [1:0]       lvl_comp,
  input  logic             lvl_h,
  input  logic [7:0][14:0] lvl_levels,

  output logic             dq_valid,
  output logic [1:0]       dq_comp,
  output logic             dq_h,
  output logic [7:0][19:0] dq_coefs
);

  // Scales DQ[qm][cls] = round(64 * Qbase[qm] / g[cls]), with g = 4, 4.25, sqrt(10)
  // and Qbase = 0.625, 0.6875, 0.8125, 0.875, 1.0, 1.125.
  localparam logic [4:0] DQ_TABLE [6][3] = '{
    '{5'd10, 5'd9,  5'd13},
    '{5'd11, 5'd10, 5'd14},
    '{5'd13, 5'd12, 5'd16},
    '{5'd14, 5'd13, 5'd18},
    '{5'd16, 5'd15, 5'd20},
    '{5'd18, 5'd17, 5'd23}
  };

  logic [4:0]         dq_class [3];

  logic               v11;
  logic [1:0]         c11;
  logic               h11;
  logic signed [19:0] prod11 [8];

  logic               v12;
  logic [1:0]         c12;
  logic               h12;
  logic signed [19:0] coef12 [8];

  logic gclk_r11;
  logic gclk_r12;

  function automatic int lane_class(input int k);
    if (k == 0 || k == 4)
      lane_class = 0;
    else if (k % 2 == 1)
      lane_class = 1;
    else
      lane_class = 2;
  endfunction

  // Look up row scales
  always_comb begin
    for (int i = 0; i < 3; i++)
      dq_class[i] = DQ_TABLE[qp_rem][i];
  end

  // Scale the level
  clk_gate u_gate_r11 (
    .clk     (clk),
    .enable  (lvl_valid),
    .scan_en (scan_en),
    .gclk    (gclk_r11)
  );

  always_ff @(posedge gclk_r11) begin
    for (int k = 0; k < 8; k++)
      prod11[k] <= 20'($signed(lvl_levels[k])) * 20'($signed({1'b0, dq_class[lane_class(k)]}));
  end

  // Shift left by qe
  clk_gate u_gate_r12 (
    .clk     (clk),
    .enable  (v11),
    .scan_en (scan_en),
    .gclk    (gclk_r12)
  );

  always_ff @(posedge gclk_r12) begin
    for (int k = 0; k < 8; k++)
      coef12[k] <= prod11[k] <<< qp_div;
  end

  // Advance stage control
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      v11 <= 1'b0;
      v12 <= 1'b0;
      c11 <= '0;
      c12 <= '0;
      h11 <= 1'b0;
      h12 <= 1'b0;
    end else begin
      v11 <= lvl_valid;
      v12 <= v11;
      c11 <= lvl_comp;
      c12 <= c11;
      h11 <= lvl_h;
      h12 <= h11;
    end
  end

  assign dq_valid = v12;
  assign dq_comp = c12;
  assign dq_h = h12;

  always_comb begin
    for (int k = 0; k < 8; k++)
      dq_coefs[k] = coef12[k];
  end

endmodule
