ECO revision testbench: revision plusarg, ECO runs and the clamp flag probe

diff -ruN a/tb/run.sh b/tb/run.sh
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -10,7 +10,9 @@
   -s  give every selected run this seed instead of its own
   -p  clk period in ns (default 0.909)
 With no TEST, every run is made. RTL_FILES replaces the design sources, RUN_ROOT the folder
-the runs start in (the project root by default), VERILATOR_FLAGS adds build options.
+the runs start in (the project root by default), VERILATOR_FLAGS adds build options. REVISION
+(base, eco1 or eco2, base by default) names the revision of the design sources, and eco2 builds
+also bind the clamp flag probe.
 EOF
 }
 
@@ -47,8 +49,19 @@
   [geometry]="+test=geometry"
   [random]="+test=random +seed=7"
   [test_mode]="+test=test_mode +seed=8"
+  [eco_quant]="+test=eco_quant"
+  [eco_clamp_flag]="+test=eco_clamp_flag"
+  [eco_clamp_clear]="+test=eco_clamp_clear +seed=11"
+  [eco_reset_core]="+test=eco_reset_core +seed=12"
+  [eco_reset_apb]="+test=eco_reset_apb +seed=13"
 )
 order="workload stalls narrow edges inverse clamp_row0 reset_core reset_apb apb apb_reset_hold geometry start_window random test_mode"
+order="$order eco_quant eco_clamp_flag eco_clamp_clear eco_reset_core eco_reset_apb"
+revision=${REVISION:-base}
+case $revision in
+  base | eco1 | eco2) ;;
+  *) echo "unknown REVISION $revision (known: base eco1 eco2)"; exit 2 ;;
+esac
 tests=${*:-$order}
 for test in $tests; do
   [[ -n ${plusargs[$test]:-} ]] || { echo "unknown test $test (known: $order)"; exit 2; }
@@ -72,27 +85,35 @@
     rtl="rtl/vdcm_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/vdcm_pkg.sv$' | tr '\n' ' ')"
   fi
 
+  # Bind the flag probe to RTL that has the flag
+  probe=""
+  [[ $revision != eco2 ]] || probe=tb/vdcm_enc_eco_probe.sv
+
   # Build with the options sign-off uses
-  echo "building vdcm_enc_tb"
+  echo "building vdcm_enc_tb for revision $revision"
   start=$(date +%s)
   verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -j 4 --timescale 1ns/1ps \
     --x-initial unique --x-assign unique ${VERILATOR_FLAGS:-} \
     --top-module vdcm_enc_tb -Mdir "$out/obj" -o vdcm_enc_tb \
     $rtl tb/models/fakeram7_128x64.sv tb/models/ICGx1_ASAP7_75t_R.sv "$out/fakeram_256x128.v" \
-    tb/vdcm_enc_tb.sv > "$out/logs/build.log" 2>&1 || { tail -30 "$out/logs/build.log"; echo "build failed"; exit 1; }
+    tb/vdcm_enc_tb.sv $probe > "$out/logs/build.log" 2>&1 || { tail -30 "$out/logs/build.log"; echo "build failed"; exit 1; }
+  echo "$revision" > "$out/revision"
   echo "built in $(( $(date +%s) - start )) s"
 fi
 
 binary=$root/$out/obj/vdcm_enc_tb
 [[ -x $binary ]] || { echo "no bench binary, build first"; exit 1; }
+built_revision=$(cat "$out/revision" 2> /dev/null || echo base)
+[[ $built_revision == "$revision" ]] || { echo "the bench was built for $built_revision, not $revision"; exit 1; }
 
 # Run each test and judge its log
 run_root=${RUN_ROOT:-$root}
 failed=0
 total_start=$(date +%s.%N)
-printf '%-12s %-6s %8s  %s\n' run result seconds figures
+echo "revision $revision"
+printf '%-16s %-6s %8s  %s\n' run result seconds figures
 for test in $tests; do
-  args=${plusargs[$test]}
+  args="${plusargs[$test]} +revision=$revision"
   if [[ -n $seed_override ]]; then
     args="$(echo "$args" | sed 's/ *+seed=[0-9]*//') +seed=$seed_override"
   fi
@@ -110,7 +131,7 @@
     failed=1
   fi
   figures=$(grep '^FIGURE' "$log" | cut -d' ' -f2- | tr '\n' ' ' || true)
-  printf '%-12s %-6s %8.2f  %s\n' "$test" "$result" "$seconds" "$figures"
+  printf '%-16s %-6s %8.2f  %s\n' "$test" "$result" "$seconds" "$figures"
   [[ $result == PASS ]] || grep -m1 -e 'BENCH FAIL' -e 'rror' "$log" | sed 's/^/    /' || true
 done
 echo "all runs took $(echo "$(date +%s.%N) - $total_start" | bc) s"
