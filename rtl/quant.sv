// Quantizer
module quant (
  input  logic                    clk,
  input  logic                    core_rst_n,
  input  logic                    scan_en,

  input  logic                    qp_load,
  input  logic [2:0]              qp_rem,
  input  logic [3:0]              qp_div,

  input  logic                    coef_valid,
  input  logic [1:0]              coef_comp,
  input  logic                    coef_h,
  input  logic [2:0]              coef_mode,
  input  logic [7:0][16:0]        coef_vals,

  output logic                    lvl_valid,
  output logic [1:0]              lvl_comp,
  output logic                    lvl_h,
  output logic [2:0]              lvl_mode,
  output logic [7:0][14:0]        lvl_levels,
  output logic [7:0][17:0]        lvl_scaled
);

  // Multipliers MQ[qm][cls] = round(2^21 / (g[cls]^2 * DQ[qm][cls])), with g = 4, 4.25, sqrt(10)
  // and Qbase = 0.625, 0.6875, 0.8125, 0.875, 1.0, 1.125.
  localparam logic [14:0] MQ_TABLE [6][3] = '{
    '{15'd13107, 15'd12901, 15'd16132},
    '{15'd11916, 15'd11611, 15'd14980},
    '{15'd10082, 15'd9675,  15'd13107},
    '{15'd9362,  15'd8931,  15'd11651},
    '{15'd8192,  15'd7740,  15'd10486},
    '{15'd7282,  15'd6830,  15'd9118}
  };

  // Rounding offsets floor(2^(15 + qe) / 3), one third of the step
  localparam logic [24:0] OFFSET_THIRD [12] = '{
    25'd10922,   25'd21845,   25'd43690,    25'd87381,
    25'd174762,  25'd349525,  25'd699050,   25'd1398101,
    25'd2796202, 25'd5592405, 25'd11184810, 25'd22369621
  };

  logic               gclk_table;
  logic [14:0]        mq_lane [8];
  logic [3:0]         shift_lane [8];
  logic [17:0]        keep_mask;
  logic signed [26:0] offset_ac_pos;
  logic signed [26:0] offset_ac_neg;
  logic signed [26:0] offset_dc_pos;
  logic signed [26:0] offset_dc_neg;

  logic               v9;
  logic [1:0]         c9;
  logic               h9;
  logic [2:0]         m9;
  logic [32:0]        sum9 [8];
  logic [32:0]        carry9 [8];

  logic               v10;
  logic [1:0]         c10;
  logic               h10;
  logic [2:0]         m10;
  logic [14:0]        level10 [8];
  logic [17:0]        scaled10 [8];

  logic gclk_r9;
  logic gclk_r10;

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

  // Negative coefficients take 2^s - 1 - offset, so the arithmetic shift rounds the magnitude down.
  always_ff @(posedge gclk_table) begin
    logic [26:0] step;
    step = 27'd1 << (15 + qp_div);
    for (int k = 0; k < 8; k++) begin
      mq_lane[k] <= MQ_TABLE[qp_rem][lane_class(k)];
      shift_lane[k] <= qp_div;
    end
    keep_mask <= ~((18'd1 << qp_div) - 18'd1);
    offset_ac_pos <= 27'(OFFSET_THIRD[qp_div]);
    offset_ac_neg <= 27'(step - 27'd1 - 27'(OFFSET_THIRD[qp_div]));
    offset_dc_pos <= 27'(OFFSET_THIRD[qp_div]);
    offset_dc_neg <= 27'(step - 27'd1 - 27'(OFFSET_THIRD[qp_div]));
  end

  // Reduce the partial products and the offset to carry-save form
  clk_gate u_gate_r9 (
    .clk     (clk),
    .enable  (coef_valid),
    .scan_en (scan_en),
    .gclk    (gclk_r9)
  );

  // Row counts per level of the 3:2 compressor tree, 15 products plus the offset
  localparam int ROWS [7] = '{16, 11, 8, 6, 4, 3, 2};

  for (genvar k = 0; k < 8; k++) begin : g_lane
    logic [32:0] rows [7][16];

    // Form the rows
    always_comb begin
      logic [32:0] coef;
      coef = 33'($signed(coef_vals[k]));
      for (int j = 0; j < 15; j++)
        rows[0][j] = mq_lane[k][j] ? coef << j : 33'd0;
      if (coef_vals[k][16])
        rows[0][15] = 33'((k == 0 && !coef_h) ? offset_dc_neg : offset_ac_neg);
      else
        rows[0][15] = 33'((k == 0 && !coef_h) ? offset_dc_pos : offset_ac_pos);
    end

    // Compress three rows into two per group
    for (genvar l = 0; l < 6; l++) begin : g_level
      localparam int GROUPS = ROWS[l] / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : g_group
        logic [32:0] x;
        logic [32:0] y;
        logic [32:0] z;

        assign x = rows[l][3 * g];
        assign y = rows[l][3 * g + 1];
        assign z = rows[l][3 * g + 2];
        assign rows[l + 1][2 * g] = x ^ y ^ z;
        assign rows[l + 1][2 * g + 1] = ((x & y) | (x & z) | (y & z)) << 1;
      end

      for (genvar r = 3 * GROUPS; r < ROWS[l]; r++) begin : g_pass
        assign rows[l + 1][2 * GROUPS + r - 3 * GROUPS] = rows[l][r];
      end

      for (genvar r = ROWS[l + 1]; r < 16; r++) begin : g_unused
        assign rows[l + 1][r] = '0;
      end
    end

    for (genvar r = ROWS[0]; r < 16; r++) begin : g_unused
      assign rows[0][r] = '0;
    end

    always_ff @(posedge gclk_r9) begin
      sum9[k] <= rows[6][0];
      carry9[k] <= rows[6][1];
    end
  end

  always_ff @(posedge gclk_r9) begin
    m9 <= coef_mode;
  end

  // Add up and shift by 15 + qe, and give the dequantizer the level already shifted back by qe
  clk_gate u_gate_r10 (
    .clk     (clk),
    .enable  (v9),
    .scan_en (scan_en),
    .gclk    (gclk_r10)
  );

  always_ff @(posedge gclk_r10) begin
    logic signed [32:0] sum;
    logic signed [17:0] scaled;
    m10 <= m9;
    for (int k = 0; k < 8; k++) begin
      sum = $signed(sum9[k] + carry9[k]);
      scaled = 18'(sum >>> 15);
      level10[k] <= 15'(scaled >>> shift_lane[k]);
      scaled10[k] <= scaled & keep_mask;
    end
  end

  // Advance stage control
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      v9 <= 1'b0;
      v10 <= 1'b0;
      c9 <= '0;
      c10 <= '0;
      h9 <= 1'b0;
      h10 <= 1'b0;
    end else begin
      v9 <= coef_valid;
      v10 <= v9;
      c9 <= coef_comp;
      c10 <= c9;
      h9 <= coef_h;
      h10 <= h9;
    end
  end

  assign lvl_valid = v10;
  assign lvl_comp = c10;
  assign lvl_h = h10;
  assign lvl_mode = m10;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      lvl_levels[k] = level10[k];
      lvl_scaled[k] = scaled10[k];
    end
  end

endmodule
