--- a/rtl/dpp_bank.sv
+++ b/rtl/dpp_bank.sv
@@ -26,6 +26,7 @@
   // Input stage
   logic [P-1:0]   event_valid;
   logic [3*P-1:0] event_bin;
+  logic           bin_clk;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -35,7 +36,15 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  // Load the bins only with an event, since a lane reads its bin only under event_valid
+  dpp_clock_gate u_bin_gate (
+    .clk      (clk),
+    .enable   (|cnt_valid),
+    .scan_en  (scan_en),
+    .gated_clk(bin_clk)
+  );
+
+  always_ff @(posedge bin_clk) begin
     event_bin <= cnt_bin;
   end
 
@@ -304,13 +313,30 @@
   // Post-reset clear
   logic       clearing;
   logic [7:0] clear_address;
+  logic       clear_clk;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      clearing      <= 1'b1;
-      clear_address <= '0;
+      clearing <= 1'b1;
     end else if (clearing) begin
-      clearing      <= (clear_address != 8'hFF);
+      clearing <= (clear_address != 8'hFF);
+    end
+  end
+
+  // Step the clear address only while the clear runs
+  // clearing itself stays on the free clock, because a simulator that sees no falling edge of rst_n
+  // sets it only at a clock edge in reset, and the gate would then never open.
+  dpp_clock_gate u_clear_gate (
+    .clk      (clk),
+    .enable   (clearing),
+    .scan_en  (scan_en),
+    .gated_clk(clear_clk)
+  );
+
+  always_ff @(posedge clear_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      clear_address <= '0;
+    end else begin
       clear_address <= clear_address + 1'b1;
     end
   end
