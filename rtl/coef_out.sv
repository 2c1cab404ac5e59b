// Coefficient record packer and FIFO
module coef_out
  import vdcm_pkg::*;
(
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,

  input  logic         lvl_valid,
  input  logic [1:0]   lvl_comp,
  input  logic         lvl_h,
  input  logic [119:0] lvl_levels,
  input  logic [2:0]   lvl_mode,
  input  logic [6:0]   lvl_qp,
  input  logic         lvl_sos,
  input  logic         lvl_eos,

  input  logic         launch,
  output logic [7:0]   fifo_reserved,

  output logic         coef_valid,
  input  logic         coef_ready,
  output logic [103:0] coef_data,

  output logic         slice_done
);

  localparam int RECORD_BITS  = BEAT_BITS * BEATS_PER_BLOCK;
  localparam int OUTPUT_DEPTH = 3;

  // Decode level row
  logic [2:0] row_index;
  logic [5:0] row_load;

  assign row_index = {lvl_comp, lvl_h};

  always_comb begin
    for (int i = 0; i < 6; i++) row_load[i] = lvl_valid && (row_index == 3'(i));
  end

  // Capture rows into the record
  logic [13:0] luma_lo [8];
  logic [13:0] luma_hi [8];
  logic [14:0] co_lo [8];
  logic [14:0] co_hi [8];
  logic [14:0] cg_lo [8];
  logic [14:0] cg_hi [8];
  logic [6:0]  record_qp;
  logic [2:0]  mode_y;
  logic [2:0]  mode_co;
  logic [2:0]  mode_cg;
  logic        record_sos;
  logic        record_eos;
  logic [5:0]  row_gclk;

  for (genvar i = 0; i < 6; i++) begin : g_row
    clk_gate u_row_gate (
      .clk     (clk),
      .enable  (row_load[i]),
      .scan_en (scan_en),
      .gclk    (row_gclk[i])
    );
  end

  always_ff @(posedge row_gclk[0]) begin
    record_qp  <= lvl_qp;
    mode_y     <= lvl_mode;
    record_sos <= lvl_sos;
    record_eos <= lvl_eos;
    for (int k = 0; k < 8; k++) luma_lo[k] <= lvl_levels[15*k +: 14];
  end

  always_ff @(posedge row_gclk[1]) begin
    for (int k = 0; k < 8; k++) luma_hi[k] <= lvl_levels[15*k +: 14];
  end

  always_ff @(posedge row_gclk[2]) begin
    mode_co <= lvl_mode;
    for (int k = 0; k < 8; k++) co_lo[k] <= lvl_levels[15*k +: 15];
  end

  always_ff @(posedge row_gclk[3]) begin
    for (int k = 0; k < 8; k++) co_hi[k] <= lvl_levels[15*k +: 15];
  end

  always_ff @(posedge row_gclk[4]) begin
    mode_cg <= lvl_mode;
    for (int k = 0; k < 8; k++) cg_lo[k] <= lvl_levels[15*k +: 15];
  end

  always_ff @(posedge row_gclk[5]) begin
    for (int k = 0; k < 8; k++) cg_hi[k] <= lvl_levels[15*k +: 15];
  end

  // Assemble record
  logic [RECORD_BITS-1:0] record;

  always_comb begin
    record        = '0;
    record[6:0]   = record_qp;
    record[9:7]   = mode_y;
    record[12:10] = mode_co;
    record[15:13] = mode_cg;
    record[16]    = record_sos;
    record[17]    = record_eos;
    for (int k = 0; k < 8; k++) begin
      record[24 + 14*k +: 14]       = luma_lo[k];
      record[24 + 14*(8 + k) +: 14] = luma_hi[k];
      record[248 + 15*k +: 15]       = co_lo[k];
      record[248 + 15*(8 + k) +: 15] = co_hi[k];
      record[488 + 15*k +: 15]       = cg_lo[k];
      record[488 + 15*(8 + k) +: 15] = cg_hi[k];
    end
  end

  // Sequence the seven writes
  // Write the beats only after the last row has arrived, because the header holds the Cg mode. The record is
  // free again before the next block's first row, which comes at least 16 cycles after this one's.
  logic       write_active;
  logic [2:0] write_beat;
  logic [6:0] write_pointer;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      write_active  <= 1'b0;
      write_beat    <= '0;
      write_pointer <= '0;
    end else begin
      if (row_load[5]) begin
        write_active <= 1'b1;
        write_beat   <= '0;
      end else if (write_active) begin
        write_beat   <= write_beat + 3'd1;
        write_active <= write_beat != 3'(BEATS_PER_BLOCK - 1);
      end
      if (write_active) write_pointer <= write_pointer + 7'd1;
    end
  end

  // Decide reads
  // Issue a read only when the output buffer has room for it and for the read still in flight, so the
  // macro enable never depends on coef_ready.
  logic [7:0] stored_count;
  logic [6:0] read_pointer;
  logic       read_issue;
  logic       read_inflight;
  logic [1:0] output_count;

  assign read_issue = !write_active && (stored_count != '0) &&
                      ({1'b0, output_count} + {2'b00, read_inflight} < 3'(OUTPUT_DEPTH));

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stored_count  <= '0;
      read_pointer  <= '0;
      read_inflight <= 1'b0;
    end else begin
      stored_count  <= stored_count + {7'd0, write_active} - {7'd0, read_issue};
      read_inflight <= read_issue;
      if (read_issue) read_pointer <= read_pointer + 7'd1;
    end
  end

  // Reserve room at launch
  // Select between two precomputed sums so that launch, which arrives late, only drives the final multiplexer.
  logic [7:0] reserved_kept;
  logic [7:0] reserved_added;

  assign reserved_kept  = fifo_reserved - {7'd0, read_issue};
  assign reserved_added = reserved_kept + 8'(BEATS_PER_BLOCK);

  always_ff @(posedge clk) begin
    if (!core_rst_n) fifo_reserved <= '0;
    else fifo_reserved <= launch ? reserved_added : reserved_kept;
  end

  // Drive the two macros
  logic [103:0] write_data;
  logic [6:0]   ram_addr;
  logic [127:0] ram_rdata;

  assign write_data = record[BEAT_BITS*write_beat +: BEAT_BITS];
  assign ram_addr   = write_active ? write_pointer : read_pointer;

  sram_128x64 u_ram [1:0] (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (write_active || read_issue),
    .we        (write_active),
    .addr      (ram_addr),
    .wdata     ({24'd0, write_data}),
    .rdata     (ram_rdata)
  );

  // Shift beats through the output buffer
  // Drive coef_data from the head entry so that the port comes straight from flops.
  logic [103:0] read_data;
  logic [103:0] buffer_head;
  logic [103:0] buffer_second;
  logic [103:0] buffer_third;
  logic         output_valid;
  logic         dequeue;
  logic [1:0]   output_count_next;

  assign read_data  = ram_rdata[103:0];
  assign coef_valid = output_valid && core_rst_n;
  assign coef_data  = buffer_head;
  assign dequeue    = coef_valid && coef_ready;

  always_comb begin
    output_count_next = output_count;
    if (read_inflight && !dequeue) output_count_next = output_count + 2'd1;
    if (dequeue && !read_inflight) output_count_next = output_count - 2'd1;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      output_count <= '0;
      output_valid <= 1'b0;
    end else begin
      output_count <= output_count_next;
      output_valid <= output_count_next != '0;
    end
  end

  // Gate each entry on a superset of its load
  // The gate enables come from registers only, so coef_ready, which arrives late from the port, never reaches a
  // clock gate that is clocked ahead of its registers. coef_ready selects the data inside the gated entries.
  logic [2:0] entry_load;
  logic [2:0] entry_enable;
  logic [2:0] entry_gclk;

  always_comb begin
    for (int i = 0; i < OUTPUT_DEPTH; i++) begin
      if (dequeue) entry_load[i] = i + 1 < int'(output_count) + int'(read_inflight);
      else entry_load[i] = read_inflight && (i == int'(output_count));
      entry_enable[i] = (i + 1 < int'(output_count) + int'(read_inflight)) ||
                        (read_inflight && (i == int'(output_count)));
    end
  end

  for (genvar i = 0; i < OUTPUT_DEPTH; i++) begin : g_entry
    clk_gate u_entry_gate (
      .clk     (clk),
      .enable  (entry_enable[i]),
      .scan_en (scan_en),
      .gclk    (entry_gclk[i])
    );
  end

  always_ff @(posedge entry_gclk[0]) begin
    if (entry_load[0]) buffer_head <= (dequeue && output_count >= 2'd2) ? buffer_second : read_data;
  end

  always_ff @(posedge entry_gclk[1]) begin
    if (entry_load[1]) buffer_second <= (dequeue && output_count == 2'd3) ? buffer_third : read_data;
  end

  always_ff @(posedge entry_gclk[2]) begin
    if (entry_load[2]) buffer_third <= read_data;
  end

  // Report the end of each slice
  logic [2:0] output_beat;
  logic       output_eos;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      output_beat <= '0;
      output_eos  <= 1'b0;
      slice_done  <= 1'b0;
    end else begin
      slice_done <= dequeue && (output_beat == 3'(BEATS_PER_BLOCK - 1)) && output_eos;
      if (dequeue) begin
        output_beat <= (output_beat == 3'(BEATS_PER_BLOCK - 1)) ? 3'd0 : output_beat + 3'd1;
        if (output_beat == '0) output_eos <= coef_data[17];
      end
    end
  end

endmodule
