// Intra predictor and mode decision
module predictor #(
  parameter int NUM_MODES = 6
) (
  input  logic                  clk,
  input  logic                  core_rst_n,
  input  logic                  scan_en,

  input  logic                  row_valid,
  input  logic [1:0]            row_comp,
  input  logic                  row_line,
  input  logic [87:0]           row_samples,

  input  logic                  first_col,
  input  logic                  last_col,
  input  logic                  first_row,
  input  logic                  cols_one,
  input  logic                  cols_two,

  input  logic [2:0][7:0][10:0] above_row,
  input  logic [2:0][1:0][10:0] above_right,
  input  logic [2:0][10:0]      above_left,
  input  logic [2:0][7:0][10:0] last_row,
  input  logic [2:0][10:0]      last_top_right,

  output logic                  sel_valid,
  output logic [1:0]            sel_comp,
  output logic [2:0]            sel_mode,
  output logic [1:0][7:0][10:0] sel_samples,
  output logic [1:0][7:0][10:0] sel_pred
);

  // Copy 0 feeds the row stage, copy 1 the decision stage, copy 2 is the decision register.
  localparam int COPIES = 3;

  logic [1:0]         nb_comp [2];
  logic signed [10:0] nb_a    [2][10];
  logic signed [10:0] nb_al   [2];
  logic signed [10:0] nb_l    [2][2];

  logic signed [10:0] dc_val   [COPIES];
  logic signed [10:0] a_val    [COPIES][8];
  logic signed [10:0] l_val    [COPIES][2];
  logic signed [10:0] g_val    [COPIES][8];
  logic signed [10:0] dl_val   [COPIES];
  logic signed [10:0] f_val    [COPIES][9];
  logic signed [10:0] ve_val   [COPIES][8];
  logic signed [10:0] va_val   [COPIES][8];
  logic signed [10:0] grad_val [COPIES][2][8];
  logic signed [10:0] mode_pred [COPIES][8][2][8];

  logic               v1;
  logic [1:0]         c1;
  logic               y1;
  logic signed [10:0] s1 [8];
  logic signed [10:0] p1 [NUM_MODES][8];

  logic               v2;
  logic [1:0]         c2;
  logic               y2;
  logic signed [10:0] s2 [8];
  logic [11:0]        pair2 [NUM_MODES][4];

  logic               v3;
  logic [1:0]         c3;
  logic               y3;
  logic signed [10:0] s3 [8];
  logic [13:0]        sad3 [NUM_MODES];

  logic signed [10:0] s4 [8];
  logic [13:0]        sad4 [NUM_MODES];

  logic [14:0]        block_sad [NUM_MODES];
  logic [NUM_MODES-1:0] later_cheaper [NUM_MODES];
  logic [NUM_MODES-1:0] mode_win;
  logic [2:0]         best_mode;

  logic               v5;
  logic [1:0]         c5;
  logic [2:0]         m5;
  logic signed [10:0] s5 [2][8];

  logic gclk_r1;
  logic gclk_r2;
  logic gclk_r3;
  logic gclk_r4;
  logic gclk_r5;

  function automatic logic [7:0][10:0] pick_row(input logic [2:0][7:0][10:0] rows, input logic [1:0] comp);
    case (comp)
      2'd0:    pick_row = rows[0];
      2'd1:    pick_row = rows[1];
      default: pick_row = rows[2];
    endcase
  endfunction

  function automatic logic [1:0][10:0] pick_pair(input logic [2:0][1:0][10:0] pairs, input logic [1:0] comp);
    case (comp)
      2'd0:    pick_pair = pairs[0];
      2'd1:    pick_pair = pairs[1];
      default: pick_pair = pairs[2];
    endcase
  endfunction

  function automatic logic [10:0] pick_one(input logic [2:0][10:0] values, input logic [1:0] comp);
    case (comp)
      2'd0:    pick_one = values[0];
      2'd1:    pick_one = values[1];
      default: pick_one = values[2];
    endcase
  endfunction

  // Select and substitute neighbours
  assign nb_comp[0] = row_comp;
  assign nb_comp[1] = c3;

  always_comb begin
    logic [7:0][10:0] up;
    logic [7:0][10:0] fwd;
    logic [7:0][10:0] above;
    logic [1:0][10:0] right;
    logic [1:0][10:0] fwd_right;
    logic signed [10:0] mid;
    for (int p = 0; p < 2; p++) begin
      up = pick_row(above_row, nb_comp[p]);
      fwd = pick_row(last_row, nb_comp[p]);
      right = pick_pair(above_right, nb_comp[p]);
      mid = (nb_comp[p] == 2'd0) ? 11'sd512 : 11'sd0;

      // One-column slices take the row above from the block just coded.
      above = cols_one ? fwd : up;
      fwd_right[0] = fwd[0];
      fwd_right[1] = fwd[1];

      // Two-column slices take the above-right samples from the block just coded.
      if (cols_two)
        right = fwd_right;

      if (first_row) begin
        for (int i = 0; i < 10; i++)
          nb_a[p][i] = mid;
        nb_al[p] = mid;
      end else begin
        for (int i = 0; i < 8; i++)
          nb_a[p][i] = $signed(above[i]);
        nb_a[p][8] = last_col ? $signed(above[7]) : $signed(right[0]);
        nb_a[p][9] = last_col ? $signed(above[7]) : $signed(right[1]);
        nb_al[p] = first_col ? $signed(above[0]) : $signed(pick_one(above_left, nb_comp[p]));
      end

      if (!first_col) begin
        nb_l[p][0] = $signed(pick_one(last_top_right, nb_comp[p]));
        nb_l[p][1] = $signed(fwd[7]);
      end else if (!first_row) begin
        nb_l[p][0] = $signed(above[0]);
        nb_l[p][1] = $signed(above[0]);
      end else begin
        nb_l[p][0] = mid;
        nb_l[p][1] = mid;
      end
    end
  end

  // Form candidates for both rows
  for (genvar q = 0; q < 2; q++) begin : g_cand
    // Take DC, vertical and horizontal
    always_comb begin
      logic signed [15:0] sum;
      sum = 16'sd8 + 16'(nb_l[q][0]) * 4 + 16'(nb_l[q][1]) * 4;
      for (int i = 0; i < 8; i++)
        sum = sum + 16'(nb_a[q][i]);
      dc_val[q] = 11'(sum >>> 4);
      for (int i = 0; i < 8; i++)
        a_val[q][i] = nb_a[q][i];
      l_val[q][0] = nb_l[q][0];
      l_val[q][1] = nb_l[q][1];
    end

    // Filter the row above
    always_comb begin
      logic signed [12:0] sum;
      for (int j = 0; j < 8; j++) begin
        sum = 13'(nb_a[q][j]) + 13'(nb_a[q][j + 1]) * 2 + 13'(nb_a[q][j + 2]) + 13'sd2;
        g_val[q][j] = 11'(sum >>> 2);
      end
      sum = 13'(nb_a[q][8]) + 13'(nb_a[q][9]) * 3 + 13'sd2;
      dl_val[q] = 11'(sum >>> 2);
    end

    // Filter and average the edge
    if (NUM_MODES > 4) begin : g_edge_filter
      logic signed [10:0] edge_val [11];

      assign edge_val[0] = nb_l[q][1];
      assign edge_val[1] = nb_l[q][0];
      assign edge_val[2] = nb_al[q];
      for (genvar i = 0; i < 8; i++) begin : g_edge
        assign edge_val[3 + i] = nb_a[q][i];
      end

      always_comb begin
        logic signed [12:0] sum;
        for (int j = 0; j < 9; j++) begin
          sum = 13'(edge_val[j]) + 13'(edge_val[j + 1]) * 2 + 13'(edge_val[j + 2]) + 13'sd2;
          f_val[q][j] = 11'(sum >>> 2);
        end
        for (int x = 0; x < 8; x++) begin
          sum = 13'(edge_val[x + 2]) + 13'(edge_val[x + 3]) + 13'sd1;
          ve_val[q][x] = 11'(sum >>> 1);
        end
      end
    end else begin : g_no_edge_filter
      always_comb begin
        for (int j = 0; j < 9; j++)
          f_val[q][j] = '0;
        for (int x = 0; x < 8; x++)
          ve_val[q][x] = '0;
      end
    end

    // Average the row above
    if (NUM_MODES > 6) begin : g_above_average
      always_comb begin
        logic signed [11:0] sum;
        for (int x = 0; x < 8; x++) begin
          sum = 12'(nb_a[q][x]) + 12'(nb_a[q][x + 1]) + 12'sd1;
          va_val[q][x] = 11'(sum >>> 1);
        end
      end
    end else begin : g_no_above_average
      always_comb begin
        for (int x = 0; x < 8; x++)
          va_val[q][x] = '0;
      end
    end

    // Clamp the gradient to the component range
    if (NUM_MODES > 7) begin : g_gradient
      always_comb begin
        logic signed [12:0] sum;
        logic signed [12:0] low;
        low = (nb_comp[q] == 2'd0) ? 13'sd0 : -13'sd1023;
        for (int y = 0; y < 2; y++) begin
          for (int x = 0; x < 8; x++) begin
            sum = 13'(nb_a[q][x]) + 13'(nb_l[q][y]) - 13'(nb_al[q]);
            if (sum < low)
              grad_val[q][y][x] = 11'(low);
            else if (sum > 13'sd1023)
              grad_val[q][y][x] = 11'sd1023;
            else
              grad_val[q][y][x] = 11'(sum);
          end
        end
      end
    end else begin : g_no_gradient
      always_comb begin
        for (int y = 0; y < 2; y++)
          for (int x = 0; x < 8; x++)
            grad_val[q][y][x] = '0;
      end
    end
  end

  // Map candidates to modes
  always_comb begin
    for (int q = 0; q < COPIES; q++) begin
      for (int y = 0; y < 2; y++) begin
        for (int x = 0; x < 8; x++) begin
          mode_pred[q][0][y][x] = dc_val[q];
          mode_pred[q][1][y][x] = a_val[q][x];
          mode_pred[q][2][y][x] = l_val[q][y];
          mode_pred[q][3][y][x] = (x + y <= 7) ? g_val[q][(x + y) % 8] : dl_val[q];
          mode_pred[q][4][y][x] = f_val[q][x - y + 1];
          mode_pred[q][5][y][x] = (y == 0) ? ve_val[q][x] : f_val[q][x + 1];
          mode_pred[q][6][y][x] = (y == 0) ? va_val[q][x] : g_val[q][x];
          mode_pred[q][7][y][x] = grad_val[q][y][x];
        end
      end
    end
  end

  // Predict the row in every mode
  clk_gate u_gate_r1 (
    .clk     (clk),
    .enable  (row_valid),
    .scan_en (scan_en),
    .gclk    (gclk_r1)
  );

  always_ff @(posedge gclk_r1) begin
    for (int x = 0; x < 8; x++)
      s1[x] <= $signed(row_samples[11 * x +: 11]);
    for (int m = 0; m < NUM_MODES; m++)
      for (int x = 0; x < 8; x++)
        p1[m][x] <= mode_pred[0][m][row_line][x];
  end

  // Sum residual magnitudes in pairs
  clk_gate u_gate_r2 (
    .clk     (clk),
    .enable  (v1),
    .scan_en (scan_en),
    .gclk    (gclk_r2)
  );

  always_ff @(posedge gclk_r2) begin
    logic signed [11:0] diff;
    logic [10:0]        mag [8];
    s2 <= s1;
    for (int m = 0; m < NUM_MODES; m++) begin
      for (int x = 0; x < 8; x++) begin
        diff = 12'(s1[x]) - 12'(p1[m][x]);
        mag[x] = 11'(diff < 0 ? -diff : diff);
      end
      for (int i = 0; i < 4; i++)
        pair2[m][i] <= 12'(mag[2 * i]) + 12'(mag[2 * i + 1]);
    end
  end

  // Sum the row SAD
  clk_gate u_gate_r3 (
    .clk     (clk),
    .enable  (v2),
    .scan_en (scan_en),
    .gclk    (gclk_r3)
  );

  always_ff @(posedge gclk_r3) begin
    s3 <= s2;
    for (int m = 0; m < NUM_MODES; m++)
      sad3[m] <= 14'(pair2[m][0]) + 14'(pair2[m][1]) + 14'(pair2[m][2]) + 14'(pair2[m][3]);
  end

  // Hold row 0 for row 1
  clk_gate u_gate_r4 (
    .clk     (clk),
    .enable  (v3 & ~y3),
    .scan_en (scan_en),
    .gclk    (gclk_r4)
  );

  always_ff @(posedge gclk_r4) begin
    s4 <= s3;
    sad4 <= sad3;
  end

  // Pick the cheapest mode, lowest number on a tie
  always_comb begin
    for (int m = 0; m < NUM_MODES; m++)
      block_sad[m] = 15'(sad4[m]) + 15'(sad3[m]);
    for (int i = 0; i < NUM_MODES; i++)
      for (int j = 0; j < NUM_MODES; j++)
        later_cheaper[i][j] = (j > i) && (block_sad[j] < block_sad[i]);
    for (int m = 0; m < NUM_MODES; m++) begin
      mode_win[m] = 1'b1;
      for (int j = 0; j < NUM_MODES; j++) begin
        if (j < m && !later_cheaper[j][m])
          mode_win[m] = 1'b0;
        if (j > m && later_cheaper[m][j])
          mode_win[m] = 1'b0;
      end
    end
    best_mode = '0;
    for (int m = 0; m < NUM_MODES; m++)
      if (mode_win[m])
        best_mode = best_mode | 3'(m);
  end

  clk_gate u_gate_r5 (
    .clk     (clk),
    .enable  (v3 & y3),
    .scan_en (scan_en),
    .gclk    (gclk_r5)
  );

  always_ff @(posedge gclk_r5) begin
    m5 <= best_mode;
    s5[0] <= s4;
    s5[1] <= s3;
    dc_val[2] <= dc_val[1];
    a_val[2] <= a_val[1];
    l_val[2] <= l_val[1];
    g_val[2] <= g_val[1];
    dl_val[2] <= dl_val[1];
    f_val[2] <= f_val[1];
    ve_val[2] <= ve_val[1];
    va_val[2] <= va_val[1];
    grad_val[2] <= grad_val[1];
  end

  // Advance stage control
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      v1 <= 1'b0;
      v2 <= 1'b0;
      v3 <= 1'b0;
      v5 <= 1'b0;
      c1 <= '0;
      c2 <= '0;
      c3 <= '0;
      c5 <= '0;
      y1 <= 1'b0;
      y2 <= 1'b0;
      y3 <= 1'b0;
    end else begin
      v1 <= row_valid;
      v2 <= v1;
      v3 <= v2;
      v5 <= v3 & y3;
      c1 <= row_comp;
      c2 <= c1;
      c3 <= c2;
      y1 <= row_line;
      y2 <= y1;
      y3 <= y2;
      if (v3 & y3)
        c5 <= c3;
    end
  end

  // Select the prediction
  always_comb begin
    for (int y = 0; y < 2; y++) begin
      for (int x = 0; x < 8; x++) begin
        sel_pred[y][x] = '0;
        for (int m = 0; m < NUM_MODES; m++)
          sel_pred[y][x] = sel_pred[y][x] | (mode_pred[2][m][y][x] & {11{m5 == 3'(m)}});
        sel_samples[y][x] = s5[y][x];
      end
    end
  end

  assign sel_valid = v5;
  assign sel_comp = c5;
  assign sel_mode = m5;

endmodule
