--- a/rtl/host_regs.sv
+++ b/rtl/host_regs.sv
@@ -159,7 +159,9 @@
   assign fe_en_a = fe_ctrl[0];
   assign fe_en_b = fe_ctrl[1];
   assign fe_gain_a = fe_ctrl[3:2];
-  assign fe_gain_b = fe_ctrl[5:4];
+  // band B's front end takes its gain step in Gray code
+  assign fe_gain_b[1] = fe_ctrl[5];
+  assign fe_gain_b[0] = fe_ctrl[5] ^ fe_ctrl[4];
   assign threshold = threshold_field;
   assign soft_shift = soft_shift_field;
   assign erase_thr = erase_thr_field;
