ECO revision eco2: sticky clamp flag

diff -ruN a/rtl/apb_regs.sv b/rtl/apb_regs.sv
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -20,7 +20,8 @@
   output logic        clear_qp_range,
   input  logic        status_busy,
   input  logic        status_flag_err,
-  input  logic        status_qp_range
+  input  logic        status_qp_range,
+  input  logic        clamp_event
 );
 
   localparam logic [2:0] INDEX_CTRL       = 3'd0;
@@ -41,18 +42,20 @@
   logic [12:0] reg_height;
   logic        pending_clear_flag;
   logic        pending_clear_qp;
+  logic        pending_clear_clamp;
 
   logic        shadow_enable;
   logic [12:0] shadow_width;
   logic [12:0] shadow_height;
   logic        shadow_clear_flag;
   logic        shadow_clear_qp;
+  logic        shadow_clear_clamp;
 
   logic        req;
   logic        push_pending;
   logic        ack_sync;
   logic        loaded_sync;
-  logic [2:0]  status_sync;
+  logic [3:0]  status_sync;
 
   // Decode the address
   logic [2:0] index;
@@ -78,8 +81,8 @@
       INDEX_CTRL:       read_value[0] = reg_enable;
       INDEX_WIDTH:      read_value[12:0] = reg_width;
       INDEX_HEIGHT:     read_value[12:0] = reg_height;
-      INDEX_STATUS:     read_value[2:0] = status_sync;
-      INDEX_CLAMP_FLAG: read_value = '0;
+      INDEX_STATUS:     read_value[2:0] = status_sync[2:0];
+      INDEX_CLAMP_FLAG: read_value[0] = status_sync[3];
       INDEX_ID:         read_value = ID_VALUE;
       default:          read_value = '0;
     endcase
@@ -132,8 +135,10 @@
 
   // Update registers
   logic clear_write;
+  logic clamp_write;
 
   assign clear_write = write_ok && (index == INDEX_STATUS_CLR);
+  assign clamp_write = write_ok && (index == INDEX_CLAMP_FLAG);
 
   always_ff @(posedge pclk) begin
     if (!apb_rst_n) begin
@@ -161,7 +166,7 @@
   assign settings_differ = (reg_enable != shadow_enable) || (reg_width != shadow_width) ||
                            (reg_height != shadow_height);
   assign start_push      = idle && (push_pending || !loaded_sync || settings_differ ||
-                                    pending_clear_flag || pending_clear_qp);
+                                    pending_clear_flag || pending_clear_qp || pending_clear_clamp);
 
   always_ff @(posedge pclk) begin
     if (!apb_rst_n) begin
@@ -169,11 +174,13 @@
       push_pending       <= 1'b1;
       pending_clear_flag <= 1'b0;
       pending_clear_qp   <= 1'b0;
+      pending_clear_clamp <= 1'b0;
       shadow_enable      <= 1'b0;
       shadow_width       <= WIDTH_MIN;
       shadow_height      <= HEIGHT_MIN;
       shadow_clear_flag  <= 1'b0;
       shadow_clear_qp    <= 1'b0;
+      shadow_clear_clamp <= 1'b0;
     end else begin
       if (start_push) begin
         req               <= 1'b1;
@@ -183,6 +190,7 @@
         shadow_height     <= reg_height;
         shadow_clear_flag <= pending_clear_flag;
         shadow_clear_qp   <= pending_clear_qp;
+        shadow_clear_clamp <= pending_clear_clamp;
       end else if (req && ack_sync) begin
         req <= 1'b0;
       end
@@ -194,6 +202,11 @@
         pending_clear_flag <= 1'b0;
         pending_clear_qp   <= 1'b0;
       end
+
+      if (clamp_write)
+        pending_clear_clamp <= apb_pwdata[0] || (pending_clear_clamp && !start_push);
+      else if (start_push)
+        pending_clear_clamp <= 1'b0;
     end
   end
 
@@ -202,6 +215,8 @@
   logic ack;
   logic loaded;
   logic capture;
+  logic clear_clamp;
+  logic clamp_flag;
 
   sync_2ff #(.WIDTH(1)) u_req_sync (
     .clk (clk),
@@ -211,7 +226,9 @@
 
   assign capture = req_sync && !ack;
 
