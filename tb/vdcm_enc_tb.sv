// vdcm_enc top-level testbench

`timescale 1ns/1ps

module vdcm_enc_tb;

  localparam int PIX_MAX = 65536;
  localparam int BLOCK_MAX = 16384;
  localparam int BEAT_MAX = BLOCK_MAX * 7;
  localparam int SLICE_MAX = 128;
  localparam real PCLK_PERIOD = 10.0;
  localparam real NEVER = 1.0e30;

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_WIDTH = 12'h004;
  localparam logic [11:0] ADDR_HEIGHT = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_STATUS_CLR = 12'h010;
  localparam logic [11:0] ADDR_CLAMP_FLAG = 12'h014;
  localparam logic [11:0] ADDR_ID = 12'h018;
  localparam logic [31:0] ID_VALUE = 32'h5644_0001;

  localparam logic [31:0] STATUS_BUSY = 32'h1;
  localparam logic [31:0] STATUS_FLAG_ERR = 32'h2;
  localparam logic [31:0] STATUS_QP_RANGE = 32'h4;

  // Clocks and resets
  real clk_period = 0.909;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic pclk_late = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  // Design ports
  logic pix_valid = 1'b0;
  logic pix_ready;
  logic [59:0] pix_data = '0;
  logic pix_sof = 1'b0;
  logic pix_eol = 1'b0;
  logic qp_valid = 1'b0;
  logic qp_ready;
  logic [6:0] qp_value = '0;
  logic coef_valid;
  logic coef_ready = 1'b0;
  logic [103:0] coef_data;
  logic [271:0] pt_in = '0;
  logic [271:0] pt_out;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  vdcm_enc dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .pix_valid   (pix_valid),
    .pix_ready   (pix_ready),
    .pix_data    (pix_data),
    .pix_sof     (pix_sof),
    .pix_eol     (pix_eol),
    .qp_valid    (qp_valid),
    .qp_ready    (qp_ready),
    .qp_value    (qp_value),
    .coef_valid  (coef_valid),
    .coef_ready  (coef_ready),
    .coef_data   (coef_data),
    .pt_in       (pt_in),
    .pt_out      (pt_out),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Run settings
  string test_name = "workload";
  string case_name;
  int unsigned seed = 1;
  int pix_gap_pct = 0;
  int qp_gap_pct = 0;
  int coef_stall_pct = 0;
  longint cycle_limit = 100000;
  bit finished = 1'b0;

  // Case data
  logic [67:0] pix_mem [PIX_MAX];
  logic [8:0] qp_mem [BLOCK_MAX];
  logic [107:0] coef_mem [BEAT_MAX];
  int slice_count;
  int slice_width [SLICE_MAX];
  int slice_height [SLICE_MAX];
  int slice_first_beat [SLICE_MAX + 1];
  int slice_first_block [SLICE_MAX + 1];
  real slice_go_time [SLICE_MAX];
  int total_pix_beats;
  int total_blocks;
  int total_coef_beats;
  bit case_qp_over;

  // Stream state, owned by the falling-edge process
  longint cycle = 0;
  int pix_next = 0;
  int pix_end = 0;
  int qp_next = 0;
  int qp_end = 0;
  int coef_next = 0;
  bit pix_fire = 1'b0;
  bit qp_fire = 1'b0;
  bit coef_hold = 1'b0;
  bit coef_pending = 1'b0;
  logic [103:0] coef_pending_data;
  longint first_block_cycle;
  longint last_block_cycle;
  longint geometry_hold_cycles = 0;
  int pix_stall_run = 0;
  int pix_accepted = 0;
  longint stream_start_cycle = 0;
  int skip_begin = 0;
  int skip_end = 0;

  // Timed reset changes, placed by an offset after the next rising edge
  longint now_ps = 0;
  longint rst_offset_ps = 0;
  longint rst_due_ps = -1;
  logic rst_due_value;
  longint presetn_offset_ps = 0;
  longint presetn_due_ps = -1;
  logic presetn_due_value;

  // Reset windows
  int core_low_edges = 0;
  int core_high_edges = 0;
  bit core_in_reset = 1'b0;
  bit core_reset_seen = 1'b0;
  bit core_rewound = 1'b0;
  bit fifo_check_armed = 1'b0;
  int apb_low_edges = 0;
  int apb_high_edges = 0;
  bit apb_in_reset = 1'b0;

  // APB bookkeeping
  real apb_last_end = 0.0;
  logic [31:0] programmed_ctrl = 32'h0;
  logic [31:0] programmed_width = 32'd8;
  logic [31:0] programmed_height = 32'd2;

  // Pass-through history
  logic [271:0] pt_history [4];
  int pt_cycles = 0;

  // Stop with a reason
  task automatic fail(input string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %s (run %s, time %0t, cycle %0d)", reason, test_name, $time, cycle);
      $finish;
    end
  endtask

  function automatic bit chance(input int percent);
    return $urandom_range(99) < percent;
  endfunction

  function automatic logic [271:0] random_bus();
    logic [271:0] value;
    for (int i = 0; i < 9; i++) value[32 * i +: 32] = $urandom;
    return value;
  endfunction

  function automatic longint random_phase_ps();
    int period_ps = int'(clk_period * 1000.0);
    return longint'($urandom_range(period_ps - 20, 20));
  endfunction

  // Name a record bit
  function automatic string field_of_bit(input int bit_index);
    if (bit_index < 7) return "qp";
    if (bit_index < 10) return "mode Y";
    if (bit_index < 13) return "mode Co";
    if (bit_index < 16) return "mode Cg";
    if (bit_index == 16) return "first-block flag";
    if (bit_index == 17) return "last-block flag";
    if (bit_index < 24) return "reserved bits";
    if (bit_index < 248) return $sformatf("Y level %0d", (bit_index - 24) / 14);
    if (bit_index < 488) return $sformatf("Co level %0d", (bit_index - 248) / 15);
    return $sformatf("Cg level %0d", (bit_index - 488) / 15);
  endfunction

  function automatic string block_place(input int block);
    int slice = 0;
    int offset, cols;
    while (slice + 1 < slice_count && block >= slice_first_block[slice + 1]) slice++;
    offset = block - slice_first_block[slice];
    cols = slice_width[slice] / 8;
    return $sformatf("slice %0d row %0d col %0d", slice, offset / cols, offset % cols);
  endfunction

  // Case loading

  task automatic read_slices(input string path);
    int fd, width, height;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0) fail($sformatf("cannot open %s", path));
    slice_count = 0;
    while ($fgets(line, fd) > 0) begin
      if (line.len() == 0 || line.getc(0) == "#" || line.getc(0) == "/" || line.getc(0) == "\n") continue;
      if ($sscanf(line, "%d %d", width, height) != 2) fail($sformatf("unparsed line in %s: %s", path, line));
      if (slice_count == SLICE_MAX) fail($sformatf("more than %0d slices in %s", SLICE_MAX, path));
      if (width < 8 || width > 4096 || width % 8 != 0 || height < 2 || height > 4096 || height % 2 != 0)
        fail($sformatf("illegal slice %0dx%0d in %s", width, height, path));
      slice_width[slice_count] = width;
      slice_height[slice_count] = height;
      slice_count++;
    end
    $fclose(fd);
    if (slice_count == 0) fail($sformatf("no slices in %s", path));
  endtask

  task automatic read_meta_blocks(input string path, output int blocks);
    int fd, value;
    string line, key;
    blocks = -1;
    fd = $fopen(path, "r");
    if (fd == 0) fail($sformatf("cannot open %s", path));
    while ($fgets(line, fd) > 0) begin
      if (line.len() == 0 || line.getc(0) == "#") continue;
      if ($sscanf(line, "%s = %d", key, value) == 2 && key == "blocks") blocks = value;
    end
    $fclose(fd);
    if (blocks < 0) fail($sformatf("no blocks entry in %s", path));
  endtask

  task automatic load_case(input string name);
    string folder = {"tests/cases/", name, "/"};
    int meta_blocks;

    // Sum up the geometry
    read_slices({folder, "slices.txt"});
    total_pix_beats = 0;
    total_blocks = 0;
    for (int k = 0; k < slice_count; k++) begin
      slice_first_beat[k] = total_pix_beats;
      slice_first_block[k] = total_blocks;
      total_pix_beats += slice_width[k] * slice_height[k] / 2;
      total_blocks += (slice_width[k] / 8) * (slice_height[k] / 2);
    end
    slice_first_beat[slice_count] = total_pix_beats;
    slice_first_block[slice_count] = total_blocks;
    total_coef_beats = total_blocks * 7;
    if (total_pix_beats >= PIX_MAX || total_blocks >= BLOCK_MAX)
      fail($sformatf("case %s is larger than the bench arrays", name));
    read_meta_blocks({folder, "meta.txt"}, meta_blocks);
    if (meta_blocks != total_blocks)
      fail($sformatf("case %s: meta.txt gives %0d blocks, slices.txt %0d", name, meta_blocks, total_blocks));

    // Load the vectors over all-ones markers that show where they end
    for (int i = 0; i <= total_pix_beats; i++) pix_mem[i] = '1;
    for (int i = 0; i <= total_blocks; i++) qp_mem[i] = '1;
    for (int i = 0; i <= total_coef_beats; i++) coef_mem[i] = '1;
    $readmemh({folder, "pix.hex"}, pix_mem);
    $readmemh({folder, "qp.hex"}, qp_mem);
    $readmemh({folder, "coef.hex"}, coef_mem);

    // Check lengths and fields
    if (pix_mem[total_pix_beats - 1][67:65] != 0 || pix_mem[total_pix_beats] != '1)
      fail($sformatf("case %s: pix.hex does not hold %0d beats", name, total_pix_beats));
    if (qp_mem[total_blocks - 1][8] != 0 || qp_mem[total_blocks] != '1)
      fail($sformatf("case %s: qp.hex does not hold %0d entries", name, total_blocks));
    if (coef_mem[total_coef_beats - 1][107:104] != 0 || coef_mem[total_coef_beats] != '1)
      fail($sformatf("case %s: coef.hex does not hold %0d beats", name, total_coef_beats));
    case_qp_over = 1'b0;
    for (int i = 0; i < total_pix_beats; i++)
      if (pix_mem[i][67:65] != 0 || pix_mem[i][63:61] != 0)
        fail($sformatf("case %s: bad flag digits in pix.hex beat %0d", name, i));
    for (int i = 0; i < total_blocks; i++) begin
      if (qp_mem[i] > 127) fail($sformatf("case %s: qp.hex entry %0d above 127", name, i));
      if (qp_mem[i] > 71) case_qp_over = 1'b1;
    end

    $display("case %s: %0d slice(s), %0d pixel beats, %0d blocks, %0d coefficient beats", name, slice_count,
             total_pix_beats, total_blocks, total_coef_beats);
    if (case_qp_over) $display("case %s holds raw QPs above 71", name);
  endtask

  // Recut the case into one-block slices of 8x2, taken from the first block of each slice in turn
  // Block (0, 0) has no neighbour whatever the width, so its record changes only in the last-block flag.
  task automatic compose_first_blocks(input int count);
    logic [67:0] beats [SLICE_MAX][8];
    logic [8:0] qps [SLICE_MAX];
    logic [107:0] records [SLICE_MAX][7];
    int sources = slice_count;
    if (count > SLICE_MAX) fail($sformatf("%0d one-block slices asked, the bench holds %0d", count, SLICE_MAX));

    // Copy the first blocks with their flags set for a slice 8 pixels wide
    for (int source = 0; source < sources; source++) begin
      int line_beats = slice_width[source] / 2;
      for (int j = 0; j < 8; j++) begin
        beats[source][j] = pix_mem[slice_first_beat[source] + (j < 4 ? j : line_beats + j - 4)];
        beats[source][j][64] = j == 0;
        beats[source][j][60] = j == 3 || j == 7;
      end
      qps[source] = qp_mem[slice_first_block[source]];
      for (int b = 0; b < 7; b++) records[source][b] = coef_mem[7 * slice_first_block[source] + b];
      records[source][0][17] = 1'b1;
    end

    // Lay the slices out back to back
    for (int k = 0; k < count; k++) begin
      int source = k % sources;
      for (int j = 0; j < 8; j++) pix_mem[8 * k + j] = beats[source][j];
      qp_mem[k] = qps[source];
      for (int b = 0; b < 7; b++) coef_mem[7 * k + b] = records[source][b];
      slice_width[k] = 8;
      slice_height[k] = 2;
      slice_first_beat[k] = 8 * k;
      slice_first_block[k] = k;
    end
    slice_count = count;
    slice_first_beat[count] = 8 * count;
    slice_first_block[count] = count;
    total_pix_beats = 8 * count;
    total_blocks = count;
    total_coef_beats = 7 * count;
    $display("case recut into %0d one-block slices of 8x2", count);
  endtask

  // Insert a line pair between the two of a slice, with the colours of the first inverted and QP 0
  // Its records are counted but not compared.
  task automatic compose_middle_row();
    int row_beats = slice_width[0];
    int row_blocks = slice_width[0] / 8;
    if (slice_count != 1 || slice_height[0] != 4) fail("the middle row needs a case of one slice with two line pairs");

    // Move the second line pair down, last entry first
    for (int i = row_beats - 1; i >= 0; i--) pix_mem[2 * row_beats + i] = pix_mem[row_beats + i];
    for (int b = row_blocks - 1; b >= 0; b--) qp_mem[2 * row_blocks + b] = qp_mem[row_blocks + b];
    for (int i = 7 * row_blocks - 1; i >= 0; i--) coef_mem[14 * row_blocks + i] = coef_mem[7 * row_blocks + i];

    // Fill the middle
    for (int i = 0; i < row_beats; i++) pix_mem[row_beats + i] = {pix_mem[i][67:60], ~pix_mem[i][59:0]};
    pix_mem[row_beats][64] = 1'b0;
    for (int b = 0; b < row_blocks; b++) qp_mem[row_blocks + b] = '0;
    for (int i = 0; i < 7 * row_blocks; i++) coef_mem[7 * row_blocks + i] = '0;
    skip_begin = 7 * row_blocks;
    skip_end = 14 * row_blocks;

    slice_height[0] = 6;
    total_pix_beats = 3 * row_beats;
    total_blocks = 3 * row_blocks;
    total_coef_beats = 21 * row_blocks;
    slice_first_beat[1] = total_pix_beats;
    slice_first_block[1] = total_blocks;
    $display("case recut into one slice of %0dx6 with an inverted middle line pair", slice_width[0]);
  endtask

  // Generate clocks and reset edges from one process
  // Every timed change comes from this process alone, because Verilator was seen to lose a clk edge for the
  // waiting processes when another delay ended at the same instant.
  initial begin
    longint period_ps, high_ps, clk_next, pclk_next, late_next, next;
    void'($value$plusargs("period_ns=%f", clk_period));
    if (clk_period < 0.1) clk_period = 0.909;
    period_ps = longint'(clk_period * 1000.0);
    high_ps = period_ps / 2;
    clk_next = period_ps - high_ps;
    pclk_next = longint'(PCLK_PERIOD * 500.0);
    late_next = pclk_next + 1000;
    forever begin
      next = clk_next < pclk_next ? clk_next : pclk_next;
      if (late_next < next) next = late_next;
      if (rst_due_ps > now_ps && rst_due_ps < next) next = rst_due_ps;
      if (presetn_due_ps > now_ps && presetn_due_ps < next) next = presetn_due_ps;
      #(real'(next - now_ps) / 1000.0);
      now_ps = next;

      // Apply reset changes first, then clock edges
      if (rst_due_ps == now_ps) rst_n = rst_due_value;
      if (presetn_due_ps == now_ps) presetn = presetn_due_value;
      if (pclk_next == now_ps) begin
        pclk = ~pclk;
        pclk_next += longint'(PCLK_PERIOD * 500.0);
        if (pclk && presetn_offset_ps > 0) begin
          presetn_due_ps = now_ps + presetn_offset_ps;
          presetn_offset_ps = 0;
        end
      end
      if (late_next == now_ps) begin
        pclk_late = ~pclk_late;
        late_next += longint'(PCLK_PERIOD * 500.0);
      end
      if (clk_next == now_ps) begin
        clk = ~clk;
        clk_next += clk ? high_ps : period_ps - high_ps;
        if (clk && rst_offset_ps > 0) begin
          rst_due_ps = now_ps + rst_offset_ps;
          rst_offset_ps = 0;
        end
      end
    end
  end

  // Track the reset windows and the watchdog
  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      core_high_edges = 0;
      if (core_low_edges < 2) core_low_edges++;
      if (core_low_edges == 2) begin
        core_in_reset = 1'b1;
        core_reset_seen = 1'b1;
      end
    end else begin
      core_low_edges = 0;
      if (core_high_edges < 2) core_high_edges++;
      if (core_high_edges == 2) core_in_reset = 1'b0;
    end
    if (cycle > cycle_limit)
      fail($sformatf("watchdog: %0d cycles, %0d of %0d pixel beats, %0d of %0d QPs, %0d of %0d coefficient beats",
                     cycle_limit, pix_next, total_pix_beats, qp_next, total_blocks, coef_next, total_coef_beats));
  end

  always @(posedge pclk) begin
    if (!presetn) begin
      apb_high_edges = 0;
      if (apb_low_edges < 2) apb_low_edges++;
      if (apb_low_edges == 2) apb_in_reset = 1'b1;
    end else begin
      apb_low_edges = 0;
      if (apb_high_edges < 2) apb_high_edges++;
      if (apb_high_edges == 2) apb_in_reset = 1'b0;
    end
  end

  always @(negedge pclk)
    if (apb_in_reset && apb_pready) fail("apb_pready high while the APB domain is in reset");

  function automatic int slice_starting_at(input int beat);
    for (int k = 1; k < slice_count; k++)
      if (slice_first_beat[k] == beat) return k;
    return 0;
  endfunction

  // Compare one coefficient beat
  task automatic take_beat();
    logic [103:0] expected;
    int block, beat, first_bit;
    if (coef_next >= total_coef_beats)
      fail($sformatf("unexpected coefficient beat %0d after the last one (data %026h)", coef_next, coef_data));
    expected = coef_mem[coef_next][103:0];
    block = coef_next / 7;
    beat = coef_next % 7;
    if (coef_data !== expected && (coef_next < skip_begin || coef_next >= skip_end)) begin
      first_bit = 0;
      while (first_bit < 103 && coef_data[first_bit] === expected[first_bit]) first_bit++;
      fail($sformatf("coefficient beat %0d (block %0d, %s, beat %0d): expected %026h got %026h, first difference in %s",
                     coef_next, block, block_place(block), beat, expected, coef_data,
                     field_of_bit(104 * beat + first_bit)));
    end
    if (beat == 0) begin
      if (block == 0) first_block_cycle = cycle + 1;
      last_block_cycle = cycle + 1;
      if ((block + 1) % 500 == 0)
        $display("block %0d of %0d compared at cycle %0d", block + 1, total_blocks, cycle + 1);
    end
    coef_next++;
  endtask

  // Drive and monitor the streams on the falling clk edge
  always @(negedge clk) begin
    int slice;

    // Check ports closed in core reset
    if (core_in_reset && (pix_ready || qp_ready || coef_valid))
      fail($sformatf("core in reset but pix_ready=%b qp_ready=%b coef_valid=%b", pix_ready, qp_ready, coef_valid));

    // Check the pass-through delay
    if (pt_cycles >= 4 && pt_out !== pt_history[1]) begin
      int depth = 0;
      while (depth < 4 && pt_out !== pt_history[depth]) depth++;
      fail($sformatf("pt_out %h is not pt_in of two cycles before (%h)%s", pt_out, pt_history[1],
                     depth < 4 ? $sformatf(" but of %0d cycles before", depth + 1) : ""));
    end
    for (int i = 3; i > 0; i--) pt_history[i] = pt_history[i - 1];
    pt_in = random_bus();
    pt_history[0] = pt_in;
    if (pt_cycles < 4) pt_cycles++;
    scan_in = 16'($urandom);

    // Count transfers of the last rising edge
    if (pix_fire) begin
      if (pix_next == 0) stream_start_cycle = cycle;
      pix_next++;
      pix_accepted++;
      pix_valid = 1'b0;
    end
    if (qp_fire) begin
      qp_next++;
      qp_valid = 1'b0;
    end

    // Rewind the input streams while rst_n is low
    if (!rst_n) begin
      pix_valid = 1'b0;
      qp_valid = 1'b0;
      pix_next = 0;
      qp_next = 0;
    end

    // Offer pixel beats
    if (rst_n && !pix_valid && pix_next < pix_end) begin
      slice = slice_starting_at(pix_next);
      if (slice > 0 && $realtime < slice_go_time[slice]) geometry_hold_cycles++;
      else if (!chance(pix_gap_pct)) begin
        pix_valid = 1'b1;
        pix_sof = pix_mem[pix_next][64];
        pix_eol = pix_mem[pix_next][60];
        pix_data = pix_mem[pix_next][59:0];
      end
    end
    if (!pix_valid) begin
      pix_sof = 1'($urandom);
      pix_eol = 1'($urandom);
      pix_data = 60'({$urandom, $urandom});
    end
    pix_fire = pix_valid && pix_ready;
    pix_stall_run = (pix_valid && !pix_ready) ? pix_stall_run + 1 : 0;

    // Offer QPs
    if (rst_n && !qp_valid && qp_next < qp_end && !chance(qp_gap_pct)) begin
      qp_valid = 1'b1;
      qp_value = qp_mem[qp_next][6:0];
    end
    if (!qp_valid) qp_value = 7'($urandom);
    qp_fire = qp_valid && qp_ready;

    // Restart the expected beats when the core reset takes effect
    if (core_in_reset && !core_rewound) begin
      core_rewound = 1'b1;
      coef_next = 0;
      coef_pending = 1'b0;
    end
    if (!core_in_reset) core_rewound = 1'b0;

    // Arm the FIFO macro checks while the core runs
    fifo_check_armed = core_reset_seen && !core_in_reset;

    // Check that an offered beat is held
    if (coef_pending && !core_in_reset && (!coef_valid || coef_data !== coef_pending_data))
      fail($sformatf("coefficient beat %0d withdrawn or changed before it was taken", coef_next));

    // Take coefficient beats
    coef_ready = core_reset_seen && !coef_hold && !chance(coef_stall_pct);
    if (core_reset_seen && !core_in_reset && coef_valid && coef_ready) begin
      coef_pending = 1'b0;
      take_beat();
    end else begin
      coef_pending = core_reset_seen && !core_in_reset && coef_valid;
      coef_pending_data = coef_data;
    end
  end

  // Make one APB transfer, driven 1 ns after the pclk edges

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr);
    int waits = 0;
    @(posedge pclk);
    @(posedge pclk_late);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : $urandom;
    @(posedge pclk_late);
    apb_penable = 1'b1;
    forever begin
      @(negedge pclk);
      if (apb_pready) break;
      waits++;
      if (waits > 8) fail($sformatf("APB access to 0x%03h not completed after %0d cycles", address, waits));
    end
    rdata = apb_prdata;
    slverr = apb_pslverr;
    @(posedge pclk);
    apb_last_end = $realtime;
    @(posedge pclk_late);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'($urandom);
    apb_paddr = 12'($urandom);
    apb_pwdata = $urandom;
    if (waits != 0) fail($sformatf("APB access to 0x%03h took %0d wait states", address, waits));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit slverr;
    apb_access(1'b1, address, data, rdata, slverr);
    if (slverr) fail($sformatf("APB write of %08h to 0x%03h answered with pslverr", data, address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit slverr;
    apb_access(1'b0, address, 32'h0, data, slverr);
    if (slverr) fail($sformatf("APB read of 0x%03h answered with pslverr", address));
  endtask

  task automatic apb_check(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected) fail($sformatf("%s: 0x%03h reads %08h, expected %08h", what, address, data, expected));
  endtask

  task automatic apb_expect_error(input bit write, input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit slverr;
    apb_access(write, address, data, rdata, slverr);
    if (!slverr) fail($sformatf("APB %s of 0x%03h not answered with pslverr", write ? "write" : "read", address));
  endtask

  // Make one APB transfer that may wait for apb_pready, set up 1 ns after the pclk edge just passed
  task automatic apb_access_waiting(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                                    output logic [31:0] rdata, output bit slverr, output int waits);
    waits = 0;
    @(posedge pclk_late);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : $urandom;
    @(posedge pclk_late);
    apb_penable = 1'b1;
    forever begin
      @(negedge pclk);
      if (apb_pready) break;
      waits++;
      if (waits > 8) fail($sformatf("APB access to 0x%03h not completed after %0d cycles", address, waits));
    end
    rdata = apb_prdata;
    slverr = apb_pslverr;
    @(posedge pclk);
    apb_last_end = $realtime;
    @(posedge pclk_late);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'($urandom);
    apb_paddr = 12'($urandom);
    apb_pwdata = $urandom;
  endtask

  // Write three registers back to back, each setup phase in the cycle after the last access phase
  task automatic apb_write_burst(input logic [11:0] address [3], input logic [31:0] data [3]);
    @(posedge pclk);
    for (int i = 0; i < 3; i++) begin
      @(posedge pclk_late);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = 1'b1;
      apb_paddr = address[i];
      apb_pwdata = data[i];
      @(posedge pclk_late);
      apb_penable = 1'b1;
      @(negedge pclk);
      if (!apb_pready || apb_pslverr)
        fail($sformatf("APB write of %08h to 0x%03h in a burst answered with pready %b pslverr %b", data[i],
                       address[i], apb_pready, apb_pslverr));
      @(posedge pclk);
      apb_last_end = $realtime;
    end
    @(posedge pclk_late);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'($urandom);
    apb_paddr = 12'($urandom);
    apb_pwdata = $urandom;
  endtask

  // Poll STATUS until the masked bits match
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] data;
    for (int tries = 0; tries < 40; tries++) begin
      apb_read(ADDR_STATUS, data);
      if ((data & mask) == value) return;
    end
    fail($sformatf("%s: STATUS reads %08h, expected %08h under mask %08h", what, data, value, mask));
  endtask

  task automatic program_slice(input int slice);
    apb_write(ADDR_WIDTH, slice_width[slice]);
    apb_write(ADDR_HEIGHT, slice_height[slice]);
    programmed_width = slice_width[slice];
    programmed_height = slice_height[slice];
  endtask

  task automatic set_enable(input bit enable);
    apb_write(ADDR_CTRL, {31'h0, enable});
    programmed_ctrl = {31'h0, enable};
  endtask

  task automatic check_settings_kept(input string what);
    apb_check(ADDR_CTRL, programmed_ctrl, what);
    apb_check(ADDR_WIDTH, programmed_width, what);
    apb_check(ADDR_HEIGHT, programmed_height, what);
  endtask

  // Program each later slice once the one before it has started
  task automatic program_later_slices();
    for (int k = 1; k < slice_count; k++) begin
      if (slice_width[k] == slice_width[k - 1] && slice_height[k] == slice_height[k - 1]) continue;
      wait (pix_next > slice_first_beat[k - 1]);
      if (slice_width[k] != slice_width[k - 1]) apb_write(ADDR_WIDTH, slice_width[k]);
      if (slice_height[k] != slice_height[k - 1]) apb_write(ADDR_HEIGHT, slice_height[k]);
      programmed_width = slice_width[k];
      programmed_height = slice_height[k];

      // Hold the slice back for the crossing bound of 4 pclk plus 4 clk
      slice_go_time[k] = apb_last_end + 4.0 * PCLK_PERIOD + 4.0 * clk_period;
    end
  endtask

  // Start the case from its first beat
  task automatic start_stream(input bit program_geometry);
    @(posedge clk);
    for (int k = 1; k < slice_count; k++)
      slice_go_time[k] = (slice_width[k] == slice_width[k - 1] && slice_height[k] == slice_height[k - 1]) ? 0.0 : NEVER;
    pix_next = 0;
    qp_next = 0;
    coef_next = 0;
    pix_end = total_pix_beats;
    qp_end = total_blocks;
    if (program_geometry) fork program_later_slices(); join_none
  endtask

  task automatic wait_stream_done(input string what);
    wait (coef_next == total_coef_beats);
    if (pix_next != total_pix_beats || qp_next != total_blocks)
      fail($sformatf("%s: all beats out but only %0d of %0d pixel beats and %0d of %0d QPs taken",
                     what, pix_next, total_pix_beats, qp_next, total_blocks));

    // Stay a while to catch extra beats
    repeat (100) @(posedge clk);
    $display("%s: %0d blocks compared at cycle %0d", what, total_blocks, cycle);
  endtask

  task automatic check_status_idle(input logic [31:0] expected_flags, input string what);
    wait_status(STATUS_BUSY, 32'h0, {what, ", BUSY"});
    apb_check(ADDR_STATUS, expected_flags, {what, ", STATUS"});
  endtask

  function automatic logic [31:0] case_flags();
    return case_qp_over ? STATUS_QP_RANGE : 32'h0;
  endfunction

  task automatic report_rate(input string figure);
    real rate;
    if (total_blocks < 2) fail("rate needs at least two blocks");
    rate = real'(last_block_cycle - first_block_cycle) / real'(total_blocks - 1);
    $display("first block at cycle %0d, last block at cycle %0d, %0d cycles of geometry hold",
             first_block_cycle, last_block_cycle, geometry_hold_cycles);
    $display("FIGURE %s %0.3f", figure, rate);
    if (rate > 16.0) fail($sformatf("%s %0.3f is above 16.0", figure, rate));
  endtask

  // Reset pulses at a random phase
  task automatic change_rst_n(input logic value);
    @(negedge clk);
    rst_due_value = value;
    rst_offset_ps = random_phase_ps();
    wait (rst_n == value);
  endtask

  task automatic change_presetn(input logic value);
    @(negedge pclk);
    presetn_due_value = value;
    presetn_offset_ps = longint'($urandom_range(9500, 500));
    wait (presetn == value);
  endtask

  task automatic pulse_core_reset();
    int length = $urandom_range(8, 3);
    change_rst_n(1'b0);
    repeat (length) @(posedge clk);
    change_rst_n(1'b1);
    wait (!core_in_reset);
  endtask

  task automatic pulse_apb_reset();
    int length = $urandom_range(6, 3);
    change_presetn(1'b0);
    repeat (length) @(posedge pclk);
    change_presetn(1'b1);

    // Return at the first sampling edge, so the next access falls in the first cycle out of reset
    @(posedge pclk);
  endtask

  // Hold presetn low for exactly 3 pclk cycles from 3 ns after the next pclk edge
  // Counting that edge as edge 0, the reset gives edge k at edge 2 and edge m at edge 5.
  task automatic pulse_apb_reset_fixed();
    presetn_due_value = 1'b0;
    presetn_offset_ps = 3000;
    wait (presetn == 1'b0);
    repeat (2) @(posedge pclk);
    presetn_due_value = 1'b1;
    presetn_offset_ps = 3000;
    wait (presetn == 1'b1);
  endtask

  // Runs

  task automatic run_stream(input string what);
    program_slice(0);
    set_enable(1'b1);
    start_stream(1'b1);
    wait_stream_done(what);
  endtask

  task automatic run_workload();
    run_stream("workload");
    check_status_idle(case_flags(), "workload end");
    report_rate("cycles_per_block");
  endtask

  task automatic run_narrow();
    run_stream("narrow");
    check_status_idle(case_flags(), "narrow end");
    report_rate("narrow_cycles_per_block");
    run_open_slices();
  endtask

  // Queue one-block slices behind a held output until the input stalls, with BUSY set over all of them
  task automatic run_open_slices();
    int open_slices = 0;
    longint hold_start;
    real go_time;
    compose_first_blocks(SLICE_MAX);
    apb_write(ADDR_WIDTH, 32'd8);
    apb_write(ADDR_HEIGHT, 32'd2);
    programmed_width = 8;
    programmed_height = 2;

    // Offer the first beat only once the new geometry is sure to apply
    go_time = apb_last_end + 12.0 * PCLK_PERIOD + 12.0 * clk_period;
    while ($realtime < go_time) @(posedge clk);

    coef_hold = 1'b1;
    start_stream(1'b0);
    hold_start = cycle;
    while (pix_stall_run < 200 && pix_next < pix_end) begin
      @(posedge clk);
      if (cycle - hold_start > 8000) fail("one-block slices neither taken nor back-pressured in 8000 cycles");
    end
    open_slices = (pix_next + 7) / 8;
    $display("%0d one-block slices open with coef_ready held low, input %s", open_slices,
             pix_next < pix_end ? "stalled" : "ended");
    wait_status(STATUS_BUSY, STATUS_BUSY, "BUSY with one-block slices queued");

    coef_hold = 1'b0;
    wait_stream_done("one-block slices");
    check_status_idle(case_flags(), "one-block slices end");
  endtask

  // Over 100 slots a full FIFO must drain at 9 beats a slot while blocks add 7, so 780 beats rule out a port
  // that only keeps pace with the blocks.
  localparam int DRAIN_CYCLES = 1600;
  localparam int DRAIN_MIN_BEATS = 780;

  task automatic run_stalls();
    longint hold_start;
    longint drain_start;
    int accepted_before, stall_seen;
    int drain_beats;
    int coef_stall;
    program_slice(0);
    set_enable(1'b1);
    start_stream(1'b1);

    // Hold coef_ready low three times, each until the pixel input has been back-pressured for 400 cycles
    for (int hold = 0; hold < 3; hold++) begin
      wait (coef_next >= 21 + hold * total_coef_beats / 3);
      @(posedge clk);
      coef_hold = 1'b1;
      pix_gap_pct = 0;
      hold_start = cycle;
      accepted_before = pix_accepted;
      stall_seen = 0;
      while (cycle - hold_start < 8000 && pix_next < pix_end) begin
        @(posedge clk);
        if (pix_stall_run >= 400) begin
          stall_seen = 1;
          break;
        end
      end
      if (!stall_seen && hold == 0) fail("coef_ready held low but the pixel input was never back-pressured");
      $display("coef_ready held low for %0d cycles, %0d pixel beats taken meanwhile, input %s",
               cycle - hold_start, pix_accepted - accepted_before, stall_seen ? "stalled" : "ended");
      coef_hold = 1'b0;

      // Drain the full FIFO with coef_ready high: the port must carry more than the 7 beats a slot that blocks add
      if (hold == 0) begin
        drain_start = cycle;
        drain_beats = coef_next;
        coef_stall = coef_stall_pct;
        coef_stall_pct = 0;
        repeat (DRAIN_CYCLES) @(posedge clk);
        drain_beats = coef_next - drain_beats;
        $display("FIFO drain: %0d beats in %0d cycles after the hold", drain_beats, cycle - drain_start);
        if (drain_beats < DRAIN_MIN_BEATS) fail($sformatf("FIFO drained only %0d beats in %0d cycles, %0d needed",
                                                           drain_beats, DRAIN_CYCLES, DRAIN_MIN_BEATS));
        coef_stall_pct = coef_stall;
      end
      pix_gap_pct = 20;
    end

    wait_stream_done("stalls");
    check_status_idle(case_flags(), "stalls end");
  endtask

  task automatic run_edges();
    run_stream("edges");
    if (!case_qp_over) fail("edges case holds no raw QP above 71");
    check_status_idle(STATUS_QP_RANGE, "edges end");

    // Clear FLAG_ERR alone, which must leave QP_RANGE set
    apb_write(ADDR_STATUS_CLR, STATUS_FLAG_ERR);
    repeat (30) @(posedge pclk);
    apb_check(ADDR_STATUS, STATUS_QP_RANGE, "STATUS after clearing FLAG_ERR alone");

    apb_write(ADDR_STATUS_CLR, STATUS_QP_RANGE);
    wait_status(STATUS_QP_RANGE | STATUS_FLAG_ERR, 32'h0, "QP_RANGE after STATUS_CLR");
    $display("QP_RANGE read set and cleared");
  endtask

  task automatic run_clamp_row0();
    run_stream("clamp_row0");
    apb_check(ADDR_CLAMP_FLAG, 32'h0, "CLAMP_FLAG after clamping");
    check_status_idle(case_flags(), "clamp_row0 end");
  endtask

  task automatic run_simple(input string what);
    run_stream(what);
    check_status_idle(case_flags(), {what, " end"});
  endtask

  task automatic run_random();
    program_slice(0);
    set_enable(1'b1);
    start_stream(1'b1);

    // Withhold QPs, then release three, to see that no block is coded ahead of its QP
    qp_end = 0;
    repeat (400) @(posedge clk);
    if (coef_next != 0 || coef_valid) fail("a block was coded before any QP was sent");
    qp_end = 3;
    repeat (600) @(posedge clk);
    if (coef_next != 21 || coef_valid)
      fail($sformatf("%0d coefficient beats out with only three QPs sent, expected 21", coef_next));
    $display("blocks waited for their QPs");
    qp_end = total_blocks;

    wait_stream_done("random");
    check_status_idle(case_flags(), "random end");
  endtask

  // Code the middle line pair in test mode, where the memories are neither read nor written. Its reconstruction
  // never reaches the row store, so the last line pair is predicted from the first, as in the case itself.
  task automatic run_test_mode();
    int row_beats = slice_width[0];
    int row_blocks = slice_width[0] / 8;
    program_slice(0);
    set_enable(1'b1);
    start_stream(1'b0);

    // Code the first line pair
    pix_end = row_beats;
    qp_end = row_blocks;
    wait (coef_next == 7 * row_blocks);
    repeat (64) @(posedge clk);

    // Code the middle line pair in test mode
    @(negedge clk);
    test_mode = 1'b1;
    pix_end = 2 * row_beats;
    qp_end = 2 * row_blocks;
    wait (coef_next == 14 * row_blocks);
    repeat (64) @(posedge clk);
    @(negedge clk);
    test_mode = 1'b0;
    $display("middle line pair coded in test mode, %0d beats taken unchecked", 7 * row_blocks);

    // Code the last line pair
    pix_end = total_pix_beats;
    qp_end = total_blocks;
    wait_stream_done("test_mode");

    // Reset the core before reading BUSY
    // The FIFO words read in test mode were taken as record headers, so the slice count is undefined until then.
    pix_end = 0;
    qp_end = 0;
    pulse_core_reset();
    check_status_idle(32'h0, "test_mode end");
  endtask

  task automatic run_reset_core();
    int passes = $urandom_range(8, 6);
    for (int k = 1; k < slice_count; k++)
      if (slice_width[k] != slice_width[0] || slice_height[k] != slice_height[0])
        fail("reset case needs one geometry for all its slices");
    program_slice(0);
    set_enable(1'b1);
    start_stream(1'b0);
    for (int pass = 0; pass < passes; pass++) begin
      int delay = $urandom_range(total_blocks * 16 + 40, 8);
      wait (pix_next > 0);
      while (cycle < stream_start_cycle + delay) @(posedge clk);
      $display("core reset %0d of %0d, %0d cycles after the first beat, %0d coefficient beats compared", pass + 1,
               passes, cycle - stream_start_cycle, coef_next);
      pulse_core_reset();
      check_settings_kept("settings after core reset");
    end
    wait_stream_done("reset_core");
    check_status_idle(case_flags(), "reset_core end");
  endtask

  task automatic run_reset_apb();
    int nominal = total_blocks * 16 + slice_width[0] * 2;
    program_slice(0);
    set_enable(1'b1);
    start_stream(1'b0);
    for (int pass = 0; pass < 3; pass++) begin
      if (pass < 2) begin
        int delay;
        wait (pix_next > 0);
        delay = $urandom_range(nominal / 2, 4);
        repeat (delay) @(posedge clk);
        $display("APB reset %0d after %0d cycles, %0d coefficient beats compared", pass + 1, delay, coef_next);
        pulse_apb_reset();

        // Read at once, then the reset values
        apb_check(ADDR_ID, ID_VALUE, "ID in the first cycle after APB reset");
        programmed_ctrl = 0;
        programmed_width = 8;
        programmed_height = 2;
        check_settings_kept("reset values after APB reset");
        apb_check(ADDR_CLAMP_FLAG, 32'h0, "CLAMP_FLAG after APB reset");

        // Finish the slice in progress
        wait_stream_done($sformatf("slice across APB reset %0d", pass + 1));
        repeat (10) @(posedge pclk);

        // Offer the next slice while disabled
        start_stream(1'b0);
        repeat (400) @(posedge clk);
        if (pix_next != 0) fail("a slice started after APB reset before software enabled it");
        program_slice(0);
        set_enable(1'b1);
      end else begin
        wait_stream_done("slice after re-enable");
      end
    end
    check_status_idle(case_flags(), "reset_apb end");
  endtask

  // Hold one access through a presetn pulse of 3 pclk cycles
  // Edges are counted from the pclk edge after the call, so edge k is 2 and edge m is 5.
  localparam logic [11:0] ADDR_UNMAPPED = 12'h040;

  function automatic string access_name(input bit write);
    if (write) return "write";
    return "read";
  endfunction

  function automatic string apb_reset_edge(input int index);
    if (index == 2) return "k";
    if (index < 2) return $sformatf("k-%0d", 2 - index);
    if (index < 5) return $sformatf("k+%0d", index - 2);
    if (index == 5) return "m";
    return $sformatf("m+%0d", index - 5);
  endfunction

  task automatic hold_through_apb_reset(input int setup, input bit write, input logic [11:0] address,
                                        input logic [31:0] before_reset, input logic [31:0] after_reset,
                                        input bit error);
    logic [31:0] rdata;
    logic [31:0] expected;
    bit slverr;
    int waits;
    int edge_k = -1;
    int edge_m = -1;
    int natural_end, expected_end, end_edge;
    real zero_time;
    string what = $sformatf("%s of 0x%03h set up at edge %s", access_name(write), address, apb_reset_edge(setup));

    // Leave values other than the reset values in the registers, then let the crossing settle
    apb_write(ADDR_WIDTH, 32'd64);
    apb_write(ADDR_HEIGHT, 32'd16);
    apb_write(ADDR_CTRL, 32'h1);
    while ($realtime < apb_last_end + 20.0 * PCLK_PERIOD + 20.0 * clk_period) @(posedge pclk);

    // Pulse presetn, start the access at its setup edge and note edges k and m
    @(negedge pclk);
    zero_time = $realtime + 0.5 * PCLK_PERIOD;
    fork
      pulse_apb_reset_fixed();
      begin
        repeat (setup + 1) @(posedge pclk);
        apb_access_waiting(write, address, 32'hffff_ffff, rdata, slverr, waits);
      end
      for (int index = 0; index < 10; index++) begin
        @(posedge pclk_late);
        if (apb_in_reset && edge_k < 0) edge_k = index;
        if (!apb_in_reset && edge_k >= 0 && edge_m < 0) edge_m = index;
      end
    join
    programmed_ctrl = 32'h0;
    programmed_width = 32'd8;
    programmed_height = 32'd2;
    if (edge_k != 2 || edge_m != 5)
      fail($sformatf("%s: presetn gave edge k at %0d and edge m at %0d, expected 2 and 5", what, edge_k, edge_m));

    // Check the completing edge and the response
    // An access phase that would end from edge k+1 to edge m waits and ends at edge m+1.
    natural_end = setup + 2;
    expected_end = (natural_end > edge_k && natural_end <= edge_m) ? edge_m + 1 : natural_end;
    end_edge = $rtoi((apb_last_end - zero_time) / PCLK_PERIOD + 0.5);
    if (end_edge != expected_end)
      fail($sformatf("%s: completed at edge %s after %0d wait states, expected edge %s", what,
                     apb_reset_edge(end_edge), waits, apb_reset_edge(expected_end)));
    if (slverr !== error) fail($sformatf("%s: pslverr %0d, expected %0d", what, slverr, error));
    expected = natural_end <= edge_k ? before_reset : after_reset;
    if (!write && rdata !== expected) fail($sformatf("%s: prdata %08h, expected %08h", what, rdata, expected));
    if (write) $display("%s: pslverr %0d at edge %s after %0d wait states", what, slverr, apb_reset_edge(end_edge), waits);
    else $display("%s: %08h, pslverr %0d at edge %s after %0d wait states", what, rdata, slverr,
                  apb_reset_edge(end_edge), waits);
  endtask

  task automatic run_apb_reset_hold();
    int setups [6] = '{2, 3, 4, 1, 0, 5};
    logic [11:0] addresses [9] = '{ADDR_UNMAPPED, ADDR_ID, ADDR_WIDTH, ADDR_HEIGHT, ADDR_CTRL, ADDR_STATUS_CLR,
                                   ADDR_STATUS, ADDR_ID, ADDR_UNMAPPED};
    bit writes [9] = '{0, 0, 0, 0, 0, 0, 1, 1, 1};
    logic [31:0] before_reset [9] = '{32'h0, ID_VALUE, 32'd64, 32'd16, 32'h1, 32'h0, 32'h0, 32'h0, 32'h0};
    logic [31:0] after_reset [9] = '{32'h0, ID_VALUE, 32'd8, 32'd2, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
    bit errors [9] = '{1, 0, 0, 0, 0, 0, 1, 1, 1};
    cycle_limit = cycle + 200000;
    foreach (setups[i]) begin
      foreach (addresses[j])
        hold_through_apb_reset(setups[i], writes[j], addresses[j], before_reset[j], after_reset[j], errors[j]);
    end
    check_settings_kept("reset values after the held accesses");
    check_status_idle(case_flags(), "apb_reset_hold end");
  endtask

  // Sweep the first beat of a slice over the transfer that clears CTRL.ENABLE, one clk cycle a trial
  // The trigger is repeated at pclk edges where both clocks are in the phase of the calibration, so the transfer
  // reaches the core at the same clk edge in every trial.
  localparam int WINDOW_FIRST = -4;
  localparam int WINDOW_LAST = 3;

  function automatic string signed_text(input int value);
    return value > 0 ? $sformatf("+%0d", value) : $sformatf("%0d", value);
  endfunction

  function automatic string trigger_name(input bit by_reset);
    if (by_reset) return "presetn";
    return "merged writes";
  endfunction

  function automatic longint clock_repeat_ps();
    longint period_ps = longint'(clk_period * 1000.0);
    longint pclk_ps = longint'(PCLK_PERIOD * 1000.0);
    longint a = period_ps;
    longint b = pclk_ps;
    longint rest;
    while (b != 0) begin
      rest = a % b;
      a = b;
      b = rest;
    end
    return period_ps / a * pclk_ps;
  endfunction

  // Code one slice of the case with its geometry and CTRL.ENABLE in the core
  task automatic code_enabled_slice(input string what);
    if (programmed_width != slice_width[0] || programmed_height != slice_height[0]) program_slice(0);
    if (programmed_ctrl != 32'h1) set_enable(1'b1);
    while ($realtime < apb_last_end + 12.0 * PCLK_PERIOD + 12.0 * clk_period) @(posedge clk);
    start_stream(1'b0);
    wait_stream_done(what);
  endtask

  // Clear CTRL.ENABLE from the pclk edge just passed, either by presetn or by writes that meet a STATUS_CLR transfer
  task automatic clear_enable(input bit by_reset, output real settings_end);
    if (by_reset) begin
      pulse_apb_reset_fixed();
      wait (!apb_in_reset);
      settings_end = $realtime;
      programmed_ctrl = 32'h0;
      programmed_width = 32'd8;
      programmed_height = 32'd2;
    end else begin
      apb_write_burst('{ADDR_STATUS_CLR, ADDR_CTRL, ADDR_WIDTH}, '{STATUS_FLAG_ERR | STATUS_QP_RANGE, 32'h0, 32'd32});
      settings_end = apb_last_end;
      programmed_ctrl = 32'h0;
      programmed_width = 32'd32;
    end
  endtask

  // Clear ENABLE with no beat offered and find the last edge at which pix_ready is 1
  task automatic calibrate_window(input bit by_reset, output real reference, output longint last_ready);
    string what = trigger_name(by_reset);
    real settings_end, fall_time, bound;
    code_enabled_slice({what, " calibration, slice before"});
    while ($realtime < apb_last_end + 20.0 * PCLK_PERIOD + 20.0 * clk_period) @(posedge clk);
    @(posedge pclk);
    reference = $realtime;
    if (pix_ready !== 1'b1) fail($sformatf("%s calibration: pix_ready is 0 with CTRL.ENABLE set and no slice open", what));
    fork
      clear_enable(by_reset, settings_end);
      begin
        do @(negedge clk); while (pix_ready === 1'b1 && $realtime < reference + 100.0 * PCLK_PERIOD);
        last_ready = cycle;
        fall_time = $realtime - 0.5 * clk_period;
      end
    join
    if (pix_ready === 1'b1) fail($sformatf("%s calibration: pix_ready still 1 after 100 pclk cycles", what));

    // Check the fall against the crossing bound
    // After presetn the bound is that of a quiet crossing counted from edge m, 20 pclk + 20 clk and 2 clk to the port.
    if (by_reset) bound = 20.0 * PCLK_PERIOD + 22.0 * clk_period;
    else bound = 10.0 * PCLK_PERIOD + 14.0 * clk_period;
    if (fall_time > settings_end + bound)
      fail($sformatf("%s calibration: pix_ready fell %0.1f ns after the settings left the APB side, more than %0.1f ns",
                     what, fall_time - settings_end, bound));
    $display("%s calibration: pix_ready last 1 at cycle %0d, %0.1f ns after the trigger edge", what, last_ready,
             fall_time - reference);

    // Check that the port stays closed while ENABLE is 0
    repeat (200) begin
      @(negedge clk);
      if (pix_ready !== 1'b0) fail($sformatf("%s calibration: pix_ready 1 with CTRL.ENABLE at 0 and no slice open", what));
    end
  endtask

  task automatic window_trial(input bit by_reset, input real reference, input longint last_ready, input int offset,
                              output bit taken);
    longint repeat_ps = clock_repeat_ps();
    real interval = real'(repeat_ps) / 1000.0;
    longint interval_cycles = repeat_ps / longint'(clk_period * 1000.0);
    longint periods, offer_edge;
    real start, settings_end;
    string what = $sformatf("%s, first beat at %s", trigger_name(by_reset), signed_text(offset));

    // Start from an idle core with the slice geometry enabled, and hold the stream back
    code_enabled_slice({what, ", slice before"});
    while ($realtime < apb_last_end + 20.0 * PCLK_PERIOD + 20.0 * clk_period) @(posedge clk);
    start_stream(1'b0);
    pix_end = 0;
    qp_end = 0;

    // Stop at the next pclk edge in the phase of the calibration
    periods = longint'($ceil(($realtime + PCLK_PERIOD - reference) / interval));
    start = reference + real'(periods) * interval;
    while ($realtime < start - 0.0005) @(posedge pclk);
    if ($realtime > start + 0.0005) fail($sformatf("%s: trigger edge at %0.3f ns missed", what, start));
    if (pix_ready !== 1'b1) fail($sformatf("%s: pix_ready is 0 with CTRL.ENABLE set and no slice open", what));
    offer_edge = last_ready + periods * interval_cycles + offset;
    if (offer_edge <= cycle + 1) fail($sformatf("%s: the first beat would be offered before the trigger", what));

    // Clear ENABLE and offer the first beat to the chosen edge
    fork
      clear_enable(by_reset, settings_end);
      begin
        wait (cycle >= offer_edge - 1);
        pix_end = total_pix_beats;
        qp_end = total_blocks;
      end
    join
    wait (cycle >= offer_edge + 1);
    taken = pix_next > 0;

    // Code a taken slice in full, then expect the port closed
    if (taken) begin
      if (stream_start_cycle != offer_edge)
        fail($sformatf("%s: first beat taken at cycle %0d, offered to %0d", what, stream_start_cycle, offer_edge));
      wait_stream_done({what, ", taken"});
      @(negedge clk);
      if (pix_ready !== 1'b0) fail($sformatf("%s: pix_ready 1 after the slice with CTRL.ENABLE at 0", what));
      return;
    end

    // Keep a refused beat offered, and start the slice only by setting ENABLE again
    repeat (200) @(posedge clk);
    if (pix_next != 0) fail($sformatf("%s: refused first beat taken at cycle %0d with CTRL.ENABLE at 0", what,
                                      stream_start_cycle));
    program_slice(0);
    while ($realtime < apb_last_end + 12.0 * PCLK_PERIOD + 12.0 * clk_period) @(posedge clk);
    if (pix_next != 0) fail($sformatf("%s: slice started by a geometry write with CTRL.ENABLE at 0", what));
    set_enable(1'b1);
    wait_stream_done({what, ", refused, then enabled"});
  endtask

  task automatic run_start_window();
    longint interval_cycles = clock_repeat_ps() / longint'(clk_period * 1000.0);
    int trials = 2 * (WINDOW_LAST - WINDOW_FIRST + 2) + 1;
    if (slice_count != 1 || slice_width[0] != 64 || slice_height[0] != 4) fail("start_window needs one slice of 64x4");
    cycle_limit = cycle + longint'(trials) * interval_cycles + 40000;
    pix_gap_pct = 0;
    coef_stall_pct = 0;

    for (int variant = 0; variant < 2; variant++) begin
      bit by_reset = variant == 0;
      bit taken;
      real reference;
      longint last_ready;
      calibrate_window(by_reset, reference, last_ready);
      for (int offset = WINDOW_FIRST; offset <= WINDOW_LAST; offset++) begin
        string outcome = "refused, then coded once CTRL.ENABLE was set again";
        window_trial(by_reset, reference, last_ready, offset, taken);
        if (taken) outcome = "taken, slice compared in full";
        $display("%s, first beat at %s from the last edge with pix_ready 1: %s", trigger_name(by_reset),
                 signed_text(offset), outcome);

        // Check that the trial kept the phase of the calibration
        if (taken != (offset <= 0))
          fail($sformatf("first beat at %s %s, but pix_ready was %0d at that edge in calibration", signed_text(offset),
                         outcome, offset <= 0));
      end
    end

    code_enabled_slice("slice after the sweep");
    check_status_idle(case_flags(), "start_window end");
  endtask

  task automatic run_apb();
    int width_in [8] = '{0, 5, 13, 17, 4095, 4097, 32'h1fff, 32'hffff_e010};
    int width_out [8] = '{8, 8, 8, 16, 4088, 4096, 4096, 16};
    int height_in [8] = '{0, 1, 3, 7, 4096, 5000, 32'h2002, 32'h8000_0fff};
    int height_out [8] = '{2, 2, 2, 6, 4096, 4096, 2, 4094};
    logic [11:0] unmapped [7] = '{12'h01c, 12'h020, 12'h100, 12'hffc, 12'h001, 12'h006, 12'h013};
    real enable_delay;
    real clear_end;

    // Reset values
    apb_check(ADDR_CTRL, 32'h0, "CTRL reset value");
    apb_check(ADDR_WIDTH, 32'd8, "WIDTH reset value");
    apb_check(ADDR_HEIGHT, 32'd2, "HEIGHT reset value");
    apb_check(ADDR_STATUS, 32'h0, "STATUS reset value");
    apb_check(ADDR_CLAMP_FLAG, 32'h0, "CLAMP_FLAG reset value");
    apb_check(ADDR_ID, ID_VALUE, "ID");
    $display("reset values read");

    // Write and read back
    apb_write(ADDR_CTRL, 32'hffff_ffff);
    apb_check(ADDR_CTRL, 32'h1, "CTRL after writing all ones");
    apb_write(ADDR_CTRL, 32'h0);
    apb_check(ADDR_CTRL, 32'h0, "CTRL after writing zero");
    for (int i = 0; i < 8; i++) begin
      apb_write(ADDR_WIDTH, width_in[i]);
      apb_check(ADDR_WIDTH, width_out[i], $sformatf("WIDTH after writing %08h", width_in[i]));
      apb_write(ADDR_HEIGHT, height_in[i]);
      apb_check(ADDR_HEIGHT, height_out[i], $sformatf("HEIGHT after writing %08h", height_in[i]));
    end
    $display("WIDTH and HEIGHT clamping read back");

    // Errors change nothing
    for (int i = 0; i < 7; i++) begin
      apb_expect_error(1'b0, unmapped[i], 32'h0);
      apb_expect_error(1'b1, unmapped[i], 32'hffff_ffff);
    end
    apb_expect_error(1'b1, ADDR_STATUS, 32'hffff_ffff);
    apb_expect_error(1'b1, ADDR_ID, 32'h0);
    apb_write(ADDR_CLAMP_FLAG, 32'hffff_ffff);
    apb_check(ADDR_CTRL, 32'h0, "CTRL after rejected writes");
    apb_check(ADDR_WIDTH, 32'd16, "WIDTH after rejected writes");
    apb_check(ADDR_HEIGHT, 32'd4094, "HEIGHT after rejected writes");
    apb_check(ADDR_STATUS, 32'h0, "STATUS after rejected writes");
    apb_check(ADDR_CLAMP_FLAG, 32'h0, "CLAMP_FLAG after a write");
    apb_check(ADDR_ID, ID_VALUE, "ID after a write");
    $display("pslverr answers checked");

    // Write decoy geometry first, so the final values arrive while earlier ones are still crossing
    apb_write(ADDR_WIDTH, slice_width[0] + 8);
    apb_write(ADDR_HEIGHT, slice_height[0] + 2);
    apb_write(ADDR_WIDTH, 32'd8);
    program_slice(0);

    // Offer the slice while disabled
    start_stream(1'b0);
    repeat (400) @(posedge clk);
    if (pix_next != 0) fail("a slice started with CTRL.ENABLE at 0");

    // Time an enable sent over a quiet crossing: 2 pclk + 4 clk, and 2 clk more for the registered pix_ready
    coef_hold = 1'b1;
    set_enable(1'b1);
    enable_delay = $realtime - apb_last_end;
    wait (pix_ready === 1'b1);
    enable_delay = $realtime - apb_last_end;
    $display("CTRL.ENABLE reached pix_ready %0.1f ns after the access phase", enable_delay);
    if (enable_delay > 2.0 * PCLK_PERIOD + 6.0 * clk_period)
      fail($sformatf("CTRL.ENABLE took %0.1f ns to reach pix_ready over a quiet crossing", enable_delay));

    // Code the slice with a stalled output, check BUSY, then disable mid-slice
    wait_status(STATUS_BUSY, STATUS_BUSY, "BUSY during the slice");
    set_enable(1'b0);
    wait (pix_next == pix_end);
    wait_status(STATUS_FLAG_ERR, STATUS_FLAG_ERR, "FLAG_ERR after misplaced flags");
    coef_hold = 1'b0;
    wait_stream_done("apb");
    $display("BUSY and FLAG_ERR read set");

    // Clear each sticky flag alone
    check_status_idle(STATUS_FLAG_ERR | case_flags(), "apb end");
    apb_write(ADDR_STATUS_CLR, STATUS_QP_RANGE);
    repeat (30) @(posedge pclk);
    apb_check(ADDR_STATUS, STATUS_FLAG_ERR, "STATUS after clearing QP_RANGE alone");
    apb_write(ADDR_STATUS_CLR, STATUS_FLAG_ERR);
    wait_status(STATUS_FLAG_ERR, 32'h0, "FLAG_ERR after STATUS_CLR");
    apb_check(ADDR_STATUS, 32'h0, "STATUS after STATUS_CLR");
    $display("FLAG_ERR cleared");

    // Send a clear over a quiet crossing, then drop pix_sof from the next slice once the clear is in the core
    load_case(case_name);
    pix_mem[0][64] = 1'b0;
    pix_gap_pct = 0;
    set_enable(1'b1);
    repeat (20) @(posedge pclk);
    start_stream(1'b0);
    pix_end = 0;
    apb_write(ADDR_STATUS_CLR, STATUS_FLAG_ERR);
    clear_end = apb_last_end;
    while ($realtime < clear_end + 2.0 * PCLK_PERIOD + 5.0 * clk_period) @(posedge clk);
    pix_end = total_pix_beats;
    wait (pix_next > 0);
    $display("first beat without pix_sof taken %0.1f ns after the STATUS_CLR access phase", $realtime - clear_end);
    wait_stream_done("apb flag event");
    wait_status(STATUS_FLAG_ERR, STATUS_FLAG_ERR, "FLAG_ERR from a flag event after the clear");
    apb_write(ADDR_STATUS_CLR, STATUS_FLAG_ERR);
    wait_status(STATUS_FLAG_ERR, 32'h0, "FLAG_ERR after the second STATUS_CLR");
    check_status_idle(case_flags(), "apb flag event end");
  endtask

  // Misplace three flags of the first line
  task automatic misplace_flags();
    int line_beats = slice_width[0] / 2;
    pix_mem[1][64] = 1'b1;
    pix_mem[2][60] = 1'b1;
    pix_mem[line_beats - 1][60] = 1'b0;
  endtask

  // Choose the case and settings of the run named by test_name
  task automatic choose_run();
    case (test_name)
      "workload", "narrow", "edges", "inverse", "clamp_row0", "geometry": case_name = test_name;
      "stalls": begin
        case_name = "stalls";
        pix_gap_pct = 20;
        qp_gap_pct = 30;
        coef_stall_pct = 30;
      end
      "random": begin
        case_name = "random";
        pix_gap_pct = 5;
        qp_gap_pct = 5;
        coef_stall_pct = 5;
      end
      "test_mode": case_name = "reset";
      "apb_reset_hold": case_name = "apb";
      "start_window": case_name = "inverse";
      "reset_core": begin
        case_name = "reset";
        pix_gap_pct = 10;
        coef_stall_pct = 10;
      end
      "reset_apb", "apb": begin
        case_name = "apb";
        pix_gap_pct = 10;
        coef_stall_pct = 10;
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    load_case(case_name);
    if (test_name == "apb") misplace_flags();
    if (test_name == "test_mode") compose_middle_row();
    cycle_limit = longint'(total_blocks) * 16 * 6 + 40000;

    // Count the watchdog from the start of this run
    cycle_limit += cycle;
  endtask

  // Release both domains from reset
  task automatic leave_reset();
    repeat (4) @(posedge pclk);
    change_presetn(1'b1);
    change_rst_n(1'b1);
    wait (!core_in_reset && core_reset_seen);
    repeat (2) @(posedge pclk);
    $display("out of reset at cycle %0d", cycle);
  endtask

  // Start the sequence of the run
  task automatic run_test();
    case (test_name)
      "workload": run_workload();
      "narrow": run_narrow();
      "stalls": run_stalls();
      "edges": run_edges();
      "clamp_row0": run_clamp_row0();
      "reset_core": run_reset_core();
      "reset_apb": run_reset_apb();
      "apb_reset_hold": run_apb_reset_hold();
      "start_window": run_start_window();
      "apb": run_apb();
      "random": run_random();
      "test_mode": run_test_mode();
      default: run_simple(test_name);
    endcase
  endtask

  // Close a finished run and put both domains back into reset with the bench state of a new simulation
  // The second run of a +then= pair starts from reset, so that flags and settings of the first run cannot reach it.
  task automatic close_run();
    cycle_limit = cycle + 20000;
    wait_status(STATUS_BUSY, 32'h0, {test_name, " handover, BUSY"});
    if (pix_valid || qp_valid || coef_valid)
      fail($sformatf("%s handover: pix_valid=%b qp_valid=%b coef_valid=%b with the run finished", test_name, pix_valid,
                     qp_valid, coef_valid));
    if (pix_next != pix_end || qp_next != qp_end)
      fail($sformatf("%s handover: %0d of %0d pixel beats and %0d of %0d QPs taken", test_name, pix_next, pix_end,
                     qp_next, qp_end));

    // Stop the streams and reset both domains
    pix_end = 0;
    qp_end = 0;
    coef_hold = 1'b0;
    test_mode = 1'b0;
    fork
      change_presetn(1'b0);
      change_rst_n(1'b0);
    join
    wait (apb_in_reset && core_in_reset);
    repeat (2) @(negedge clk);
    if (pix_next != 0 || qp_next != 0 || coef_next != 0) fail("stream indexes not rewound by the core reset");

    // Clear the bench state that a run leaves behind
    pix_gap_pct = 0;
    qp_gap_pct = 0;
    coef_stall_pct = 0;
    skip_begin = 0;
    skip_end = 0;
    geometry_hold_cycles = 0;
    pix_stall_run = 0;
    pix_accepted = 0;
    stream_start_cycle = 0;
    first_block_cycle = 0;
    last_block_cycle = 0;
    programmed_ctrl = 32'h0;
    programmed_width = 32'd8;
    programmed_height = 32'd2;
    for (int k = 0; k < SLICE_MAX; k++) slice_go_time[k] = 0.0;
  endtask

  // Main sequence
  initial begin
    string then_name = "";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("then=%s", then_name));
    void'($urandom(seed));
    $display("run %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period);
    if (then_name != "") $display("part 1 of 2: run %s, then run %s", test_name, then_name);

    choose_run();
    leave_reset();
    run_test();

    // Run the second part as a standalone run with its own case, settings and default seed
    if (then_name != "" && !finished) begin
      $display("run %s passed at cycle %0d", test_name, cycle);
      close_run();
      test_name = then_name;
      seed = 1;
      void'($urandom(seed));
      $display("part 2 of 2: run %s, seed %0d, from reset at cycle %0d", test_name, seed, cycle);
      choose_run();
      leave_reset();
      run_test();
    end

    if (!finished) begin
      finished = 1'b1;
      $display("run %s done at cycle %0d", test_name, cycle);
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
