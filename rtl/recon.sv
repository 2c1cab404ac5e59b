// Reconstruction and clamp
module recon (
  input  logic                  clk,
  input  logic                  core_rst_n,
  input  logic                  scan_en,

  input  logic                  sel_valid,
  input  logic [1:0]            sel_comp,
  input  logic [1:0][7:0][10:0] sel_pred,

  input  logic                  inv_valid,
  input  logic [1:0]            inv_comp,
  input  logic [1:0][7:0][17:0] inv_resid,

  output logic [2:0][7:0][10:0] last_row,
  output logic [2:0][10:0]      last_top_right,
  output logic                  wr_req,

  output logic                  clamp_valid,
  output logic [15:0]           clamp_bits
);

  logic signed [10:0] pred_store [3][2][8];
  logic [2:0]         pred_load;
  logic [2:0]         gclk_pred;

  logic signed [10:0] pred [2][8];
  logic signed [10:0] rec [2][8];
  logic [15:0]        clamped;

  logic [2:0]         rec_load;
  logic [2:0]         gclk_rec;

  logic               gclk_clamp;
  logic [15:0]        clamp16;
  logic               clamp_v16;
  logic               cg_done;

  // Keep predictions per component
  for (genvar c = 0; c < 3; c++) begin : g_pred
    assign pred_load[c] = sel_valid && (sel_comp == 2'(c));

    clk_gate u_gate_pred (
      .clk     (clk),
      .enable  (pred_load[c]),
      .scan_en (scan_en),
      .gclk    (gclk_pred[c])
    );

    logic signed [10:0] held [2][8];

    always_ff @(posedge gclk_pred[c]) begin
      for (int y = 0; y < 2; y++)
        for (int x = 0; x < 8; x++)
          held[y][x] <= $signed(sel_pred[y][x]);
    end

    assign pred_store[c] = held;
  end

  // Add the prediction and clamp every sample
  always_comb begin
    logic signed [18:0] sum;
    logic signed [18:0] low;
    for (int y = 0; y < 2; y++) begin
      for (int x = 0; x < 8; x++) begin
        case (inv_comp)
          2'd0:    pred[y][x] = pred_store[0][y][x];
          2'd1:    pred[y][x] = pred_store[1][y][x];
          default: pred[y][x] = pred_store[2][y][x];
        endcase
      end
    end
    low = (inv_comp == 2'd0) ? 19'sd0 : -19'sd1023;
    for (int y = 0; y < 2; y++) begin
      for (int x = 0; x < 8; x++) begin
        sum = 19'(pred[y][x]) + 19'($signed(inv_resid[y][x]));
        clamped[8 * y + x] = (sum < low) || (sum > 19'sd1023);
        if (sum < low)
          rec[y][x] = 11'(low);
        else if (sum > 19'sd1023)
          rec[y][x] = 11'sd1023;
        else
          rec[y][x] = 11'(sum);
      end
    end
  end

  // Keep the right column and bottom row
  for (genvar c = 0; c < 3; c++) begin : g_rec
    assign rec_load[c] = inv_valid && (inv_comp == 2'(c));

    clk_gate u_gate_rec (
      .clk     (clk),
      .enable  (rec_load[c]),
      .scan_en (scan_en),
      .gclk    (gclk_rec[c])
    );

    logic signed [10:0] bottom [8];
    logic signed [10:0] corner;

    always_ff @(posedge gclk_rec[c]) begin
      bottom <= rec[1];
      corner <= rec[0][7];
    end

    for (genvar x = 0; x < 8; x++) begin : g_lane
      assign last_row[c][x] = bottom[x];
    end
    assign last_top_right[c] = corner;
  end

  // Register clamp bits
  clk_gate u_gate_clamp (
    .clk     (clk),
    .enable  (inv_valid),
    .scan_en (scan_en),
    .gclk    (gclk_clamp)
  );

  always_ff @(posedge gclk_clamp) begin
    clamp16 <= clamped;
  end

  // Advance stage control
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      clamp_v16 <= 1'b0;
      cg_done <= 1'b0;
    end else begin
      clamp_v16 <= inv_valid;
      cg_done <= rec_load[2];
    end
  end

  assign clamp_valid = clamp_v16;
  assign clamp_bits = clamp16;
  assign wr_req = cg_done;

endmodule
