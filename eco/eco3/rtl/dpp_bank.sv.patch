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
 
@@ -133,6 +142,7 @@
   logic                          credit_free;
   logic                          fifo_pop;
   logic                          read_grant;
+  logic                          read_clk;
 
   // Return a credit in the cycle of its pop, so that four entries keep a bank streaming one word per cycle
   assign credit_free = (credits != 3'd0) || fifo_pop;
@@ -140,7 +150,17 @@
   // Read only when no lane holds an event, so that every event of the slot has issued before the slot's first read
   assign read_grant = reading && !(|lane_valid) && credit_free;
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  // Clock the read sequence only when it starts or steps, and in reset
+  // The gate stays open in reset so that reading and read_index take their
+  // reset at a clock edge in a simulator that sees no falling edge of rst_n.
+  dpp_clock_gate u_read_gate (
+    .clk      (clk),
+    .enable   (read_start || read_grant || !rst_n),
+    .scan_en  (scan_en),
+    .gated_clk(read_clk)
+  );
+
+  always_ff @(posedge read_clk or negedge rst_n) begin
     if (!rst_n) begin
       reading    <= 1'b0;
       read_index <= '0;
@@ -153,7 +173,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge read_clk) begin
     if (read_start) begin
       reading_slot <= read_slot;
     end
@@ -304,13 +324,30 @@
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
