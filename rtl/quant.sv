// Quantizer
module quant (
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic             scan_en,

  input  logic [2:0]       qp_rem,
  input  logic [3:0]       qp_div,

  input  logic             coef_valid,
  input  logic [1:0]       coef_comp,
  input  logic             coef_h,
  input  logic [2:0]       coef_mode,
  input  logic [7:0]       coef_neg,
  input  logic [7:0][16:0] coef_mag,

  output logic             lvl_valid,
  output logic [1:0]       lvl_comp,
  output logic             lvl_h,
  output logic [2:0]       lvl_mode,
  output logic [7:0][14:0] lvl_levels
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

  logic [14:0] mq_class [3];
  logic [24:0] offset_ac;
  logic [24:0] offset_dc;

  logic        v9;
  logic [1:0]  c9;
  logic        h9;
  logic [2:0]  m9;
  logic [7:0]  neg9;
  logic [31:0] prod9 [8];

  logic        v10;
  logic [1:0]  c10;
  logic        h10;
  logic [2:0]  m10;
  logic [14:0] level10 [8];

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

  // Look up row multipliers
  always_comb begin
    for (int i = 0; i < 3; i++)
      mq_class[i] = MQ_TABLE[qp_rem][i];
  end

  // The DC position keeps its own offset signal so the AC offset can change alone.
  assign offset_ac = OFFSET_THIRD[qp_div];
  assign offset_dc = OFFSET_THIRD[qp_div];

  // Scale the magnitude and add the offset
  clk_gate u_gate_r9 (
    .clk     (clk),
    .enable  (coef_valid),
    .scan_en (scan_en),
    .gclk    (gclk_r9)
  );

  always_ff @(posedge gclk_r9) begin
    logic [24:0] offset;
    m9 <= coef_mode;
    neg9 <= coef_neg;
    for (int k = 0; k < 8; k++) begin
      offset = (k == 0 && !coef_h) ? offset_dc : offset_ac;
      prod9[k] <= 32'(coef_mag[k]) * 32'(mq_class[lane_class(k)]) + 32'(offset);
    end
  end

  // Shift by 15 + qe and restore the sign
  clk_gate u_gate_r10 (
    .clk     (clk),
    .enable  (v9),
    .scan_en (scan_en),
    .gclk    (gclk_r10)
  );

  always_ff @(posedge gclk_r10) begin
    logic [16:0] shifted;
    m10 <= m9;
    for (int k = 0; k < 8; k++) begin
      shifted = 17'((prod9[k] >> 15) >> qp_div);
      level10[k] <= neg9[k] ? 15'(-shifted) : 15'(shifted);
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
    for (int k = 0; k < 8; k++)
      lvl_levels[k] = level10[k];
  end

endmodule
