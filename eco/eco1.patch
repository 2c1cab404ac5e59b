ECO revision eco1: chroma AC rounding offset

diff -ruN a/rtl/quant.sv b/rtl/quant.sv
--- a/rtl/quant.sv
+++ b/rtl/quant.sv
@@ -48,6 +48,9 @@
   logic signed [26:0] offset_ac_neg;
   logic signed [26:0] offset_dc_pos;
   logic signed [26:0] offset_dc_neg;
+  logic               chroma_row;
+  logic signed [26:0] offset_sixth_pos;
+  logic signed [26:0] offset_sixth_neg;
 
   logic               v9;
   logic [1:0]         c9;
@@ -92,12 +95,20 @@
       shift_lane[k] <= qp_div;
     end
     keep_mask <= ~((18'd1 << qp_div) - 18'd1);
-    offset_ac_pos <= 27'(OFFSET_THIRD[qp_div]);
-    offset_ac_neg <= 27'(step - 27'd1 - 27'(OFFSET_THIRD[qp_div]));
     offset_dc_pos <= 27'(OFFSET_THIRD[qp_div]);
     offset_dc_neg <= 27'(step - 27'd1 - 27'(OFFSET_THIRD[qp_div]));
   end
 
+  // Choose the AC offset of the row
+  // Chroma AC positions take a sixth of the step, which is the third shifted right by one bit. It is formed from
+  // the DC offset registers, because the base netlist merged the equal AC registers into them. The two base
+  // offsets add up to 2^s - 1 and share no bit, so their OR is the mask for the negative sixth.
+  assign chroma_row = (coef_comp != 2'd0);
+  assign offset_sixth_pos = offset_dc_pos >>> 1;
+  assign offset_sixth_neg = (offset_dc_pos | offset_dc_neg) & ~offset_sixth_pos;
+  assign offset_ac_pos = chroma_row ? offset_sixth_pos : offset_dc_pos;
+  assign offset_ac_neg = chroma_row ? offset_sixth_neg : offset_dc_neg;
+
   // Reduce the partial products and the offset to carry-save form
   clk_gate u_gate_r9 (
     .clk     (clk),
