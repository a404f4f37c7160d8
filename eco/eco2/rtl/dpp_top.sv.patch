--- a/rtl/dpp_top.sv
+++ b/rtl/dpp_top.sv
@@ -247,6 +247,10 @@
 
   // Frame control
   logic            count_enable;
+  logic            single_request;
+  logic            single_taken;
+  logic            load_request;
+  logic            load_busy;
   logic            overrun_clear;
   logic            record_done;
   logic            counting;
@@ -270,6 +274,10 @@
     .scan_en        (scan_en),
     .frame_marker   (cnt_frame),
     .count_enable   (count_enable),
+    .single_request (single_request),
+    .load_request   (load_request),
+    .load_busy      (load_busy),
+    .single_taken   (single_taken),
     .bank_clear_done(bank_clear_done),
     .overrun_clear  (overrun_clear),
     .record_done    (record_done),
@@ -378,8 +386,6 @@
   );
 
   // Calibration table
-  logic        load_request;
-  logic        load_busy;
   logic        table_start;
   logic        table_write;
   logic [7:0]  table_address;
@@ -438,6 +444,8 @@
     .table_done     (table_done),
     .table_rdata    (table_rdata),
     .count_enable   (count_enable),
+    .single_request (single_request),
+    .single_taken   (single_taken),
     .overrun_clear  (overrun_clear),
     .next_frame_write(next_frame_write),
     .next_frame_wdata(next_frame_wdata),