-  // Capture settings in the core
+  // Capture settings in the core and keep the clamp flag
+  // A clamp event in the cycle of the clear pulse keeps the flag set, because software cannot have read that
+  // clamp yet.
   always_ff @(posedge clk) begin
     if (!core_rst_n) begin
       ack            <= 1'b0;
@@ -221,10 +238,14 @@
       cfg_height     <= HEIGHT_MIN;
       clear_flag_err <= 1'b0;
       clear_qp_range <= 1'b0;
+      clear_clamp    <= 1'b0;
+      clamp_flag     <= 1'b0;
     end else begin
       ack            <= req_sync;
       clear_flag_err <= capture && shadow_clear_flag;
       clear_qp_range <= capture && shadow_clear_qp;
+      clear_clamp    <= capture && shadow_clear_clamp;
+      clamp_flag     <= clamp_event || (clamp_flag && !clear_clamp);
       if (capture) begin
         loaded     <= 1'b1;
         cfg_enable <= shadow_enable;
@@ -241,9 +262,9 @@
     .q   ({loaded_sync, ack_sync})
   );
 
-  sync_2ff #(.WIDTH(3)) u_status_sync (
+  sync_2ff #(.WIDTH(4)) u_status_sync (
     .clk (pclk),
-    .d   ({status_qp_range, status_flag_err, status_busy}),
+    .d   ({clamp_flag, status_qp_range, status_flag_err, status_busy}),
     .q   (status_sync)
   );
 
diff -ruN a/rtl/recon.sv b/rtl/recon.sv
--- a/rtl/recon.sv
+++ b/rtl/recon.sv
@@ -26,7 +26,8 @@
   output logic                  wr_req,
 
   output logic                  clamp_valid,
-  output logic [15:0]           clamp_bits
+  output logic [15:0]           clamp_bits,
+  output logic                  clamp_event
 );
 
   logic signed [10:0] pred_store [3][2][8];
@@ -197,14 +198,17 @@
     clamp16 <= clamped;
   end
 
-  // Advance stage control
+  // Advance stage control and flag clamping components
+  // The clamp event runs on the free clock a cycle after the clamp bits load, once for each component that clamps.
   always_ff @(posedge clk) begin
     if (!core_rst_n) begin
       clamp_v16 <= 1'b0;
       cg_done <= 1'b0;
+      clamp_event <= 1'b0;
     end else begin
       clamp_v16 <= inv_valid;
       cg_done <= rec_load[2];
+      clamp_event <= clamp_v16 && (clamp16 != '0);
     end
   end
 
diff -ruN a/rtl/recon_loop.sv b/rtl/recon_loop.sv
--- a/rtl/recon_loop.sv
+++ b/rtl/recon_loop.sv
@@ -25,7 +25,8 @@
   output logic         lvl_eos,
 
   output logic         clamp_valid,
-  output logic [15:0]  clamp_bits
+  output logic [15:0]  clamp_bits,
+  output logic         clamp_event
 );
 
   logic [8:0]            launch_col;
@@ -308,7 +309,8 @@
     .latest_dc      (latest_dc),
     .wr_req         (wr_req),
     .clamp_valid    (clamp_valid),
-    .clamp_bits     (clamp_bits)
+    .clamp_bits     (clamp_bits),
+    .clamp_event    (clamp_event)
   );
 
 endmodule
diff -ruN a/rtl/vdcm_enc.sv b/rtl/vdcm_enc.sv
--- a/rtl/vdcm_enc.sv
+++ b/rtl/vdcm_enc.sv
@@ -69,6 +69,7 @@
   logic        status_busy;
   logic        status_flag_err;
   logic        status_qp_range;
+  logic        clamp_event;
 
   apb_regs u_apb_regs (
     .pclk            (pclk),
@@ -90,7 +91,8 @@
     .clear_qp_range  (clear_qp_range),
     .status_busy     (status_busy),
     .status_flag_err (status_flag_err),
-    .status_qp_range (status_qp_range)
+    .status_qp_range (status_qp_range),
+    .clamp_event     (clamp_event)
   );
 
   // Take pixels into the line buffer
@@ -252,7 +254,8 @@
     .lvl_sos     (lvl_sos),
     .lvl_eos     (lvl_eos),
     .clamp_valid (clamp_valid),
-    .clamp_bits  (clamp_bits)
+    .clamp_bits  (clamp_bits),
+    .clamp_event (clamp_event)
   );
 
   // Pack and queue coefficients
