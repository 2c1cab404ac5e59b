// Reconstruction loop
module recon_loop #(
  parameter int NUM_MODES = 6
) (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,

  input  logic         launch,
  input  logic [30:0]  launch_info,

  input  logic         row_valid,
  input  logic [1:0]   row_comp,
  input  logic         row_line,
  input  logic [87:0]  row_samples,

  output logic         lvl_valid,
  output logic [1:0]   lvl_comp,
  output logic         lvl_h,
  output logic [119:0] lvl_levels,
  output logic [2:0]   lvl_mode,
  output logic [6:0]   lvl_qp,
  output logic         lvl_sos,
  output logic         lvl_eos,

  output logic         clamp_valid,
  output logic [15:0]  clamp_bits
);

  logic [8:0]            launch_col;
  logic [9:0]            launch_cols;
  logic                  launch_first_col;
  logic                  launch_last_col;
  logic                  launch_first_row;
  logic                  launch_sos;
  logic                  launch_eos;
  logic [6:0]            launch_qp;
  logic                  launch_cols_one;
  logic                  launch_cols_two;

  logic                  gclk_front;
  logic [8:0]            front_col;
  logic                  front_first_col;
  logic                  front_last_col;
  logic                  front_first_row;
  logic                  front_cols_one;
  logic                  front_cols_two;
  logic                  front_sos;
  logic                  front_eos;
  logic [6:0]            front_qp;
  logic [2:0]            front_qp_rem;
  logic [3:0]            front_qp_div;
  logic [2:0]            launch_qp_rem;
  logic [3:0]            launch_qp_div;

  logic                  back_load;
  logic                  gclk_back;
  logic [8:0]            back_col;
  logic                  back_sos;
  logic                  back_eos;
  logic [6:0]            back_qp;

  logic [2:0][7:0][10:0] above_row;
  logic [2:0][1:0][10:0] above_right;
  logic [2:0][10:0]      above_left;
  logic [2:0][7:0][10:0] last_row;
  logic [2:0][10:0]      last_top_right;
  logic [2:0][10:0]      last_dc;
  logic [2:0]            last_load;
  logic [7:0][10:0]      latest_row;
  logic [10:0]           latest_corner;
  logic [10:0]           latest_dc;
  logic                  wr_req;

  logic                  sel_valid;
  logic [1:0]            sel_comp;
  logic [2:0]            sel_mode;
  logic [1:0][7:0][10:0] sel_samples;
  logic [1:0][7:0][10:0] sel_pred;

  logic                  coef_valid;
  logic [1:0]            coef_comp;
  logic                  coef_h;
  logic [2:0]            coef_mode;
  logic [7:0][16:0]      coef_vals;

  logic [7:0][14:0]      levels;
  logic [7:0][17:0]      scaled;

  logic                  dq_valid;
  logic [1:0]            dq_comp;
  logic                  dq_h;
  logic [7:0][19:0]      dq_coefs;

  logic                  pred_take;
  logic [1:0]            pred_comp;
  logic [1:0][7:0][10:0] inv_pred;
  logic                  inv_valid;
  logic [1:0]            inv_comp;
  logic [1:0][7:0][18:0] inv_sum;

  // Unpack the launch fields
  assign launch_col = launch_info[30:22];
  assign launch_cols = launch_info[21:12];
  assign launch_first_col = launch_info[11];
  assign launch_last_col = launch_info[10];
  assign launch_first_row = launch_info[9];
  assign launch_sos = launch_info[8];
  assign launch_eos = launch_info[7];
  assign launch_qp = launch_info[6:0];

  assign launch_cols_one = (launch_cols == 10'd1);
  assign launch_cols_two = (launch_cols == 10'd2);

  // Split the QP into qp mod 6 and qp div 6
  always_comb begin
    launch_qp_div = '0;
    for (int e = 1; e < 12; e++)
      if (launch_qp >= 7'(6 * e))
        launch_qp_div = 4'(e);
    launch_qp_rem = 3'(launch_qp - 7'(6 * launch_qp_div));
  end

  // Hold the block position
  clk_gate u_gate_front (
    .clk     (clk),
    .enable  (launch),
    .scan_en (scan_en),
    .gclk    (gclk_front)
  );

  always_ff @(posedge gclk_front) begin
    front_col <= launch_col;
    front_first_col <= launch_first_col;
    front_last_col <= launch_last_col;
    front_first_row <= launch_first_row;
    front_cols_one <= launch_cols_one;
    front_cols_two <= launch_cols_two;
    front_sos <= launch_sos;
    front_eos <= launch_eos;
    front_qp <= launch_qp;
    front_qp_rem <= launch_qp_rem;
    front_qp_div <= launch_qp_div;
  end

  // Take over QP and flags with the last row, so the next launch can reuse the front register.
  assign back_load = row_valid && (row_comp == 2'd2) && row_line;

  clk_gate u_gate_back (
    .clk     (clk),
    .enable  (back_load),
    .scan_en (scan_en),
    .gclk    (gclk_back)
  );

  always_ff @(posedge gclk_back) begin
    back_col <= front_col;
    back_sos <= front_sos;
    back_eos <= front_eos;
    back_qp <= front_qp;
  end

  recon_buf u_recon_buf (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .launch           (launch),
    .launch_col       (launch_col),
    .launch_last_col  (launch_last_col),
    .launch_first_row (launch_first_row),
    .launch_cols_one  (launch_cols_one),
    .launch_cols_two  (launch_cols_two),
    .wr_req           (wr_req),
    .wr_col           (back_col),
    .wr_row           (last_row),
    .above_row        (above_row),
    .above_right      (above_right),
    .above_left       (above_left)
  );

  predictor #(
    .NUM_MODES (NUM_MODES)
  ) u_predictor (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .launch         (launch),
    .row_valid      (row_valid),
    .row_comp       (row_comp),
    .row_line       (row_line),
    .row_samples    (row_samples),
    .first_col      (front_first_col),
    .last_col       (front_last_col),
    .first_row      (front_first_row),
    .cols_one       (front_cols_one),
    .cols_two       (front_cols_two),
    .above_row      (above_row),
    .above_right    (above_right),
    .above_left     (above_left),
    .last_row       (last_row),
    .last_top_right (last_top_right),
    .last_dc        (last_dc),
    .last_load      (last_load),
    .latest_row     (latest_row),
    .latest_corner  (latest_corner),
    .latest_dc      (latest_dc),
    .sel_valid      (sel_valid),
    .sel_comp       (sel_comp),
    .sel_mode       (sel_mode),
    .sel_samples    (sel_samples),
    .sel_pred       (sel_pred)
  );

  fwd_xform u_fwd_xform (
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .sel_valid   (sel_valid),
    .sel_comp    (sel_comp),
    .sel_mode    (sel_mode),
    .sel_samples (sel_samples),
    .sel_pred    (sel_pred),
    .coef_valid  (coef_valid),
    .coef_comp   (coef_comp),
    .coef_h      (coef_h),
    .coef_mode   (coef_mode),
    .coef_vals   (coef_vals)
  );

  quant u_quant (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .qp_load    (back_load),
    .qp_rem     (front_qp_rem),
    .qp_div     (front_qp_div),
    .coef_valid (coef_valid),
    .coef_comp  (coef_comp),
    .coef_h     (coef_h),
    .coef_mode  (coef_mode),
    .coef_vals  (coef_vals),
    .lvl_valid  (lvl_valid),
    .lvl_comp   (lvl_comp),
    .lvl_h      (lvl_h),
    .lvl_mode   (lvl_mode),
    .lvl_levels (levels),
    .lvl_scaled (scaled)
  );

  assign lvl_levels = levels;
  assign lvl_qp = back_qp;
  assign lvl_sos = back_sos;
  assign lvl_eos = back_eos;

  dequant u_dequant (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .qp_load    (back_load),
    .qp_rem     (front_qp_rem),
    .lvl_valid  (lvl_valid),
    .lvl_comp   (lvl_comp),
    .lvl_h      (lvl_h),
    .lvl_scaled (scaled),
    .dq_valid   (dq_valid),
    .dq_comp    (dq_comp),
    .dq_h       (dq_h),
    .dq_coefs   (dq_coefs)
  );

  inv_xform u_inv_xform (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .dq_valid   (dq_valid),
    .dq_comp    (dq_comp),
    .dq_h       (dq_h),
    .dq_coefs   (dq_coefs),
    .pred_take  (pred_take),
    .pred_comp  (pred_comp),
    .inv_pred   (inv_pred),
    .inv_valid  (inv_valid),
    .inv_comp   (inv_comp),
    .inv_sum    (inv_sum)
  );

  recon u_recon (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .sel_valid      (sel_valid),
    .sel_comp       (sel_comp),
    .sel_pred       (sel_pred),
    .pred_take      (pred_take),
    .pred_comp      (pred_comp),
    .inv_pred       (inv_pred),
    .inv_valid      (inv_valid),
    .inv_comp       (inv_comp),
    .inv_sum        (inv_sum),
    .last_row       (last_row),
    .last_top_right (last_top_right),
    .last_dc        (last_dc),
    .last_load      (last_load),
    .latest_row     (latest_row),
    .latest_corner  (latest_corner),
    .latest_dc      (latest_dc),
    .wr_req         (wr_req),
    .clamp_valid    (clamp_valid),
    .clamp_bits     (clamp_bits)
  );

endmodule
