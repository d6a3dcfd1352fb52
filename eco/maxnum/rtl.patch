--- a/rtl/lane_fp_unit.sv
+++ b/rtl/lane_fp_unit.sv
@@ -170,7 +170,9 @@
       end
     end
 
-    ncc_fp_lane u_lane (
+    ncc_fp_lane #(
+      .MAX_NUMBER (1'b1)
+    ) u_lane (
       .clk     (clk),
       .scan_en (scan_en),
       .enable  (slot_valid),
--- a/rtl/ncc_fp_add.sv
+++ b/rtl/ncc_fp_add.sv
@@ -1,6 +1,7 @@
 // Two-stage floating-point add and max with zero-flushed inputs and results.
 module ncc_fp_add #(
-  parameter int MANT_BITS = 23   // 23 for FP32, 7 for BF16
+  parameter int MANT_BITS  = 23,   // 23 for FP32, 7 for BF16
+  parameter bit MAX_NUMBER = 0     // MAX drops a single NaN input
 ) (
   input  logic                 clk,
   input  logic                 scan_en,
@@ -106,15 +107,25 @@
   logic             nan_out;
   logic             inf_out;
   logic             inf_sign;
+  logic             max_order_a;
   logic             max_pick_a;
   logic [WIDTH-1:0] max_value;
   logic             special;
   logic [WIDTH-1:0] special_value;
 
-  assign nan_out    = nan_a || nan_b || (!op_max && inf_a && inf_b && subtract);
-  assign inf_out    = !op_max && (inf_a || inf_b);
-  assign inf_sign   = inf_a ? sign_a : sign_b;
-  assign max_pick_a = subtract ? !sign_a : (sign_a ^ a_ge_b);
+  assign inf_out     = !op_max && (inf_a || inf_b);
+  assign inf_sign    = inf_a ? sign_a : sign_b;
+  assign max_order_a = subtract ? !sign_a : (sign_a ^ a_ge_b);
+
+  // maximumNumber: a NaN loses to any number, and only two NaNs give a NaN
+  if (MAX_NUMBER) begin : g_max_number
+    assign nan_out    = op_max ? (nan_a && nan_b) : (nan_a || nan_b || (inf_a && inf_b && subtract));
+    assign max_pick_a = nan_b || (!nan_a && max_order_a);
+  end else begin : g_max_nan
+    assign nan_out    = nan_a || nan_b || (!op_max && inf_a && inf_b && subtract);
+    assign max_pick_a = max_order_a;
+  end
+
   assign max_value  = max_pick_a ? {sign_a, exp_a, mant_a} : {sign_b, exp_b, mant_b};
   assign special    = nan_out || inf_out || op_max;
 
--- a/rtl/ncc_fp_lane.sv
+++ b/rtl/ncc_fp_lane.sv
@@ -1,5 +1,7 @@
 // FP adder lane: one FP32 or two BF16 adds or maxes a cycle, two stages deep.
-module ncc_fp_lane (
+module ncc_fp_lane #(
+  parameter bit MAX_NUMBER = 0     // FP MAX as maximumNumber
+) (
   input  logic        clk,
   input  logic        scan_en,
   input  logic        enable,
@@ -23,7 +25,8 @@
   assign wide_b = {b[31:16], b[15:0] & {16{~bf16}}};
 
   ncc_fp_add #(
-    .MANT_BITS (23)
+    .MANT_BITS  (23),
+    .MAX_NUMBER (MAX_NUMBER)
   ) u_wide (
     .clk     (clk),
     .scan_en (scan_en),
@@ -36,7 +39,8 @@
   );
 
   ncc_fp_add #(
-    .MANT_BITS (7)
+    .MANT_BITS  (7),
+    .MAX_NUMBER (MAX_NUMBER)
   ) u_low (
     .clk     (clk),
     .scan_en (scan_en),
