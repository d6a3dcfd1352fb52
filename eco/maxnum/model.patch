--- a/model/ncc_model_pkg.sv
+++ b/model/ncc_model_pkg.sv
@@ -133,8 +133,14 @@
 
     x = fp_flush(a);
     y = fp_flush(b);
-    if (fp_is_nan(x) || fp_is_nan(y))
+
+    // maximumNumber: a single NaN gives the other input, and two NaNs the canonical NaN
+    if (fp_is_nan(x) && fp_is_nan(y))
       return FP32_QNAN;
+    if (fp_is_nan(x))
+      return y;
+    if (fp_is_nan(y))
+      return x;
 
     // Map each value to an unsigned key in value order, which puts -0 just below +0.
     x_key = x[31] ? ~x : {1'b1, x[30:0]};
