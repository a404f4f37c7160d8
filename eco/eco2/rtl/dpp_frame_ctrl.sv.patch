--- a/rtl/dpp_frame_ctrl.sv
+++ b/rtl/dpp_frame_ctrl.sv
@@ -8,6 +8,10 @@
   input  logic            scan_en,
   input  logic            frame_marker,
   input  logic            count_enable,
+  input  logic            single_request,
+  input  logic            load_request,
+  input  logic            load_busy,
+  output logic            single_taken,
   input  logic [ROWS-1:0] bank_clear_done,
   input  logic            overrun_clear,
   input  logic            record_done,
@@ -44,13 +48,23 @@
   logic       frame_begin;
   logic [2:0] next_slot;
 
+  logic       single_ready;
+  logic       count_or_single;
+
+  // A single-frame request waits while a load is on its way, from the request until LOAD falls, so its frame
+  // counts under the new table. It only ever opens a slot: a running frame without COUNT_EN stops rather than
+  // merge, and the request stays for a later marker.
+  assign single_ready = single_request && !load_request && !load_busy;
+  assign count_or_single = count_enable || single_ready;
+
   assign marker = frame_marker && ready;
   assign next_slot = current_slot + 1'b1;
-  assign frame_start = marker && !counting && count_enable && (records_waiting != 4'd8);
-  assign frame_stop = marker && counting && !count_enable;
-  assign frame_advance = marker && counting && count_enable && (records_waiting != 4'd7);
+  assign frame_start = marker && !counting && count_or_single && (records_waiting != 4'd8);
+  assign frame_stop = marker && counting && !count_enable && !(single_ready && (records_waiting != 4'd7));
+  assign frame_advance = marker && counting && count_or_single && (records_waiting != 4'd7);
   assign frame_merge = marker && counting && count_enable && (records_waiting == 4'd7);
   assign frame_begin = frame_start || frame_advance || frame_merge;
+  assign single_taken = single_ready && (frame_start || frame_advance);
 
   // The first frame after reset lands in slot 0
   always_ff @(posedge clk or negedge rst_n) begin
