// VDC-M transform-mode encoder
module vdcm_enc #(
  parameter int NUM_MODES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         pix_valid,
  output logic         pix_ready,
  input  logic [59:0]  pix_data,
  input  logic         pix_sof,
  input  logic         pix_eol,
  input  logic         qp_valid,
  output logic         qp_ready,
  input  logic [6:0]   qp_value,
  output logic         coef_valid,
  input  logic         coef_ready,
  output logic [103:0] coef_data,
  input  logic [271:0] pt_in,
  output logic [271:0] pt_out,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Synchronise resets
  logic core_rst_n;
  logic apb_rst_n;

  rst_sync u_core_rst (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  rst_sync u_apb_rst (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .rst_n_out (apb_rst_n)
  );

  // Leave scan ports to the flow
  // The chains are stitched after synthesis, so scan_out is tied low here and scan_in has no load yet.
  assign scan_out = '0;

  // Delay pass-through bus
  pass_through u_pass_through (
    .clk    (clk),
    .pt_in  (pt_in),
    .pt_out (pt_out)
  );

  // Keep APB registers
  logic        cfg_enable;
  logic [12:0] cfg_width;
  logic [12:0] cfg_height;
  logic        clear_flag_err;
  logic        clear_qp_range;
  logic        status_busy;
  logic        status_flag_err;
  logic        status_qp_range;

  apb_regs u_apb_regs (
    .pclk            (pclk),
    .apb_rst_n       (apb_rst_n),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .cfg_enable      (cfg_enable),
    .cfg_width       (cfg_width),
    .cfg_height      (cfg_height),
    .clear_flag_err  (clear_flag_err),
    .clear_qp_range  (clear_qp_range),
    .status_busy     (status_busy),
    .status_flag_err (status_flag_err),
    .status_qp_range (status_qp_range)
  );

  // Take pixels into the line buffer
  logic         flag_error;
  logic         slice_start;
  logic         seg_valid;
  logic [239:0] seg_pixels;
  logic         seg_odd;
  logic [8:0]   seg_col;
  logic         seg_last_col;
  logic [9:0]   seg_cols;
  logic         seg_first_row;
  logic         seg_last_row;
  logic         seg_take;
  logic         blk_ready;
  logic [479:0] blk_pixels;
  logic [23:0]  blk_info;
  logic         blk_take;

  pix_in u_pix_in (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .cfg_enable    (cfg_enable),
    .cfg_width     (cfg_width),
    .cfg_height    (cfg_height),
    .pix_valid     (pix_valid),
    .pix_ready     (pix_ready),
    .pix_data      (pix_data),
    .pix_sof       (pix_sof),
    .pix_eol       (pix_eol),
    .flag_error    (flag_error),
    .slice_start   (slice_start),
    .seg_valid     (seg_valid),
    .seg_pixels    (seg_pixels),
    .seg_odd       (seg_odd),
    .seg_col       (seg_col),
    .seg_last_col  (seg_last_col),
    .seg_cols      (seg_cols),
    .seg_first_row (seg_first_row),
    .seg_last_row  (seg_last_row),
    .seg_take      (seg_take)
  );

  line_buf u_line_buf (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .seg_valid     (seg_valid),
    .seg_pixels    (seg_pixels),
    .seg_odd       (seg_odd),
    .seg_col       (seg_col),
    .seg_last_col  (seg_last_col),
    .seg_cols      (seg_cols),
    .seg_first_row (seg_first_row),
    .seg_last_row  (seg_last_row),
    .seg_take      (seg_take),
    .blk_ready     (blk_ready),
    .blk_pixels    (blk_pixels),
    .blk_info      (blk_info),
    .blk_take      (blk_take)
  );

  // Buffer QP values
  logic       qp_pop;
  logic       qp_avail;
  logic [6:0] qp_head;

  qp_in u_qp_in (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .qp_valid        (qp_valid),
    .qp_ready        (qp_ready),
    .qp_value        (qp_value),
    .qp_pop          (qp_pop),
    .qp_avail        (qp_avail),
    .qp_head         (qp_head),
    .clear_qp_range  (clear_qp_range),
    .status_qp_range (status_qp_range)
  );

  // Launch blocks
  logic [7:0]  fifo_reserved;
  logic        launch;
  logic [30:0] launch_info;
  logic        slice_done;

  block_seq u_block_seq (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .blk_ready       (blk_ready),
    .blk_info        (blk_info),
    .blk_take        (blk_take),
    .qp_avail        (qp_avail),
    .qp_head         (qp_head),
    .qp_pop          (qp_pop),
    .fifo_reserved   (fifo_reserved),
    .launch          (launch),
    .launch_info     (launch_info),
    .slice_start     (slice_start),
    .flag_error      (flag_error),
    .slice_done      (slice_done),
    .clear_flag_err  (clear_flag_err),
    .status_busy     (status_busy),
    .status_flag_err (status_flag_err)
  );

  // Convert colour
  logic        row_valid;
  logic [1:0]  row_comp;
  logic        row_line;
  logic [87:0] row_samples;

  color_conv u_color_conv (
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .launch      (launch),
    .blk_pixels  (blk_pixels),
    .row_valid   (row_valid),
    .row_comp    (row_comp),
    .row_line    (row_line),
    .row_samples (row_samples)
  );

  // Code blocks
  logic         lvl_valid;
  logic [1:0]   lvl_comp;
  logic         lvl_h;
  logic [119:0] lvl_levels;
  logic [2:0]   lvl_mode;
  logic [6:0]   lvl_qp;
  logic         lvl_sos;
  logic         lvl_eos;
  logic         clamp_valid;
  logic [15:0]  clamp_bits;

  recon_loop #(
    .NUM_MODES (NUM_MODES)
  ) u_recon_loop (
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .launch      (launch),
    .launch_info (launch_info),
    .row_valid   (row_valid),
    .row_comp    (row_comp),
    .row_line    (row_line),
    .row_samples (row_samples),
    .lvl_valid   (lvl_valid),
    .lvl_comp    (lvl_comp),
    .lvl_h       (lvl_h),
    .lvl_levels  (lvl_levels),
    .lvl_mode    (lvl_mode),
    .lvl_qp      (lvl_qp),
    .lvl_sos     (lvl_sos),
    .lvl_eos     (lvl_eos),
    .clamp_valid (clamp_valid),
    .clamp_bits  (clamp_bits)
  );

  // Pack and queue coefficients
  coef_out u_coef_out (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .lvl_valid     (lvl_valid),
    .lvl_comp      (lvl_comp),
    .lvl_h         (lvl_h),
    .lvl_levels    (lvl_levels),
    .lvl_mode      (lvl_mode),
    .lvl_qp        (lvl_qp),
    .lvl_sos       (lvl_sos),
    .lvl_eos       (lvl_eos),
    .launch        (launch),
    .fifo_reserved (fifo_reserved),
    .coef_valid    (coef_valid),
    .coef_ready    (coef_ready),
    .coef_data     (coef_data),
    .slice_done    (slice_done)
  );

endmodule
