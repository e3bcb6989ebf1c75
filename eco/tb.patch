--- a/tb/guillemot_tb.sv
+++ b/tb/guillemot_tb.sv
@@ -163,7 +163,7 @@
         fail($sformatf("scan_out is %b in functional mode", scan_out));
       if ($realtime > front_end_settle
           && {fe_gain_b, fe_gain_a, fe_en_b, fe_en_a} !== front_end)
-        fail($sformatf("front-end pins %b, FE_CTRL holds %b",
+        fail($sformatf("front-end pins %b, expected %b from FE_CTRL",
                        {fe_gain_b, fe_gain_a, fe_en_b, fe_en_a}, front_end));
     end
   end
@@ -181,7 +181,7 @@
       rectangular_loaded = 1'b0;
     spi.write(address, word);
     if (address == FE_CTRL) begin
-      front_end = word[5:0];
+      front_end = {word[5], word[5] ^ word[4], word[3:0]};
       front_end_settle = spi.edge39_time + 100.0 + 6.0 * clk_period;
     end
   endtask
