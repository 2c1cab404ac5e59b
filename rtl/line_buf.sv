// Line buffer and block assembler
module line_buf (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         seg_valid,
  input  logic [239:0] seg_pixels,
  input  logic         seg_odd,
  input  logic [8:0]   seg_col,
  input  logic         seg_last_col,
  input  logic [9:0]   seg_cols,
  input  logic         seg_first_row,
  input  logic         seg_last_row,
  output logic         seg_take,
  output logic         blk_ready,
  output logic [479:0] blk_pixels,
  output logic [23:0]  blk_info,
  input  logic         blk_take
);

  localparam int SLOTS  = 512;
  localparam int GROUPS = 16;

  // Free slots and allocation candidate
  logic [SLOTS-1:0]  free_map;
  logic [GROUPS-1:0] group_any;
  logic [4:0]        group_first [GROUPS];
  logic [8:0]        candidate_slot;
  logic              candidate_valid;
  logic              used_d1;
  logic              used_d2;

  // Write reservation and next even line
  logic [8:0] wr_slot;
  logic       wr_valid;
  logic       next_valid;
  logic [8:0] next_head;
  logic [9:0] next_cols;
  logic       next_first_row;
  logic       next_last_row;

  // Read side
  logic       rd_active;
  logic [8:0] rd_even_ptr;
  logic [8:0] rd_odd_ptr;
  logic [8:0] rd_col;
  logic [9:0] rd_cols;
  logic       rd_first_row;
  logic       rd_last_row;
  logic [9:0] odd_count;
  logic       odd_empty;

  // Assembler
  logic even_pending;
  logic odd_read_next;
  logic odd_pending;
  logic fill_last;
  logic fill_bypass;
  logic out_valid;

  // SRAM read data by pair
  logic [127:0] ram_rdata [4];
  logic         read_pair;
  logic [239:0] rd_pixels;
  logic [8:0]   rd_next;

  assign rd_pixels = read_pair ? {ram_rdata[3][111:0], ram_rdata[2]} :
                                 {ram_rdata[1][111:0], ram_rdata[0]};
  assign rd_next   = read_pair ? ram_rdata[3][120:112] : ram_rdata[1][120:112];

  // Decide the fill, bypass, reservation and store
  logic filling;
  logic rd_last;
  logic bypass_ok;
  logic start;
  logic bypass;
  logic port_busy;
  logic seg_open;
  logic line_gate;
  logic head;
  logic store;
  logic alloc;
  logic release_slot;
  logic adopt;

  // Start a line only once the read side has adopted the previous even line. Bypass an odd column
  // when no odd column is stored and no line is pending, because it is then the column the
  // assembler wants (the column compare is left out for timing).
  assign filling      = even_pending | odd_read_next | odd_pending;
  assign rd_last      = 10'(rd_col) + 10'd1 == rd_cols;
  assign bypass_ok    = seg_valid & seg_odd & odd_empty & ~next_valid;
  assign start        = !out_valid && !filling && rd_active && (!odd_empty || bypass_ok);
  assign bypass       = start & odd_empty;
  assign port_busy    = start | odd_read_next;
  assign seg_open     = seg_valid & ~bypass;
  assign line_gate    = seg_col != '0 || !next_valid;
  assign head         = seg_open && !wr_valid && line_gate && candidate_valid;
  assign store        = seg_open && wr_valid && !port_busy && (seg_last_col || candidate_valid);
  assign alloc        = head | (store & ~seg_last_col);
  assign release_slot = bypass & seg_last_col & wr_valid;
  assign adopt        = !rd_active && next_valid && !filling;
  assign seg_take     = bypass | store;

  // Drive the single SRAM access of the cycle
  logic       ram_req;
  logic       ram_we;
  logic [8:0] ram_slot;

  assign ram_req  = start | odd_read_next | store;
  assign ram_we   = ~(start | odd_read_next);
  assign ram_slot = start ? rd_even_ptr : odd_read_next ? rd_odd_ptr : wr_slot;

  // Write the slot across both macros of its pair. The spare bits carry the slot of the next
  // column, which is reserved by this same write because the macros have no write mask.
  logic [3:0] ram_ce;

  assign ram_ce = !ram_req ? 4'b0000 : ram_slot[8] ? 4'b1100 : 4'b0011;

  sram_256x128 u_ram [3:0] (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (ram_ce),
    .we        (ram_we),
    .addr      (ram_slot[7:0]),
    .wdata     ({7'd0, candidate_slot, seg_pixels[239:128], seg_pixels[127:0],
                 7'd0, candidate_slot, seg_pixels[239:128], seg_pixels[127:0]}),
    .rdata     ({ram_rdata[3], ram_rdata[2], ram_rdata[1], ram_rdata[0]})
  );

  always_ff @(posedge clk) begin
    if (ram_req) read_pair <= ram_slot[8];
  end

  // Register the bitmap requests, so the 512 update terms start from flops
  logic       alloc_q;
  logic [8:0] alloc_slot_q;
  logic       read_free_q;
  logic [8:0] read_slot_q;
  logic       release_q;
  logic [8:0] release_slot_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      alloc_q     <= 1'b0;
      read_free_q <= 1'b0;
      release_q   <= 1'b0;
    end else begin
      alloc_q     <= alloc;
      read_free_q <= start | odd_read_next;
      release_q   <= release_slot;
    end
    alloc_slot_q   <= candidate_slot;
    read_slot_q    <= ram_slot;
    release_slot_q <= wr_slot;
  end

  // Update the free bitmap
  logic [SLOTS-1:0] alloc_mask;
  logic [SLOTS-1:0] free_set;

  always_comb begin
    alloc_mask = '0;
    free_set   = '0;
    if (alloc_q) alloc_mask[alloc_slot_q] = 1'b1;
    if (read_free_q) free_set[read_slot_q] = 1'b1;
    if (release_q) free_set[release_slot_q] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) free_map <= '1;
    else             free_map <= (free_map & ~alloc_mask) | free_set;
  end

  // Find the lowest free slot in two stages
  logic [4:0] group_scan [GROUPS];

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_scan[g] = '0;
      for (int b = 31; b >= 0; b--) begin
        if (free_map[32*g + b]) group_scan[g] = 5'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g]   <= |free_map[32*g +: 32];
      group_first[g] <= group_scan[g];
    end
  end

  logic [3:0] group_pick;

  always_comb begin
    group_pick = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_any[g]) group_pick = 4'(g);
    end
  end

  // Hold the candidate invalid for three cycles after a use, until the encoder has seen the bitmap
  always_ff @(posedge clk) begin
    candidate_slot <= {group_pick, group_first[group_pick]};
    if (!core_rst_n) begin
      candidate_valid <= 1'b0;
      used_d1         <= 1'b1;
      used_d2         <= 1'b1;
    end else begin
      candidate_valid <= (|group_any) & ~alloc & ~used_d1 & ~used_d2;
      used_d1         <= alloc;
      used_d2         <= used_d1;
    end
  end

  // Reserve slots and record the next even line
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      wr_valid   <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      if (head) wr_valid <= 1'b1;
      if ((store && seg_last_col) || release_slot) wr_valid <= 1'b0;
      if (head && !seg_odd) next_valid <= 1'b1;
      if (adopt) next_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc) wr_slot <= candidate_slot;
    if (head && !seg_odd) begin
      next_head      <= candidate_slot;
      next_cols      <= seg_cols;
      next_first_row <= seg_first_row;
      next_last_row  <= seg_last_row;
    end
  end

  // Track the pair being read, with the empty flag kept beside the odd count for timing
  logic odd_store;

  assign odd_store = store & seg_odd;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      rd_active <= 1'b0;
      odd_count <= '0;
      odd_empty <= 1'b1;
    end else begin
      if (start && rd_last) rd_active <= 1'b0;
      if (adopt) rd_active <= 1'b1;
      if (odd_store && !odd_read_next) odd_count <= odd_count + 10'd1;
      if (!odd_store && odd_read_next) odd_count <= odd_count - 10'd1;
      odd_empty <= !odd_store && (odd_read_next ? odd_count == 10'd1 : odd_empty);
    end
  end

  always_ff @(posedge clk) begin
    if (start && !rd_last) rd_col <= rd_col + 9'd1;
    if (even_pending && !fill_last) rd_even_ptr <= rd_next;
    if (odd_pending && !fill_last) rd_odd_ptr <= rd_next;
    else if (head && seg_odd) rd_odd_ptr <= candidate_slot;
    if (adopt) begin
      rd_even_ptr  <= next_head;
      rd_col       <= '0;
      rd_cols      <= next_cols;
      rd_first_row <= next_first_row;
      rd_last_row  <= next_last_row;
    end
  end

  // Sequence the fill of the output register
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      even_pending  <= 1'b0;
      odd_read_next <= 1'b0;
      odd_pending   <= 1'b0;
      out_valid     <= 1'b0;
    end else begin
      even_pending  <= start;
      odd_read_next <= start & ~bypass;
      odd_pending   <= odd_read_next;
      if ((even_pending && fill_bypass) || odd_pending) out_valid <= 1'b1;
      if (blk_take) out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      fill_last   <= rd_last;
      fill_bypass <= bypass;
    end
  end

  // Load the output register halves and the block position
  logic even_gclk;
  logic odd_gclk;
  logic info_gclk;

  clk_gate u_gate_even (
    .clk     (clk),
    .enable  (even_pending),
    .scan_en (scan_en),
    .gclk    (even_gclk)
  );

  clk_gate u_gate_odd (
    .clk     (clk),
    .enable  (bypass | odd_pending),
    .scan_en (scan_en),
    .gclk    (odd_gclk)
  );

  clk_gate u_gate_info (
    .clk     (clk),
    .enable  (start),
    .scan_en (scan_en),
    .gclk    (info_gclk)
  );

  logic [239:0] out_even;
  logic [239:0] out_odd;

  always_ff @(posedge even_gclk) out_even <= rd_pixels;

  always_ff @(posedge odd_gclk) out_odd <= bypass ? seg_pixels : rd_pixels;

  always_ff @(posedge info_gclk) begin
    blk_info <= {rd_col, rd_cols, rd_col == '0, rd_last, rd_first_row,
                 rd_first_row && rd_col == '0, rd_last_row && rd_last};
  end

  assign blk_pixels = {out_odd, out_even};
  assign blk_ready  = out_valid;

endmodule
