// Block launch sequencer
module block_seq
  import vdcm_pkg::*;
(
  input  logic        clk,
  input  logic        core_rst_n,

  input  logic        blk_ready,
  input  logic [23:0] blk_info,
  output logic        blk_take,

  input  logic        qp_avail,
  input  logic [6:0]  qp_head,
  output logic        qp_pop,

  input  logic [7:0]  fifo_reserved,

  output logic        launch,
  output logic [30:0] launch_info,

  input  logic        slice_start,
  input  logic        flag_error,
  input  logic        slice_done,
  input  logic        clear_flag_err,
  output logic        status_busy,
  output logic        status_flag_err
);

  // Count slot cycles
  logic [3:0] slot_count;
  logic       slot_boundary;

  always_ff @(posedge clk) begin
    if (!core_rst_n) slot_count <= '0;
    else slot_count <= slot_count + 4'd1;
  end

  assign slot_boundary = slot_count == 4'(SLOT_CYCLES - 1);

  // Launch at a boundary
  logic fifo_room;

  assign fifo_room   = fifo_reserved <= 8'(FIFO_DEPTH - BEATS_PER_BLOCK);
  assign launch      = core_rst_n && slot_boundary && blk_ready && qp_avail && fifo_room;
  assign blk_take    = launch;
  assign qp_pop      = launch;
  assign launch_info = {blk_info, qp_head};

  // Count slices in progress
  // Keep a counter rather than a flag because narrow slices can be queued in the line buffer, the pipeline and
  // the FIFO at once. Ten bits cover 512 line buffer slots plus the FIFO and pipeline contents.
  logic [9:0] slices_open;
  logic [9:0] slices_open_next;

  always_comb begin
    slices_open_next = slices_open;
    if (slice_start && !slice_done) slices_open_next = slices_open + 10'd1;
    if (slice_done && !slice_start) slices_open_next = slices_open - 10'd1;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      slices_open <= '0;
      status_busy <= 1'b0;
    end else begin
      slices_open <= slices_open_next;
      status_busy <= slices_open_next != '0;
    end
  end

  // Keep flag error sticky
  always_ff @(posedge clk) begin
    if (!core_rst_n) status_flag_err <= 1'b0;
    else if (flag_error) status_flag_err <= 1'b1;
    else if (clear_flag_err) status_flag_err <= 1'b0;
  end

endmodule