diff -ruN a/tb/vdcm_enc_eco_probe.sv b/tb/vdcm_enc_eco_probe.sv
--- a/tb/vdcm_enc_eco_probe.sv
+++ b/tb/vdcm_enc_eco_probe.sv
@@ -0,0 +1,43 @@
+// vdcm_enc clamp flag probe
+
+`timescale 1ns/1ps
+
+// Check the core's flag after every clear pulse and count the pulses that meet a clamp event
+// The testbench cannot see the core cycle of a clear at the ports, so this probe is bound only in eco2 builds of the
+// RTL. A clamp event in the cycle of the pulse must keep the flag set.
+module clamp_flag_probe (
+  input logic clk,
+  input logic core_rst_n,
+  input logic clear_clamp,
+  input logic clamp_event,
+  input logic clamp_flag
+);
+
+  bit pulse_seen = 1'b0;
+  bit event_seen = 1'b0;
+
+  initial vdcm_enc_tb.flag_probe_bound = 1'b1;
+
+  always @(posedge clk) begin
+    if (pulse_seen && core_rst_n) begin
+      if (event_seen && clamp_flag !== 1'b1)
+        vdcm_enc_tb.fail("a clear pulse in the cycle of a clamp event cleared CLAMP_FLAG");
+      if (!event_seen && clamp_flag !== 1'b0) vdcm_enc_tb.fail("a clear pulse left CLAMP_FLAG set");
+      if (event_seen) begin
+        vdcm_enc_tb.flag_probe_collisions++;
+        $display("%m: clear pulse met a clamp event at cycle %0d, flag kept", vdcm_enc_tb.cycle);
+      end
+    end
+    pulse_seen = core_rst_n && clear_clamp === 1'b1;
+    event_seen = clamp_event === 1'b1;
+  end
+
+endmodule
+
+bind apb_regs clamp_flag_probe u_flag_probe (
+  .clk         (clk),
+  .core_rst_n  (core_rst_n),
+  .clear_clamp (clear_clamp),
+  .clamp_event (clamp_event),
+  .clamp_flag  (clamp_flag)
+);
diff -ruN a/tb/vdcm_enc_tb.sv b/tb/vdcm_enc_tb.sv
--- a/tb/vdcm_enc_tb.sv
+++ b/tb/vdcm_enc_tb.sv
@@ -101,6 +101,11 @@
   longint cycle_limit = 100000;
   bit finished = 1'b0;
 
+  // Revision of the design under test
+  string revision = "base";
+  bit revision_eco_levels = 1'b0;
+  bit revision_has_flag = 1'b0;
+
   // Case data
   logic [67:0] pix_mem [PIX_MAX];
   logic [8:0] qp_mem [BLOCK_MAX];
@@ -115,6 +120,11 @@
   int total_blocks;
   int total_coef_beats;
   bit case_qp_over;
+  bit case_eco_levels;
+  int case_clamps;
+  bit block_clamps [BLOCK_MAX];
+  logic [727:0] record_mask;
+  int clamp_expect;
 
   // Stream state, owned by the falling-edge process
   longint cycle = 0;
@@ -137,6 +147,13 @@
   int skip_begin = 0;
   int skip_end = 0;
 
+  // Port times of each block, taken at the rising clk edge of the event
+  real clk_rise_time = 0.0;
+  real qp_accept_time [BLOCK_MAX];
+  real beat_offer_time [BLOCK_MAX];
+  bit beat_offered [BLOCK_MAX];
+  int masked_beats = 0;
+
   // Timed reset changes, placed by an offset after the next rising edge
   longint now_ps = 0;
   longint rst_offset_ps = 0;
@@ -157,12 +174,27 @@
   int apb_high_edges = 0;
   bit apb_in_reset = 1'b0;
 
+  // Reset edges k and m of the last reset of each domain
+  real core_edge_k_time = 0.0;
+  real core_edge_m_time = 0.0;
+  real apb_edge_k_time = 0.0;
+  real apb_edge_m_time = 0.0;
+
   // APB bookkeeping
   real apb_last_end = 0.0;
+  real apb_last_write_end = 0.0;
+  real apb_last_setup = 0.0;
+  real apb_last_access = 0.0;
+  int apb_waits_allowed = 0;
+  int apb_last_waits = 0;
   logic [31:0] programmed_ctrl = 32'h0;
   logic [31:0] programmed_width = 32'd8;
   logic [31:0] programmed_height = 32'd2;
 
+  // Clear pulses that met a clamp event, counted by the flag probe when it is bound
+  bit flag_probe_bound = 1'b0;
+  int flag_probe_collisions = 0;
+
   // Pass-through history
   logic [271:0] pt_history [4];
   int pt_cycles = 0;
@@ -238,18 +270,50 @@
 
   task automatic read_meta_blocks(input string path, output int blocks);
     int fd, value;
-    string line, key;
+    string line, key, word;
     blocks = -1;
+    case_eco_levels = 1'b0;
+    case_clamps = 0;
     fd = $fopen(path, "r");
     if (fd == 0) fail($sformatf("cannot open %s", path));
     while ($fgets(line, fd) > 0) begin
       if (line.len() == 0 || line.getc(0) == "#") continue;
-      if ($sscanf(line, "%s = %d", key, value) == 2 && key == "blocks") blocks = value;
+      if ($sscanf(line, "%s = %d", key, value) == 2) begin
+        if (key == "blocks") blocks = value;
+        if (key == "clamps_row0" || key == "clamps_row1") case_clamps += value;
+      end else if ($sscanf(line, "%s = %s", key, word) == 2 && key == "revisions") begin
+        case_eco_levels = word != "base";
+      end
     end
     $fclose(fd);
     if (blocks < 0) fail($sformatf("no blocks entry in %s", path));
   endtask
 
+  // Read the flag bit of every block, or none when the case has no flag.hex
+  task automatic read_block_flags(input string path, input int blocks);
+    int fd, value, count;
+    string line;
+    for (int i = 0; i < blocks; i++) block_clamps[i] = 1'b0;
+    fd = $fopen(path, "r");
+    if (fd == 0) return;
+    count = 0;
+    while ($fgets(line, fd) > 0) begin
+      if (line.len() == 0 || line.getc(0) == "/" || line.getc(0) == "\n") continue;
+      if ($sscanf(line, "%d", value) != 1 || value > 1) fail($sformatf("unparsed line in %s: %s", path, line));
+      if (count < blocks) block_clamps[count] = value[0];
+      count++;
+    end
+    $fclose(fd);
+    if (count != blocks) fail($sformatf("%s holds %0d flags for %0d blocks", path, count, blocks));
+    $display("flag.hex read, %0d blocks set the flag", count_clamping_blocks());
+  endtask
+
+  function automatic int count_clamping_blocks();
+    int count = 0;
+    for (int i = 0; i < total_blocks; i++) count += block_clamps[i];
+    return count;
+  endfunction
+
   task automatic load_case(input string name);
     string folder = {"tests/cases/", name, "/"};
     int meta_blocks;
@@ -300,6 +364,21 @@
     $display("case %s: %0d slice(s), %0d pixel beats, %0d blocks, %0d coefficient beats", name, slice_count,
              total_pix_beats, total_blocks, total_coef_beats);
     if (case_qp_over) $display("case %s holds raw QPs above 71", name);
+    read_block_flags({folder, "flag.hex"}, total_blocks);
+
+    // Choose the record bits and the flag that this revision must match
+    // Every revision codes clamp_row0 and apb alike. In other cases of another revision's levels only the QP, the
+    // luma modes and levels and the slice flags hold, because the chroma levels feed back into later predictions.
+    record_mask = '1;
+    if (case_eco_levels != revision_eco_levels && name != "clamp_row0" && name != "apb") begin
+      record_mask[15:10] = '0;
+      record_mask[727:248] = '0;
+      $display("case %s holds %s levels, so only QP, luma and slice flags are compared", name,
+               case_eco_levels ? "eco" : "base");
+    end
+    if (!revision_has_flag) clamp_expect = 0;
+    else if (record_mask == '1) clamp_expect = case_clamps > 0;
+    else clamp_expect = -1;
   endtask
 
   // Recut the case into one-block slices of 8x2, taken from the first block of each slice in turn
@@ -422,17 +501,22 @@
   // Track the reset windows and the watchdog
   always @(posedge clk) begin
     cycle++;
+    clk_rise_time = $realtime;
     if (!rst_n) begin
       core_high_edges = 0;
       if (core_low_edges < 2) core_low_edges++;
       if (core_low_edges == 2) begin
+        if (!core_in_reset) core_edge_k_time = $realtime;
         core_in_reset = 1'b1;
         core_reset_seen = 1'b1;
       end
     end else begin
       core_low_edges = 0;
       if (core_high_edges < 2) core_high_edges++;
-      if (core_high_edges == 2) core_in_reset = 1'b0;
+      if (core_high_edges == 2) begin
+        if (core_in_reset) core_edge_m_time = $realtime;
+        core_in_reset = 1'b0;
+      end
     end
     if (cycle > cycle_limit)
       fail($sformatf("watchdog: %0d cycles, %0d of %0d pixel beats, %0d of %0d QPs, %0d of %0d coefficient beats",
@@ -443,11 +527,17 @@
     if (!presetn) begin
       apb_high_edges = 0;
       if (apb_low_edges < 2) apb_low_edges++;
-      if (apb_low_edges == 2) apb_in_reset = 1'b1;
+      if (apb_low_edges == 2) begin
+        if (!apb_in_reset) apb_edge_k_time = $realtime;
+        apb_in_reset = 1'b1;
+      end
     end else begin
       apb_low_edges = 0;
       if (apb_high_edges < 2) apb_high_edges++;
-      if (apb_high_edges == 2) apb_in_reset = 1'b0;
+      if (apb_high_edges == 2) begin
+        if (apb_in_reset) apb_edge_m_time = $realtime;
+        apb_in_reset = 1'b0;
+      end
     end
   end
 
@@ -462,16 +552,19 @@
 
   // Compare one coefficient beat
   task automatic take_beat();
-    logic [103:0] expected;
+    logic [103:0] expected, mask;
     int block, beat, first_bit;
     if (coef_next >= total_coef_beats)
       fail($sformatf("unexpected coefficient beat %0d after the last one (data %026h)", coef_next, coef_data));
     expected = coef_mem[coef_next][103:0];
     block = coef_next / 7;
     beat = coef_next % 7;
-    if (coef_data !== expected && (coef_next < skip_begin || coef_next >= skip_end)) begin
+    mask = record_mask[104 * beat +: 104];
+    if (mask != '1) masked_beats++;
+    if ((coef_data & mask) !== (expected & mask) && (coef_next < skip_begin || coef_next >= skip_end)) begin
       first_bit = 0;
-      while (first_bit < 103 && coef_data[first_bit] === expected[first_bit]) first_bit++;
+      while (first_bit < 103 && (coef_data[first_bit] & mask[first_bit]) === (expected[first_bit] & mask[first_bit]))
+        first_bit++;
       fail($sformatf("coefficient beat %0d (block %0d, %s, beat %0d): expected %026h got %026h, first difference in %s",
                      coef_next, block, block_place(block), beat, expected, coef_data,
                      field_of_bit(104 * beat + first_bit)));
@@ -514,6 +607,7 @@
       pix_valid = 1'b0;
     end
     if (qp_fire) begin
+      qp_accept_time[qp_next] = clk_rise_time;
       qp_next++;
       qp_valid = 1'b0;
     end
@@ -558,6 +652,7 @@
       core_rewound = 1'b1;
       coef_next = 0;
       coef_pending = 1'b0;
+      for (int i = 0; i < total_blocks; i++) beat_offered[i] = 1'b0;
     end
     if (!core_in_reset) core_rewound = 1'b0;
 
@@ -568,6 +663,13 @@
     if (coef_pending && !core_in_reset && (!coef_valid || coef_data !== coef_pending_data))
       fail($sformatf("coefficient beat %0d withdrawn or changed before it was taken", coef_next));
 
+    // Note when the first beat of each block is first offered
+    if (core_reset_seen && !core_in_reset && coef_valid && coef_next % 7 == 0 && coef_next < total_coef_beats &&
+        !beat_offered[coef_next / 7]) begin
+      beat_offered[coef_next / 7] = 1'b1;
+      beat_offer_time[coef_next / 7] = clk_rise_time;
+    end
+
     // Take coefficient beats
     coef_ready = core_reset_seen && !coef_hold && !chance(coef_stall_pct);
     if (core_reset_seen && !core_in_reset && coef_valid && coef_ready) begin
@@ -591,25 +693,30 @@
     apb_pwrite = write;
     apb_paddr = address;
     apb_pwdata = write ? wdata : $urandom;
+    apb_last_setup = $realtime - 1.0;
     @(posedge pclk_late);
     apb_penable = 1'b1;
+    apb_last_access = $realtime - 1.0;
     forever begin
       @(negedge pclk);
       if (apb_pready) break;
       waits++;
-      if (waits > 8) fail($sformatf("APB access to 0x%03h not completed after %0d cycles", address, waits));
+      if (waits > 8 + apb_waits_allowed)
+        fail($sformatf("APB access to 0x%03h not completed after %0d cycles", address, waits));
     end
     rdata = apb_prdata;
     slverr = apb_pslverr;
     @(posedge pclk);
     apb_last_end = $realtime;
+    apb_last_waits = waits;
+    if (write) apb_last_write_end = $realtime;
     @(posedge pclk_late);
     apb_psel = 1'b0;
     apb_penable = 1'b0;
     apb_pwrite = 1'($urandom);
     apb_paddr = 12'($urandom);
     apb_pwdata = $urandom;
-    if (waits != 0) fail($sformatf("APB access to 0x%03h took %0d wait states", address, waits));
+    if (waits > apb_waits_allowed) fail($sformatf("APB access to 0x%03h took %0d wait states", address, waits));
   endtask
 
   task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
@@ -746,6 +853,7 @@
     pix_next = 0;
     qp_next = 0;
     coef_next = 0;
+    for (int i = 0; i < total_blocks; i++) beat_offered[i] = 1'b0;
     pix_end = total_pix_beats;
     qp_end = total_blocks;
     if (program_geometry) fork program_later_slices(); join_none
@@ -765,6 +873,8 @@
   task automatic check_status_idle(input logic [31:0] expected_flags, input string what);
     wait_status(STATUS_BUSY, 32'h0, {what, ", BUSY"});
     apb_check(ADDR_STATUS, expected_flags, {what, ", STATUS"});
+    if (clamp_expect >= 0) apb_check(ADDR_CLAMP_FLAG, 32'(clamp_expect), {what, ", CLAMP_FLAG"});
+    if (masked_beats > 0) $display("%0d beats compared in QP, luma and slice flags only", masked_beats);
   endtask
 
   function automatic logic [31:0] case_flags();
@@ -953,7 +1063,8 @@
 
   task automatic run_clamp_row0();
     run_stream("clamp_row0");
-    apb_check(ADDR_CLAMP_FLAG, 32'h0, "CLAMP_FLAG after clamping");
+    if (clamp_expect != int'(revision_has_flag)) fail("clamp_row0 holds no clamping block");
+    apb_check(ADDR_CLAMP_FLAG, 32'(clamp_expect), "CLAMP_FLAG after clamping");
     check_status_idle(case_flags(), "clamp_row0 end");
   endtask
 
@@ -1460,6 +1571,494 @@
     check_status_idle(case_flags(), "apb flag event end");
   endtask
 
+  // ECO runs
+
+  function automatic real pclk_clk(input int pclks, input int clks);
+    return real'(pclks) * PCLK_PERIOD + real'(clks) * clk_period;
+  endfunction
+
+  function automatic bit same_time(input real first, input real second);
+    return first - second < 0.01 && second - first < 0.01;
+  endfunction
+
+  function automatic logic [31:0] flag_word(input bit value);
+    return {31'h0, value && revision_has_flag};
+  endfunction
+
+  function automatic int next_clamping_block(input int from);
+    for (int i = from; i < total_blocks; i++)
+      if (block_clamps[i]) return i;
+    return -1;
+  endfunction
+
+  // Wait until no settings transfer can be in flight
+  task automatic wait_quiet();
+    real quiet = apb_last_write_end;
+    if (apb_edge_m_time > quiet) quiet = apb_edge_m_time;
+    if (core_edge_m_time > quiet) quiet = core_edge_m_time;
+    while ($realtime < quiet + pclk_clk(20, 20)) @(posedge clk);
+  endtask
+
+  // Read CLAMP_FLAG with the access phase beginning at the given time or up to a pclk cycle later
+  task automatic read_flag_from(input real earliest, output logic [31:0] data);
+    while ($realtime < earliest - PCLK_PERIOD) @(posedge clk);
+    apb_read(ADDR_CLAMP_FLAG, data);
+    if (apb_last_access < earliest) fail($sformatf("CLAMP_FLAG read began at %0.1f ns, before %0.1f ns",
+                                                   apb_last_access, earliest));
+    if (data[31:1] != 0) fail($sformatf("CLAMP_FLAG reads %08h, with bits 31 to 1 set", data));
+  endtask
+
+  task automatic check_flag_from(input real earliest, input bit expected, input string what);
+    logic [31:0] data;
+    read_flag_from(earliest, data);
+    if (data !== flag_word(expected)) fail($sformatf("%s: 0x014 reads %08h, expected %08h", what, data,
+                                                     flag_word(expected)));
+  endtask
+
+  // Program the second slice once every beat of the first is in
+  task automatic program_second_slice();
+    wait (pix_next == slice_first_beat[1]);
+    apb_write(ADDR_WIDTH, slice_width[1]);
+    apb_write(ADDR_HEIGHT, slice_height[1]);
+    programmed_width = slice_width[1];
+    programmed_height = slice_height[1];
+    slice_go_time[1] = apb_last_end + 4.0 * PCLK_PERIOD + 4.0 * clk_period;
+  endtask
+
+  // Start the case again with the first slice's geometry in the core
+  task automatic restart_stream();
+    if (programmed_width != slice_width[0] || programmed_height != slice_height[0]) begin
+      program_slice(0);
+      while ($realtime < apb_last_end + pclk_clk(12, 12)) @(posedge clk);
+    end
+    start_stream(1'b0);
+  endtask
+
+  // Clear the flag of a clamping block, each time in another way
+  task automatic clear_flag(input int variant);
+    real clear_end;
+    case (variant)
+      0: begin
+        wait_quiet();
+        apb_write(ADDR_CLAMP_FLAG, 32'h0);
+        check_flag_from(apb_last_end + pclk_clk(13, 13), 1'b1, "CLAMP_FLAG after writing 0");
+        wait_quiet();
+        apb_write(ADDR_CLAMP_FLAG, 32'h1);
+        clear_end = apb_last_end;
+        check_flag_from(0.0, 1'b1, "CLAMP_FLAG read at once after the clear");
+        if (apb_last_access > clear_end + 3.0 * PCLK_PERIOD) fail("the read after the clear began too late");
+        check_flag_from(clear_end + pclk_clk(5, 5), 1'b0, "CLAMP_FLAG 5 pclk + 5 clk after a quiet clear");
+        $display("write of 0 kept CLAMP_FLAG, a write of 1 cleared it over a quiet crossing");
+      end
+      1: begin
+        wait_quiet();
+        apb_write(ADDR_CLAMP_FLAG, 32'h1);
+        apb_write(ADDR_CLAMP_FLAG, 32'h1);
+        check_flag_from(apb_last_end + pclk_clk(13, 13), 1'b0, "CLAMP_FLAG after two writes of 1 back to back");
+        $display("two writes of 1 back to back cleared CLAMP_FLAG");
+      end
+      2: begin
+        wait_quiet();
+        apb_write(ADDR_STATUS_CLR, STATUS_FLAG_ERR | STATUS_QP_RANGE);
+        apb_write(ADDR_CLAMP_FLAG, 32'h1);
+        apb_write(ADDR_CLAMP_FLAG, 32'h0);
+        check_flag_from(apb_last_end + pclk_clk(13, 13), 1'b0, "CLAMP_FLAG after STATUS_CLR and CLAMP_FLAG writes");
+        $display("a clear sent behind a STATUS_CLR transfer cleared CLAMP_FLAG, and a write of 0 after it kept it");
+      end
+      3: begin
+        wait_quiet();
+        apb_write(ADDR_CLAMP_FLAG, 32'hffff_fffe);
+        check_flag_from(apb_last_end + pclk_clk(13, 13), 1'b1, "CLAMP_FLAG after writing ffff_fffe");
+        wait_quiet();
+        apb_write(ADDR_CLAMP_FLAG, 32'hffff_ffff);
+        check_flag_from(apb_last_end + pclk_clk(5, 5), 1'b0, "CLAMP_FLAG after writing ffff_ffff");
+        $display("only bit 0 of a CLAMP_FLAG write clears the flag");
+      end
+      default: begin
+        wait_quiet();
+        apb_write(ADDR_CLAMP_FLAG, 32'h1);
+        check_flag_from(apb_last_end + pclk_clk(5, 5), 1'b0, "CLAMP_FLAG after a quiet clear");
+        if (variant >= 0) $display("CLAMP_FLAG cleared over a quiet crossing");
+      end
+    endcase
+  endtask
+
+  // Send one QP at a time and read the flag after every block, clearing it after each clamping block
+  task automatic code_reading_flag(input bit vary_clears);
+    bit flag = 1'b0;
+    int clamp_count = 0;
+    for (int block = 0; block < total_blocks; block++) begin
+      if (block_clamps[block]) begin
+        while ($realtime < apb_last_write_end + pclk_clk(10, 13)) @(posedge clk);
+      end
+      qp_end = block + 1;
+      wait (beat_offered[block]);
+      flag |= block_clamps[block];
+      check_flag_from(beat_offer_time[block] + 3.0 * PCLK_PERIOD, flag, $sformatf("CLAMP_FLAG after block %0d", block));
+      if (block_clamps[block]) begin
+        if (vary_clears)
+          $display("block %0d (%s) read CLAMP_FLAG %0d", block, block_place(block), flag && revision_has_flag);
+        clear_flag(vary_clears ? clamp_count : -1);
+        clamp_count++;
+        flag = 1'b0;
+      end
+    end
+    $display("CLAMP_FLAG read after each of %0d blocks, %0d of them clamping", total_blocks, clamp_count);
+  endtask
+
+  task automatic run_eco_clamp_flag();
+    if (count_clamping_blocks() < 5) fail("eco_clamp holds fewer than five clamping blocks");
+    if (slice_count != 2) fail("eco_clamp_flag needs a case of two slices");
+    program_slice(0);
+    set_enable(1'b1);
+    start_stream(1'b0);
+    qp_end = 0;
+    check_flag_from(0.0, 1'b0, "CLAMP_FLAG before the first block");
+    program_second_slice();
+    code_reading_flag(1'b1);
+    wait_stream_done("eco_clamp_flag");
+    clamp_expect = 0;
+    check_status_idle(case_flags(), "eco_clamp_flag end");
+
+    // Code one-block slices that reach each limit exactly or clamp in one sample alone
+    load_case("eco_limits");
+    if (count_clamping_blocks() == 0 || slice_width[0] != 8 || slice_height[0] != 2)
+      fail("eco_limits needs one-block slices with clamping blocks");
+    restart_stream();
+    qp_end = 0;
+    code_reading_flag(1'b0);
+    wait_stream_done("eco_limits");
+    clamp_expect = 0;
+    check_status_idle(case_flags(), "eco_limits end");
+
+    // Code a one-column slice whose bottom-row clamps feed the DC of the block below
+    load_case("eco_column");
+    restart_stream();
+    wait_stream_done("eco_column");
+    check_status_idle(case_flags(), "eco_column end");
+  endtask
+
+  // Sweep a clear over the clamp events of a block. The write starts at a pclk edge of each phase of the 16-cycle
+  // slot grid, against each clamping block in turn, with the QP sent 8 clk cycles after that edge. A few trials
+  // before and after show the two port windows.
+  localparam int CLEAR_PHASES = 16;
+  localparam int CLEAR_EARLY = 5;
+  localparam int CLEAR_SWEEP = CLEAR_PHASES * 5;
+  localparam int CLEAR_TRIALS = CLEAR_EARLY + CLEAR_SWEEP + 5;
+
+  task automatic run_eco_clamp_clear();
+    int outcomes [4] = '{0, 0, 0, 0};
+    string outcome_names [4] = '{"cleared", "set again", "between, read 0", "between, read 1"};
+    logic [31:0] data;
+    bit flag = 1'b0;
+    int trial = 0;
+    int pass = 0;
+    clamp_expect = -1;
+    program_slice(0);
+    set_enable(1'b1);
+
+    while (trial < CLEAR_TRIALS) begin
+      restart_stream();
+      qp_end = 0;
+      program_second_slice();
+      for (int block = 0; block < total_blocks; block++) begin
+        real reference, write_end, qp_time, offer_time;
+        int phase, offset, outcome;
+        if (!block_clamps[block] || trial >= CLEAR_TRIALS || block == 0) begin
+          qp_end = block + 1;
+          wait (beat_offered[block]);
+          continue;
+        end
+
+        // Start from a clear flag and a quiet crossing, with every earlier beat out
+        if (flag) begin
+          wait_quiet();
+          apb_write(ADDR_CLAMP_FLAG, 32'h1);
+          check_flag_from(apb_last_end + pclk_clk(5, 5), 1'b0, "CLAMP_FLAG before a trial");
+          flag = 1'b0;
+        end
+        wait (coef_next == 7 * block);
+        wait_quiet();
+
+        // Pick a pclk edge at the trial's phase after the last block's first beat
+        phase = trial % CLEAR_PHASES;
+        if (trial < CLEAR_EARLY) offset = -60;
+        else if (trial < CLEAR_EARLY + CLEAR_SWEEP) offset = 8;
+        else offset = 150;
+        do begin
+          @(posedge pclk);
+          reference = $realtime + 8.0 * PCLK_PERIOD;
+        end while ((longint'((reference - beat_offer_time[block - 1]) / clk_period + 0.5) % CLEAR_PHASES) != phase);
+
+        // Write 1 from the reference edge and send the QP at the offset
+        fork
+          begin
+            while ($realtime < reference - 0.5 * PCLK_PERIOD) @(posedge clk);
+            apb_write(ADDR_CLAMP_FLAG, 32'h1);
+          end
+          begin
+            while ($realtime < reference + real'(offset) * clk_period) @(posedge clk);
+            qp_end = block + 1;
+          end
+        join
+        write_end = apb_last_end;
+        if (!same_time(apb_last_setup, reference)) fail("the swept write did not start at its reference edge");
+
+        // Judge the outcome by the port windows
+        wait (beat_offered[block]);
+        qp_time = qp_accept_time[block];
+        offer_time = beat_offer_time[block];
+        read_flag_from(offer_time + 3.0 * PCLK_PERIOD > write_end + pclk_clk(13, 13) ?
+                       offer_time + 3.0 * PCLK_PERIOD : write_end + pclk_clk(13, 13), data);
+        flag = data[0];
+        if (offer_time < write_end) outcome = 0;
+        else if (qp_time >= write_end + pclk_clk(10, 13)) outcome = 1;
+        else outcome = flag ? 3 : 2;
+        if (outcome == 0 && flag) fail($sformatf("trial %0d: block %0d offered before the clear but read 1", trial, block));
+        if (outcome == 1 && data !== flag_word(1'b1))
+          fail($sformatf("trial %0d: block %0d sent well after the clear but read %0d", trial, block, data[0]));
+        outcomes[outcome]++;
+        $display("trial %0d, block %0d, phase %0d: QP %0.1f ns and first beat %0.1f ns from the write's end, flag %0d, %s",
+                 trial, block, phase, qp_time - write_end, offer_time - write_end, flag, outcome_names[outcome]);
+        trial++;
+      end
+      wait_stream_done($sformatf("eco_clamp_clear pass %0d", pass));
+      pass++;
+    end
+
+    // Check that the sweep met every window
+    for (int i = 0; i < 4; i++) $display("%0d trials %s", outcomes[i], outcome_names[i]);
+    if (outcomes[0] == 0 || outcomes[1] == 0) fail("the sweep missed a window");
+    if (revision_has_flag && (outcomes[2] == 0 || outcomes[3] == 0))
+      fail("the sweep between the windows saw only one outcome, so the clear never crossed the clamp");
+    if (flag_probe_bound) begin
+      $display("%0d clear pulses met a clamp event in the core", flag_probe_collisions);
+      if (revision_has_flag && flag_probe_collisions == 0) fail("no clear pulse met a clamp event");
+    end
+    clamp_expect = flag;
+    check_status_idle(case_flags(), "eco_clamp_clear end");
+  endtask
+
+  // Sweep a core reset over the launch of a clamping block, one clk cycle a trial, so that edge k meets each of its
+  // clamp events. The flag must read 0 after every reset.
+  localparam int RESET_SWEEP = 40;
+
+  task automatic sweep_core_reset(input int block);
+    int coef_stall = coef_stall_pct;
+    int first_edge = 0;
+    int last_edge = 0;
+    coef_stall_pct = 0;
+    for (int trial = 0; trial < RESET_SWEEP; trial++) begin
+      real reference;
+      int edge_k;
+      restart_stream();
+      qp_end = block;
+      wait (beat_offered[block - 1]);
+      reference = clk_rise_time;
+      qp_end = block + 1;
+      while (clk_rise_time < reference + real'(trial + 10) * clk_period - 0.1) @(posedge clk);
+      pix_end = 0;
+      qp_end = 0;
+      change_rst_n(1'b0);
+      wait (core_in_reset);
+      edge_k = int'((core_edge_k_time - reference) / clk_period + 0.5);
+      if (trial == 0) first_edge = edge_k;
+      last_edge = edge_k;
+      repeat ($urandom_range(8, 3)) @(posedge clk);
+      change_rst_n(1'b1);
+      wait (!core_in_reset);
+      check_flag_from(core_edge_k_time + clk_period + 3.0 * PCLK_PERIOD, 1'b0,
+                      $sformatf("CLAMP_FLAG after a reset with edge k %0d cycles past block %0d", edge_k, block - 1));
+    end
+    coef_stall_pct = coef_stall;
+    $display("%0d core resets swept over block %0d, edge k %0d to %0d cycles after the first beat of block %0d",
+             RESET_SWEEP, block, first_edge, last_edge, block - 1);
+  endtask
+
+  // Reset the core alone with the flag set, three times in mid-traffic
+  task automatic run_eco_reset_core();
+    int first = next_clamping_block(0);
+    logic [31:0] data;
+    if (first < 0 || slice_count != 2) fail("eco_reset_core needs a case of two slices with a clamping block");
+    program_slice(0);
+    set_enable(1'b1);
+    for (int pass = 0; pass < 4; pass++) begin
+      int length;
+      real edge_k1;
+      if (pass == 3) sweep_core_reset(first);
+      restart_stream();
+      program_second_slice();
+      if (pass == 3) break;
+
+      // Wait for the flag, then let traffic run on
+      wait (beat_offered[first]);
+      check_flag_from(beat_offer_time[first] + 3.0 * PCLK_PERIOD, 1'b1, $sformatf("CLAMP_FLAG after block %0d", first));
+      repeat ($urandom_range(120, 8)) @(posedge clk);
+      if (coef_next == total_coef_beats) fail("the case ended before the core reset");
+      $display("core reset %0d with CLAMP_FLAG set, %0d coefficient beats and %0d pixel beats taken", pass + 1,
+               coef_next, pix_next);
+
+      // Hold the streams back until the reads are done
+      pix_end = 0;
+      qp_end = 0;
+
+      // Assert rst_n, on the second pass just after a clear write has started
+      if (pass == 1) begin
+        fork
+          apb_write(ADDR_CLAMP_FLAG, 32'h1);
+          begin
+            @(posedge pclk);
+            change_rst_n(1'b0);
+          end
+        join
+        $display("clear write ended %0.1f ns after edge k", apb_last_end - core_edge_k_time);
+      end else begin
+        change_rst_n(1'b0);
+      end
+      wait (core_in_reset);
+      edge_k1 = core_edge_k_time + clk_period;
+      length = pass == 2 ? 80 : $urandom_range(8, 3);
+      repeat (length) @(posedge clk);
+
+      // Read during a long reset
+      if (pass == 2) begin
+        check_flag_from(edge_k1 + 3.0 * PCLK_PERIOD, 1'b0, "CLAMP_FLAG during a core reset");
+        if (!core_in_reset) fail("the read during the core reset came after edge m");
+      end
+
+      // Release rst_n just after a pclk edge, so that the read set up there begins in the first pclk cycle after m
+      fork
+        apb_read(ADDR_CLAMP_FLAG, data);
+        begin
+          @(posedge pclk);
+          change_rst_n(1'b1);
+        end
+      join
+      if (apb_last_access <= core_edge_m_time || apb_last_access > core_edge_m_time + PCLK_PERIOD)
+        fail("the first read after the core reset is not in the first pclk cycle after edge m");
+      if (data[31:1] != 0 || (!revision_has_flag && data[0])) fail($sformatf("0x014 reads %08h after core reset", data));
+      $display("core reset of %0d cycles, CLAMP_FLAG read %0d in the first pclk cycle after edge m", length, data[0]);
+      check_flag_from(edge_k1 + 3.0 * PCLK_PERIOD, 1'b0, "CLAMP_FLAG 3 pclk after the core reset");
+      check_settings_kept("settings after core reset");
+      while ($realtime < apb_last_write_end + pclk_clk(10, 13)) @(posedge clk);
+    end
+
+    wait_stream_done("eco_reset_core");
+    clamp_expect = revision_has_flag;
+    check_status_idle(case_flags(), "eco_reset_core end");
+  endtask
+
+  // Release presetn after a reset of 3 to 6 pclk cycles and return at edge m-1
+  task automatic release_apb_reset();
+    wait (apb_in_reset);
+    repeat ($urandom_range(5, 2)) @(posedge pclk);
+    change_presetn(1'b1);
+    @(posedge pclk);
+  endtask
+
+  // Reset the APB domain alone with the flag set, and place writes of 1 against edge k
+  task automatic run_eco_reset_apb();
+    int first = next_clamping_block(0);
+    int second = next_clamping_block(first + 1);
+    logic [31:0] data;
+    if (first < 0 || second < 0 || slice_count != 2) fail("eco_reset_apb needs a case of two slices and two clamps");
+    program_slice(0);
+    set_enable(1'b1);
+    start_stream(1'b0);
+    qp_end = first + 1;
+    wait (beat_offered[first]);
+    check_flag_from(beat_offer_time[first] + 3.0 * PCLK_PERIOD, 1'b1, $sformatf("CLAMP_FLAG after block %0d", first));
+
+    // Reset in mid-slice and read with the setup phase at edge m
+    repeat ($urandom_range(60, 4)) @(posedge clk);
+    $display("APB reset with CLAMP_FLAG set, %0d coefficient beats and %0d pixel beats taken", coef_next, pix_next);
+    pulse_apb_reset();
+    check_flag_from(0.0, 1'b1, "CLAMP_FLAG read from edge m");
+    if (!same_time(apb_last_setup, apb_edge_m_time)) fail("the read after the APB reset did not set up at edge m");
+    programmed_ctrl = 0;
+    programmed_width = 8;
+    programmed_height = 2;
+    check_settings_kept("reset values after APB reset");
+    $display("CLAMP_FLAG kept through the APB reset");
+
+    // Read through a reset: the access waits and completes in the first cycle after edge m with 0
+    repeat (20) @(posedge pclk);
+    fork
+      pulse_apb_reset();
+      begin
+        wait (apb_in_reset);
+        apb_waits_allowed = 12;
+        apb_read(ADDR_CLAMP_FLAG, data);
+        apb_waits_allowed = 0;
+      end
+    join
+    if (apb_last_waits == 0 || !same_time(apb_last_end, apb_edge_m_time + PCLK_PERIOD))
+      fail("the read held by the APB reset did not complete in the first cycle after edge m");
+    if (data !== 32'h0) fail($sformatf("the read held by the APB reset returned %08h", data));
+    $display("a read held through the APB reset returned 0 after %0d wait states", apb_last_waits);
+    check_flag_from(0.0, 1'b1, "CLAMP_FLAG after the held read");
+
+    // Write 1 ending at edge k-2, which is applied
+    wait_quiet();
+    fork
+      apb_write(ADDR_CLAMP_FLAG, 32'h1);
+      begin
+        @(posedge pclk);
+        @(posedge pclk);
+        #1;
+        presetn_due_value = 1'b0;
+        presetn_offset_ps = 3000;
+      end
+    join
+    release_apb_reset();
+    if (!same_time(apb_last_write_end, apb_edge_k_time - 2.0 * PCLK_PERIOD)) fail("the clear write did not end at edge k-2");
+    wait_quiet();
+    check_flag_from(0.0, 1'b0, "CLAMP_FLAG after a clear ending at edge k-2");
+    $display("a clear ending at edge k-2 was applied");
+
+    // Set the flag again with the next clamping block
+    qp_end = second + 1;
+    wait (beat_offered[second]);
+    check_flag_from(beat_offer_time[second] + 3.0 * PCLK_PERIOD, 1'b1, $sformatf("CLAMP_FLAG after block %0d", second));
+
+    // Write 1 ending at edge k, which is dropped
+    wait_quiet();
+    presetn_due_value = 1'b0;
+    presetn_offset_ps = 3000;
+    apb_write(ADDR_CLAMP_FLAG, 32'h1);
+    release_apb_reset();
+    if (!same_time(apb_last_write_end, apb_edge_k_time)) fail("the clear write did not end at edge k");
+    wait_quiet();
+    check_flag_from(0.0, 1'b1, "CLAMP_FLAG after a clear ending at edge k");
+    $display("a clear ending at edge k was dropped");
+
+    // Write 1 through a reset, which is taken as a clear
+    fork
+      pulse_apb_reset();
+      begin
+        wait (apb_in_reset);
+        apb_waits_allowed = 12;
+        apb_write(ADDR_CLAMP_FLAG, 32'h1);
+        apb_waits_allowed = 0;
+      end
+    join
+    if (apb_last_waits == 0 || !same_time(apb_last_end, apb_edge_m_time + PCLK_PERIOD))
+      fail("the write held by the APB reset did not complete in the first cycle after edge m");
+    wait_quiet();
+    check_flag_from(0.0, 1'b0, "CLAMP_FLAG after a clear held through the APB reset");
+    $display("a clear held through the APB reset was applied");
+
+    // Finish the first slice, then enable the second
+    qp_end = total_blocks;
+    wait (coef_next >= 7 * slice_first_block[1]);
+    program_slice(1);
+    set_enable(1'b1);
+    slice_go_time[1] = apb_last_end + 4.0 * PCLK_PERIOD + 4.0 * clk_period;
+    wait_stream_done("eco_reset_apb");
+    clamp_expect = revision_has_flag;
+    check_status_idle(case_flags(), "eco_reset_apb end");
+  endtask
+
   // Misplace three flags of the first line
   task automatic misplace_flags();
     int line_beats = slice_width[0] / 2;
@@ -1497,12 +2096,25 @@
         pix_gap_pct = 10;
         coef_stall_pct = 10;
       end
+      "eco_quant": case_name = "eco_quant";
+      "eco_clamp_flag", "eco_clamp_clear": case_name = "eco_clamp";
+      "eco_reset_core", "eco_reset_apb": begin
+        case_name = "eco_clamp";
+        pix_gap_pct = 10;
+        coef_stall_pct = 10;
+      end
       default: fail($sformatf("unknown test %s", test_name));
     endcase
+
+    // Take the eco copy of a base case, which holds the same pixels and QPs coded by eco1 and eco2
+    if (revision_eco_levels && case_name inside {"stalls", "narrow", "edges", "inverse", "reset", "geometry"})
+      case_name = {"eco_", case_name};
     load_case(case_name);
     if (test_name == "apb") misplace_flags();
     if (test_name == "test_mode") compose_middle_row();
     cycle_limit = longint'(total_blocks) * 16 * 6 + 40000;
+    if (test_name == "eco_clamp_clear") cycle_limit = CLEAR_TRIALS * 2000 + 40000;
+    if (test_name == "eco_clamp_flag") cycle_limit = 200000;
 
     // Count the watchdog from the start of this run
     cycle_limit += cycle;
@@ -1533,6 +2145,10 @@
       "apb": run_apb();
       "random": run_random();
       "test_mode": run_test_mode();
+      "eco_clamp_flag": run_eco_clamp_flag();
+      "eco_clamp_clear": run_eco_clamp_clear();
+      "eco_reset_core": run_eco_reset_core();
+      "eco_reset_apb": run_eco_reset_apb();
       default: run_simple(test_name);
     endcase
   endtask
@@ -1578,6 +2194,8 @@
     programmed_width = 32'd8;
     programmed_height = 32'd2;
     for (int k = 0; k < SLICE_MAX; k++) slice_go_time[k] = 0.0;
+    masked_beats = 0;
+    flag_probe_collisions = 0;
   endtask
 
   // Main sequence
@@ -1587,8 +2205,18 @@
     void'($value$plusargs("period_ns=%f", clk_period));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("then=%s", then_name));
+    void'($value$plusargs("revision=%s", revision));
     void'($urandom(seed));
-    $display("run %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period);
+    case (revision)
+      "base": ;
+      "eco1": revision_eco_levels = 1'b1;
+      "eco2": begin
+        revision_eco_levels = 1'b1;
+        revision_has_flag = 1'b1;
+      end
+      default: fail($sformatf("unknown revision %s", revision));
+    endcase
+    $display("run %s, revision %s, seed %0d, clk period %0.3f ns", test_name, revision, seed, clk_period);
     if (then_name != "") $display("part 1 of 2: run %s, then run %s", test_name, then_name);
 
     choose_run();
