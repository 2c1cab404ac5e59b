// Reconstruction and clamp
module recon (
  input  logic                  clk,
  input  logic                  core_rst_n,
  input  logic                  scan_en,

  input  logic                  sel_valid,
  input  logic [1:0]            sel_comp,
  input  logic [1:0][7:0][10:0] sel_pred,

  input  logic                  pred_take,
  input  logic [1:0]            pred_comp,
  output logic [1:0][7:0][10:0] inv_pred,

  input  logic                  inv_valid,
  input  logic [1:0]            inv_comp,
  input  logic [1:0][7:0][18:0] inv_sum,

  output logic [2:0][7:0][10:0] last_row,
  output logic [2:0][10:0]      last_top_right,
  output logic [2:0][10:0]      last_dc,
  output logic [2:0]            last_load,
  output logic [7:0][10:0]      latest_row,
  output logic [10:0]           latest_corner,
  output logic [10:0]           latest_dc,
  output logic                  wr_req,

  output logic                  clamp_valid,
  output logic [15:0]           clamp_bits
);

  logic signed [10:0] pred_store [3][2][8];
  logic [2:0]         pred_load;
  logic [2:0]         gclk_pred;

  logic signed [10:0] rec [2][8];
  logic signed [10:0] rec_dc;
  logic [15:0]        clamped;

  logic [2:0]         rec_load;
  logic [2:0]         gclk_rec;

  logic               gclk_take;
  logic               gclk_latest;
  logic               gclk_clamp;

  // Keep the clamp bits although nothing reads them yet
  // Synthesis would remove them, and with them the row 0 samples that only they use, so the clamp flag change
  // would have to rebuild that logic on the routed database.
  (* keep *) logic [15:0] clamp16;
  (* keep *) logic        clamp_v16;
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

  // Hand the prediction to the column inverse one stage ahead
  clk_gate u_gate_take (
    .clk     (clk),
    .enable  (pred_take),
    .scan_en (scan_en),
    .gclk    (gclk_take)
  );

  always_ff @(posedge gclk_take) begin
    for (int y = 0; y < 2; y++) begin
      for (int x = 0; x < 8; x++) begin
        case (pred_comp)
          2'd0:    inv_pred[y][x] <= pred_store[0][y][x];
          2'd1:    inv_pred[y][x] <= pred_store[1][y][x];
          default: inv_pred[y][x] <= pred_store[2][y][x];
        endcase
      end
    end
  end

  // Clamp every sample
  always_comb begin
    logic signed [18:0] sum;
    logic signed [18:0] low;
    low = (inv_comp == 2'd0) ? 19'sd0 : -19'sd1023;
    for (int y = 0; y < 2; y++) begin
      for (int x = 0; x < 8; x++) begin
        sum = $signed(inv_sum[y][x]);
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

  // Form the DC of a one-column slice, where the block below takes L = AL = A[0]
  always_comb begin
    logic [14:0] x [9];
    logic [14:0] first [6];
    logic [14:0] second [4];
    logic [14:0] third [2];
    logic [14:0] fourth [2];
    logic signed [14:0] sum;
    for (int i = 0; i < 8; i++)
      x[i] = 15'(rec[1][i]);
    x[8] = (15'(rec[1][0]) << 3) + 15'd8;
    for (int g = 0; g < 3; g++) begin
      first[2 * g] = x[3 * g] ^ x[3 * g + 1] ^ x[3 * g + 2];
      first[2 * g + 1] = ((x[3 * g] & x[3 * g + 1]) | (x[3 * g] & x[3 * g + 2]) | (x[3 * g + 1] & x[3 * g + 2])) << 1;
    end
    for (int g = 0; g < 2; g++) begin
      second[2 * g] = first[3 * g] ^ first[3 * g + 1] ^ first[3 * g + 2];
      second[2 * g + 1] = ((first[3 * g] & first[3 * g + 1]) | (first[3 * g] & first[3 * g + 2])
                         | (first[3 * g + 1] & first[3 * g + 2])) << 1;
    end
    third[0] = second[0] ^ second[1] ^ second[2];
    third[1] = ((second[0] & second[1]) | (second[0] & second[2]) | (second[1] & second[2])) << 1;
    fourth[0] = third[0] ^ third[1] ^ second[3];
    fourth[1] = ((third[0] & third[1]) | (third[0] & second[3]) | (third[1] & second[3])) << 1;
    sum = $signed(fourth[0] + fourth[1]);
    rec_dc = 11'(sum >>> 4);
  end

  // Keep the right column, bottom row and DC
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
    logic signed [10:0] dc;

    always_ff @(posedge gclk_rec[c]) begin
      bottom <= rec[1];
      corner <= rec[0][7];
      dc <= rec_dc;
    end

    for (genvar x = 0; x < 8; x++) begin : g_lane
      assign last_row[c][x] = bottom[x];
    end
    assign last_top_right[c] = corner;
    assign last_dc[c] = dc;
  end

  assign last_load = rec_load;

  // Keep the component just reconstructed for the next block's row stage
  clk_gate u_gate_latest (
    .clk     (clk),
    .enable  (inv_valid),
    .scan_en (scan_en),
    .gclk    (gclk_latest)
  );

  always_ff @(posedge gclk_latest) begin
    for (int x = 0; x < 8; x++)
      latest_row[x] <= rec[1][x];
    latest_corner <= rec[0][7];
    latest_dc <= rec_dc;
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
