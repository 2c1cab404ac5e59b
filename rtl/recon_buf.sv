// Reconstructed row store
module recon_buf (
  input  logic                  clk,
  input  logic                  core_rst_n,
  input  logic                  scan_en,
  input  logic                  test_mode,

  input  logic                  launch,
  input  logic [8:0]            launch_col,
  input  logic                  launch_last_col,
  input  logic                  launch_first_row,
  input  logic                  launch_cols_one,
  input  logic                  launch_cols_two,

  input  logic                  wr_req,
  input  logic [8:0]            wr_col,
  input  logic [2:0][7:0][10:0] wr_row,

  output logic [2:0][7:0][10:0] above_row,
  output logic [2:0][1:0][10:0] above_right,
  output logic [2:0][10:0]      above_left
);

  logic [1:0]       rd_pair;
  logic [1:0][7:0]  rd_addr;
  logic [1:0]       wr_pair;
  logic [1:0]       ram_ce;
  logic [1:0]       ram_we;
  logic [1:0][7:0]  ram_addr;
  logic [255:0]     wr_word;
  logic [1:0][255:0] rd_word;

  logic             wr_pend;
  logic [8:0]       wr_col_q;
  logic             gclk_wr;
  logic             wr_go;

  logic             rd_done;
  logic             rd_odd;
  logic             gclk_rd;

  // Read the block above and the block above-right at launch
  always_comb begin
    logic [8:0] next_col;
    next_col = launch_col + 9'd1;
    rd_pair = '0;
    rd_addr = '0;
    if (launch && !launch_first_row && !launch_cols_one) begin
      rd_pair[launch_col[0]] = 1'b1;
      rd_addr[launch_col[0]] = launch_col[8:1];
    end
    if (launch && !launch_first_row && !launch_last_col && !launch_cols_two) begin
      rd_pair[next_col[0]] = 1'b1;
      rd_addr[next_col[0]] = next_col[8:1];
    end
  end

  // Hold the write request until a cycle without a launch
  clk_gate u_gate_wr (
    .clk     (clk),
    .enable  (wr_req),
    .scan_en (scan_en),
    .gclk    (gclk_wr)
  );

  always_ff @(posedge gclk_wr) begin
    wr_col_q <= wr_col;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      wr_pend <= 1'b0;
    else if (wr_req)
      wr_pend <= 1'b1;
    else if (!launch)
      wr_pend <= 1'b0;
  end

  assign wr_go = wr_pend && !launch;

  always_comb begin
    wr_pair = '0;
    wr_pair[wr_col_q[0]] = wr_go;
  end

  // Pack Y, Co and Cg of the bottom row into one word pair
  always_comb begin
    for (int x = 0; x < 8; x++) begin
      wr_word[10 * x +: 10] = wr_row[0][x][9:0];
      wr_word[80 + 11 * x +: 11] = wr_row[1][x];
      wr_word[168 + 11 * x +: 11] = wr_row[2][x];
    end
  end

  // Drive bank pairs, even columns in pair 0
  for (genvar p = 0; p < 2; p++) begin : g_pair
    assign ram_ce[p] = rd_pair[p] | wr_pair[p];
    assign ram_we[p] = wr_pair[p];
    assign ram_addr[p] = wr_pair[p] ? wr_col_q[8:1] : rd_addr[p];
  end

  sram_256x128 u_ram [3:0] (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        ({ram_ce[1], ram_ce[1], ram_ce[0], ram_ce[0]}),
    .we        ({ram_we[1], ram_we[1], ram_we[0], ram_we[0]}),
    .addr      ({ram_addr[1], ram_addr[1], ram_addr[0], ram_addr[0]}),
    .wdata     ({wr_word, wr_word}),
    .rdata     ({rd_word[1], rd_word[0]})
  );

  // Register the read data beside the macros
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      rd_done <= 1'b0;
      rd_odd <= 1'b0;
    end else begin
      rd_done <= launch;
      if (launch)
        rd_odd <= launch_col[0];
    end
  end

  clk_gate u_gate_rd (
    .clk     (clk),
    .enable  (rd_done),
    .scan_en (scan_en),
    .gclk    (gclk_rd)
  );

  // The previous block's above row ends in the above-left sample of this one.
  always_ff @(posedge gclk_rd) begin
    logic [255:0] up;
    logic [255:0] right;
    up = rd_odd ? rd_word[1] : rd_word[0];
    right = rd_odd ? rd_word[0] : rd_word[1];
    for (int c = 0; c < 3; c++)
      above_left[c] <= above_row[c][7];
    for (int x = 0; x < 8; x++) begin
      above_row[0][x] <= {1'b0, up[10 * x +: 10]};
      above_row[1][x] <= up[80 + 11 * x +: 11];
      above_row[2][x] <= up[168 + 11 * x +: 11];
    end
    for (int x = 0; x < 2; x++) begin
      above_right[0][x] <= {1'b0, right[10 * x +: 10]};
      above_right[1][x] <= right[80 + 11 * x +: 11];
      above_right[2][x] <= right[168 + 11 * x +: 11];
    end
  end

endmodule
