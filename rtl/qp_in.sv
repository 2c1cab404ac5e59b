// QP input buffer
module qp_in
  import vdcm_pkg::*;
(
  input  logic       clk,
  input  logic       core_rst_n,
  input  logic       scan_en,

  input  logic       qp_valid,
  output logic       qp_ready,
  input  logic [6:0] qp_value,

  input  logic       qp_pop,
  output logic       qp_avail,
  output logic [6:0] qp_head,

  input  logic       clear_qp_range,
  output logic       status_qp_range
);

  logic [1:0] count;
  logic       ready_reg;
  logic [6:0] entry [2];

  // Accept and clamp
  logic       accept;
  logic       out_of_range;
  logic [6:0] qp_clamped;

  assign qp_ready     = ready_reg && core_rst_n;
  assign accept       = qp_valid && qp_ready;
  assign out_of_range = qp_value > 7'(QP_MAX);
  assign qp_clamped   = out_of_range ? 7'(QP_MAX) : qp_value;

  // Track occupancy
  logic [1:0] count_next;

  always_comb begin
    count_next = count;
    if (accept && !qp_pop) count_next = count + 2'd1;
    if (qp_pop && !accept) count_next = count - 2'd1;
  end

  // Hold ready_reg high through reset so that qp_ready opens in the first cycle after the reset ends.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      count     <= '0;
      ready_reg <= 1'b1;
    end else begin
      count     <= count_next;
      ready_reg <= count_next != 2'd2;
    end
  end

  assign qp_avail = count != 2'd0;
  assign qp_head  = entry[0];

  // Load entries
  logic entry_gclk;
  logic entry_load;

  assign entry_load = accept || (qp_pop && count == 2'd2);

  clk_gate u_entry_gate (
    .clk     (clk),
    .enable  (entry_load),
    .scan_en (scan_en),
    .gclk    (entry_gclk)
  );

  always_ff @(posedge entry_gclk) begin
    if (qp_pop) begin
      entry[0] <= (count == 2'd2) ? entry[1] : qp_clamped;
    end else if (count == 2'd0) begin
      entry[0] <= qp_clamped;
    end else begin
      entry[1] <= qp_clamped;
    end
  end

  // Keep range flag sticky
  always_ff @(posedge clk) begin
    if (!core_rst_n) status_qp_range <= 1'b0;
    else if (accept && out_of_range) status_qp_range <= 1'b1;
    else if (clear_qp_range) status_qp_range <= 1'b0;
  end

endmodule
