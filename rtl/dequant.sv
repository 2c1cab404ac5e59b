// Dequantizer
module dequant (
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic             scan_en,

  input  logic             qp_load,
  input  logic [2:0]       qp_rem,

  input  logic             lvl_valid,
  input  logic [1:0]       lvl_comp,
  input  logic             lvl_h,
  input  logic [7:0][17:0] lvl_scaled,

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

  logic               gclk_table;
  logic [4:0]         dq_lane [8];

  logic               v11;
  logic [1:0]         c11;
  logic               h11;
  logic signed [19:0] prod11 [8];

  logic gclk_r11;

  function automatic int lane_class(input int k);
    if (k == 0 || k == 4)
      lane_class = 0;
    else if (k % 2 == 1)
      lane_class = 1;
    else
      lane_class = 2;
  endfunction

  // Look up the block tables
  clk_gate u_gate_table (
    .clk     (clk),
    .enable  (qp_load),
    .scan_en (scan_en),
    .gclk    (gclk_table)
  );

  always_ff @(posedge gclk_table) begin
    for (int k = 0; k < 8; k++)
      dq_lane[k] <= DQ_TABLE[qp_rem][lane_class(k)];
  end

  // Scale the level, which arrives shifted left by qe already
  clk_gate u_gate_r11 (
    .clk     (clk),
    .enable  (lvl_valid),
    .scan_en (scan_en),
    .gclk    (gclk_r11)
  );

  // Row counts per level of the 3:2 compressor tree
  localparam int ROWS [4] = '{5, 4, 3, 2};

  for (genvar k = 0; k < 8; k++) begin : g_lane
    logic [19:0] rows [4][5];

    // Form the rows
    always_comb begin
      logic [19:0] level;
      level = 20'($signed(lvl_scaled[k]));
      for (int j = 0; j < 5; j++)
        rows[0][j] = dq_lane[k][j] ? level << j : 20'd0;
    end

    // Compress three rows into two per group
    for (genvar l = 0; l < 3; l++) begin : g_level
      localparam int GROUPS = ROWS[l] / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : g_group
        logic [19:0] x;
        logic [19:0] y;
        logic [19:0] z;

        assign x = rows[l][3 * g];
        assign y = rows[l][3 * g + 1];
        assign z = rows[l][3 * g + 2];
        assign rows[l + 1][2 * g] = x ^ y ^ z;
        assign rows[l + 1][2 * g + 1] = ((x & y) | (x & z) | (y & z)) << 1;
      end

      for (genvar r = 3 * GROUPS; r < ROWS[l]; r++) begin : g_pass
        assign rows[l + 1][2 * GROUPS + r - 3 * GROUPS] = rows[l][r];
      end

      for (genvar r = ROWS[l + 1]; r < 5; r++) begin : g_unused
        assign rows[l + 1][r] = '0;
      end
    end

    always_ff @(posedge gclk_r11) begin
      prod11[k] <= $signed(rows[3][0] + rows[3][1]);
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++)
      dq_coefs[k] = prod11[k];
  end

  // Advance stage control
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      v11 <= 1'b0;
      c11 <= '0;
      h11 <= 1'b0;
    end else begin
      v11 <= lvl_valid;
      c11 <= lvl_comp;
      h11 <= lvl_h;
    end
  end

  assign dq_valid = v11;
  assign dq_comp = c11;
  assign dq_h = h11;

endmodule
