--- a/rtl/dpp_top.sv
+++ b/rtl/dpp_top.sv
@@ -50,11 +50,13 @@
   );
 
   // Tell the APB side whether the clk_adc logic is out of reset
-  dpp_reset_sync u_adc_status_sync (
-    .clk      (apb_pclk),
-    .rst_in_n (rst_adc_sync_n),
-    .scan_mode(scan_mode),
-    .rst_out_n(adc_running)
+  // The status passes as data, so the slave sees it change only at its own edges, when the reset asserts as well
+  // as when it ends. It has no reset, because an APB reset must not hide a running clk_adc domain.
+  dpp_sync u_adc_status_sync (
+    .clk     (apb_pclk),
+    .rst_n   (1'b1),
+    .data_in (rst_adc_sync_n),
+    .data_out(adc_running)
   );
 
   // Feeders
