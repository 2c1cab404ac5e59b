// Intra predictor and mode decision
module predictor #(
  parameter int NUM_MODES = 6
) (
  input  logic                  clk,
  input  logic                  core_rst_n,
  input  logic                  scan_en,

  input  logic                  launch,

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
  input  logic [2:0][10:0]      last_dc,
  input  logic [2:0]            last_load,
  input  logic [7:0][10:0]      latest_row,
  input  logic [10:0]           latest_corner,
  input  logic [10:0]           latest_dc,

  output logic                  sel_valid,
  output logic [1:0]            sel_comp,
  output logic [2:0]            sel_mode,
  output logic [1:0][7:0][10:0] sel_samples,
  output logic [1:0][7:0][10:0] sel_pred
);

  typedef struct packed {
    logic [10:0]           dc;
    logic [7:0][10:0]      a;
    logic [1:0][10:0]      l;
    logic [7:0][10:0]      g;
    logic [10:0]           dl;
    logic [8:0][10:0]      f;
    logic [7:0][10:0]      ve;
    logic [7:0][10:0]      va;
    logic [1:0][7:0][10:0] grad;
  } cand_t;

  function automatic logic [10:0] predict(input cand_t c, input int m, input int y, input int x);
    case (m)
      0:       predict = c.dc;
      1:       predict = c.a[x];
      2:       predict = c.l[y];
      3:       predict = (x + y <= 7) ? c.g[(x + y) % 8] : c.dl;
      4:       predict = c.f[x - y + 1];
      5:       predict = (y == 0) ? c.ve[x] : c.f[x + 1];
      6:       predict = (y == 0) ? c.va[x] : c.g[x];
      default: predict = c.grad[y][x];
    endcase
  endfunction

  // Reduce three terms to a sum and a carry vector
  function automatic logic [1:0][14:0] compress(input logic [14:0] x, input logic [14:0] y, input logic [14:0] z);
    compress[0] = x ^ y ^ z;
    compress[1] = ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // Add nine terms through a 3:2 compressor tree
  function automatic logic [14:0] add9(input logic [8:0][14:0] t);
    logic [5:0][14:0] first;
    logic [3:0][14:0] second;
    logic [1:0][14:0] third;
    logic [1:0][14:0] fourth;
    first[1:0] = compress(t[0], t[1], t[2]);
    first[3:2] = compress(t[3], t[4], t[5]);
    first[5:4] = compress(t[6], t[7], t[8]);
    second[1:0] = compress(first[0], first[1], first[2]);
    second[3:2] = compress(first[3], first[4], first[5]);
    third = compress(second[0], second[1], second[2]);
    fourth = compress(third[0], third[1], second[3]);
    add9 = fourth[0] + fourth[1];
  endfunction

  logic [5:0]         launch_age;
  logic               prep_load;
  logic [2:0]         prep_comp;
  logic               gclk_prep;
  logic               comp_load;
  logic               gclk_comp;

  logic               late_above;
  logic               late_right;
  logic               late_left;
  logic               dc_fixed;
  logic               prep_luma;
  logic [9:0][10:0]   prep_a;
  logic [10:0]        prep_al;
  logic [1:0][10:0]   prep_l;
  logic [10:0]        prep_dc;
  logic [14:0]        prep_sum;

  logic signed [10:0] nb_a [10];
  logic signed [10:0] nb_al;
  logic signed [10:0] nb_l [2];
  cand_t              cand;

  logic               line_sel;
  logic               v1;
  logic [1:0]         c1;
  logic               y1;
  logic signed [10:0] s1 [8];
  logic [10:0]        p1 [NUM_MODES][8];
  cand_t [2:0]        cand_bank;
  logic [2:0]         bank_load;
  logic [2:0]         gclk_bank;

  logic               v2;
  logic [1:0]         c2;
  logic               y2;
  logic signed [10:0] s2 [8];
  logic [10:0]        mag2 [NUM_MODES][8];

  logic               v3;
  logic [1:0]         c3;
  logic               y3;
  logic signed [10:0] s3 [8];
  logic [14:0]        sad3 [NUM_MODES];

  logic signed [10:0] s4 [8];

  logic [NUM_MODES-1:0] later_cheaper [NUM_MODES];
  logic [NUM_MODES-1:0] mode_win;
  logic [2:0]         best_mode;

  logic               v5;
  logic [1:0]         c5;
  logic [2:0]         m5;
  logic [NUM_MODES-1:0] win5;
  logic signed [10:0] s5 [2][8];
  cand_t              cand5;

  logic gclk_r1;
  logic gclk_r2;
  logic gclk_r3;
  logic gclk_r4;
  logic gclk_r5;

  // Time the neighbour preparation from the launch
  always_ff @(posedge clk) begin
    if (!core_rst_n)
      launch_age <= '0;
    else
      launch_age <= {launch_age[4:0], launch};
  end

  assign prep_load = |{launch_age[5], launch_age[3], launch_age[1]};

  // Copy the component select beside the neighbour multiplexers
  // Synthesis merges the launch counter with the colour stage's equal one at the west edge, so the selects of
  // 700 multiplexer inputs would hang on a far register. The copy has no reset, which keeps it apart. It loads
  // through a gate of its own, one cycle ahead of the prep gate, so that it is clocked on a gated branch like the
  // registers that it selects for. On the free tree it was clocked 70 ps after them (run r15).
  assign comp_load = |{launch_age[4], launch_age[2], launch_age[0]};

  clk_gate u_gate_comp (
    .clk     (clk),
    .enable  (comp_load),
    .scan_en (scan_en),
    .gclk    (gclk_comp)
  );

  always_ff @(posedge gclk_comp) begin
    prep_comp <= {launch_age[4], launch_age[2], launch_age[0]};
  end

  clk_gate u_gate_prep (
    .clk     (clk),
    .enable  (prep_load),
    .scan_en (scan_en),
    .gclk    (gclk_prep)
  );

  // Prepare the neighbours one component ahead of its rows. With launches 16 cycles apart the block just coded
  // writes this component at the same edge, so the row stage takes those samples from the latest register instead.
  always_ff @(posedge gclk_prep) begin
    logic [7:0][10:0]   up;
    logic [1:0][10:0]   right;
    logic [10:0]        corner;
    logic [7:0][10:0]   held;
    logic [10:0]        held_corner;
    logic [10:0]        held_dc;
    logic               late;
    logic               above_fresh;
    logic               right_fresh;
    logic               left_fresh;
    logic signed [10:0] mid;
    logic [8:0][14:0]   terms;
    logic [9:0][10:0]   a;
    logic [10:0]        al;
    logic [10:0]        l;
    up = '0;
    right = '0;
    corner = '0;
    held = '0;
    held_corner = '0;
    held_dc = '0;
    for (int c = 0; c < 3; c++) begin
      if (prep_comp[c]) begin
        up = up | above_row[c];
        right = right | above_right[c];
        corner = corner | above_left[c];
        held = held | last_row[c];
        held_corner = held_corner | last_top_right[c];
        held_dc = held_dc | last_dc[c];
      end
    end
    late = |(prep_comp & last_load);
    above_fresh = cols_one && !first_row;
    right_fresh = cols_two && first_col && !first_row;
    left_fresh = !first_col;

    // Take the row above from the line store or the substitutes
    mid = prep_comp[0] ? 11'sd512 : 11'sd0;
    if (first_row) begin
      for (int i = 0; i < 10; i++)
        a[i] = mid;
      al = mid;
      l = mid;
    end else begin
      for (int i = 0; i < 8; i++)
        a[i] = up[i];
      a[8] = last_col ? up[7] : right[0];
      a[9] = last_col ? up[7] : right[1];
      al = first_col ? up[0] : corner;
      l = up[0];
    end
    terms[8] = 15'd8;
    for (int i = 0; i < 8; i++)
      terms[i] = 15'($signed(a[i]));
    prep_sum <= add9(terms);

    // Merge in the block just coded when it finished early enough
    if (above_fresh) begin
      prep_a <= {held[7], held[7], held};
      prep_al <= held[0];
      prep_l <= {held[0], held[0]};
    end else begin
      prep_a[7:0] <= a[7:0];
      prep_a[8] <= right_fresh ? held[0] : a[8];
      prep_a[9] <= right_fresh ? held[1] : a[9];
      prep_al <= al;
      prep_l <= left_fresh ? {held[7], held_corner} : {l, l};
    end
    prep_dc <= held_dc;
    dc_fixed <= above_fresh;
    late_above <= above_fresh && late;
    late_right <= right_fresh && late;
    late_left <= left_fresh && late;
    prep_luma <= prep_comp[0];
  end

  // Merge in the neighbours written at the prep edge
  always_comb begin
    for (int i = 0; i < 8; i++)
      nb_a[i] = late_above ? $signed(latest_row[i]) : $signed(prep_a[i]);
    if (late_above) begin
      nb_a[8] = $signed(latest_row[7]);
      nb_a[9] = $signed(latest_row[7]);
    end else if (late_right) begin
      nb_a[8] = $signed(latest_row[0]);
      nb_a[9] = $signed(latest_row[1]);
    end else begin
      nb_a[8] = $signed(prep_a[8]);
      nb_a[9] = $signed(prep_a[9]);
    end
    nb_al = late_above ? $signed(latest_row[0]) : $signed(prep_al);
    if (late_left) begin
      nb_l[0] = $signed(latest_corner);
      nb_l[1] = $signed(latest_row[7]);
    end else if (late_above) begin
      nb_l[0] = $signed(latest_row[0]);
      nb_l[1] = $signed(latest_row[0]);
    end else begin
      nb_l[0] = $signed(prep_l[0]);
      nb_l[1] = $signed(prep_l[1]);
    end
  end

  // Form DC, vertical, horizontal and down-left candidates
  always_comb begin
    logic [1:0][14:0]   dc_terms;
    logic signed [14:0] sum;
    logic signed [12:0] tap;
    dc_terms = compress(prep_sum, 15'(nb_l[0]) << 2, 15'(nb_l[1]) << 2);
    sum = $signed(dc_terms[0] + dc_terms[1]);
    if (dc_fixed)
      cand.dc = late_above ? latest_dc : prep_dc;
    else
      cand.dc = 11'(sum >>> 4);
    for (int i = 0; i < 8; i++)
      cand.a[i] = nb_a[i];
    cand.l[0] = nb_l[0];
    cand.l[1] = nb_l[1];
    for (int j = 0; j < 8; j++) begin
      tap = 13'(nb_a[j]) + 13'(nb_a[j + 1]) * 2 + 13'(nb_a[j + 2]) + 13'sd2;
      cand.g[j] = 11'(tap >>> 2);
    end
    tap = 13'(nb_a[8]) + 13'(nb_a[9]) * 3 + 13'sd2;
    cand.dl = 11'(tap >>> 2);
  end

  // Filter and average the edge
  if (NUM_MODES > 4) begin : g_edge_filter
    logic signed [10:0] edge_val [11];

    assign edge_val[0] = nb_l[1];
    assign edge_val[1] = nb_l[0];
    assign edge_val[2] = nb_al;
    for (genvar i = 0; i < 8; i++) begin : g_edge
      assign edge_val[3 + i] = nb_a[i];
    end

    always_comb begin
      logic signed [12:0] tap;
      for (int j = 0; j < 9; j++) begin
        tap = 13'(edge_val[j]) + 13'(edge_val[j + 1]) * 2 + 13'(edge_val[j + 2]) + 13'sd2;
        cand.f[j] = 11'(tap >>> 2);
      end
      for (int x = 0; x < 8; x++) begin
        tap = 13'(edge_val[x + 2]) + 13'(edge_val[x + 3]) + 13'sd1;
        cand.ve[x] = 11'(tap >>> 1);
      end
    end
  end else begin : g_no_edge_filter
    assign cand.f = '0;
    assign cand.ve = '0;
  end

  // Average the row above
  if (NUM_MODES > 6) begin : g_above_average
    always_comb begin
      logic signed [11:0] tap;
      for (int x = 0; x < 8; x++) begin
        tap = 12'(nb_a[x]) + 12'(nb_a[x + 1]) + 12'sd1;
        cand.va[x] = 11'(tap >>> 1);
      end
    end
  end else begin : g_no_above_average
    assign cand.va = '0;
  end

  // Clamp the gradient to the component range
  if (NUM_MODES > 7) begin : g_gradient
    always_comb begin
      logic signed [12:0] tap;
      logic signed [12:0] low;
      low = prep_luma ? 13'sd0 : -13'sd1023;
      for (int y = 0; y < 2; y++) begin
        for (int x = 0; x < 8; x++) begin
          tap = 13'(nb_a[x]) + 13'(nb_l[y]) - 13'(nb_al);
          if (tap < low)
            cand.grad[y][x] = 11'(low);
          else if (tap > 13'sd1023)
            cand.grad[y][x] = 11'sd1023;
          else
            cand.grad[y][x] = 11'(tap);
        end
      end
    end
  end else begin : g_no_gradient
    assign cand.grad = '0;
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
        p1[m][x] <= line_sel ? predict(cand, m, 1, x) : predict(cand, m, 0, x);
  end

  // Keep the candidates of each component for the decision
  for (genvar c = 0; c < 3; c++) begin : g_bank
    assign bank_load[c] = row_valid && !row_line && (row_comp == 2'(c));

    clk_gate u_gate_bank (
      .clk     (clk),
      .enable  (bank_load[c]),
      .scan_en (scan_en),
      .gclk    (gclk_bank[c])
    );

    cand_t held;

    always_ff @(posedge gclk_bank[c]) begin
      held <= cand;
    end

    assign cand_bank[c] = held;
  end

  // Take residual magnitudes
  clk_gate u_gate_r2 (
    .clk     (clk),
    .enable  (v1),
    .scan_en (scan_en),
    .gclk    (gclk_r2)
  );

  always_ff @(posedge gclk_r2) begin
    logic signed [11:0] ahead;
    logic signed [11:0] behind;
    s2 <= s1;
    for (int m = 0; m < NUM_MODES; m++) begin
      for (int x = 0; x < 8; x++) begin
        ahead = 12'(s1[x]) - 12'($signed(p1[m][x]));
        behind = 12'($signed(p1[m][x])) - 12'(s1[x]);
        mag2[m][x] <= ahead[11] ? 11'(behind) : 11'(ahead);
      end
    end
  end

  // Sum the row SAD onto row 0 of the same component
  clk_gate u_gate_r3 (
    .clk     (clk),
    .enable  (v2),
    .scan_en (scan_en),
    .gclk    (gclk_r3)
  );

  always_ff @(posedge gclk_r3) begin
    logic [8:0][14:0] terms;
    s3 <= s2;
    for (int m = 0; m < NUM_MODES; m++) begin
      for (int x = 0; x < 8; x++)
        terms[x] = 15'(mag2[m][x]);
      terms[8] = y2 ? sad3[m] : 15'd0;
      sad3[m] <= add9(terms);
    end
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
  end

  // Pick the cheapest mode, lowest number on a tie
  always_comb begin
    for (int i = 0; i < NUM_MODES; i++)
      for (int j = 0; j < NUM_MODES; j++)
        later_cheaper[i][j] = (j > i) && (sad3[j] < sad3[i]);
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
    win5 <= mode_win;
    s5[0] <= s4;
    s5[1] <= s3;
    case (c3)
      2'd0:    cand5 <= cand_bank[0];
      2'd1:    cand5 <= cand_bank[1];
      default: cand5 <= cand_bank[2];
    endcase
  end

  // Advance stage control
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      line_sel <= 1'b0;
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
      line_sel <= row_valid && !row_line;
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
          sel_pred[y][x] = sel_pred[y][x] | (predict(cand5, m, y, x) & {11{win5[m]}});
        sel_samples[y][x] = s5[y][x];
      end
    end
  end

  assign sel_valid = v5;
  assign sel_comp = c5;
  assign sel_mode = m5;

endmodule
