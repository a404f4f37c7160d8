--- a/rtl/dpp_cluster.sv
+++ b/rtl/dpp_cluster.sv
@@ -5,6 +5,7 @@
 (
   input  logic                                  clk,
   input  logic                                  rst_n,
+  input  logic                                  scan_en,
   input  logic [PIXELS_PER_ROW-1:0]             own_valid,
   input  logic [PIXELS_PER_ROW*AMP_WIDTH-1:0]   own_amp,
   input  logic [PIXELS_PER_ROW*AMP_WIDTH-1:0]   above_amp,
@@ -21,28 +22,55 @@
   localparam int ROW_SUM_WIDTH = AMP_WIDTH + 2;
   localparam int TOTAL_WIDTH = AMP_WIDTH + 4;
 
+  // Each pixel's word loads on its own gated clock.
+  // verilator lint_off MULTIDRIVEN
   logic [P*AMP_WIDTH-1:0] own_amp_aligned;
+  // verilator lint_on MULTIDRIVEN
   logic [P-1:0] own_valid_aligned;
+  // verilator lint_off MULTIDRIVEN
   logic [P*AMP_WIDTH-1:0] history [3][AGES-1];
+  // verilator lint_on MULTIDRIVEN
   logic [P*AMP_WIDTH-1:0] window [3][AGES];
   logic [P-1:0] center_valid;
+  logic [P-1:0] occupied [3][AGES];
   logic [AMP_WIDTH-1:0] coincident [3][P+2];
   logic [P-1:0] candidate;
-  logic [ROW_SUM_WIDTH-1:0] row_sum [3][P];
+  // Each pixel's sums load on a gated clock of their own. A packed array keeps
+  // them registers, where an unpacked one reads as a memory with four clocks.
+  // verilator lint_off MULTIDRIVEN
+  logic [2:0][P-1:0][ROW_SUM_WIDTH-1:0] row_sum;
+  // verilator lint_on MULTIDRIVEN
 
   // Delay the own row to meet the neighbours' input registers
   // The own row comes from the exchange registers, one cycle behind the peak
   // registers. Amplitudes are zero without an event, so they double as valid bits.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      own_amp_aligned <= '0;
       own_valid_aligned <= '0;
     end else begin
-      own_amp_aligned <= own_amp;
       own_valid_aligned <= own_valid;
     end
   end
 
+  for (genvar column = 0; column < P; column++) begin : g_aligned
+    logic aligned_clk;
+
+    dpp_clock_gate u_aligned_gate (
+      .clk       (clk),
+      .enable    (own_valid[column] | own_valid_aligned[column] | !rst_n),
+      .scan_en   (scan_en),
+      .gated_clk (aligned_clk)
+    );
+
+    always_ff @(posedge aligned_clk or negedge rst_n) begin
+      if (!rst_n) begin
+        own_amp_aligned[column*AMP_WIDTH +: AMP_WIDTH] <= '0;
+      end else begin
+        own_amp_aligned[column*AMP_WIDTH +: AMP_WIDTH] <= own_amp[column*AMP_WIDTH +: AMP_WIDTH];
+      end
+    end
+  end
+
   // Keep three samples of each row
   assign window[ABOVE][0] = above_amp;
   assign window[OWN][0] = own_amp_aligned;
@@ -56,19 +84,54 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      for (int row = 0; row < 3; row++) begin
-        for (int age = 0; age < AGES - 1; age++) begin
-          history[row][age] <= '0;
-        end
-      end
       center_valid <= '0;
     end else begin
-      for (int row = 0; row < 3; row++) begin
-        for (int age = 0; age < AGES - 1; age++) begin
-          history[row][age] <= window[row][age];
+      center_valid <= own_valid_aligned;
+    end
+  end
+
+  // Flag the window words that hold an event
+  // The own row's two newer ages have valid bits. Elsewhere a word holds an
+  // event exactly when it is nonzero, since a peak amplitude is at least 1.
+  for (genvar row = 0; row < 3; row++) begin : g_occupied
+    for (genvar age = 0; age < AGES; age++) begin : g_age
+      for (genvar column = 0; column < P; column++) begin : g_column
+        if (row == OWN && age == 0) begin : g_valid
+          assign occupied[row][age][column] = own_valid_aligned[column];
+        end else if (row == OWN && age == 1) begin : g_center
+          assign occupied[row][age][column] = center_valid[column];
+        end else begin : g_word
+          assign occupied[row][age][column] = |window[row][age][column*AMP_WIDTH +: AMP_WIDTH];
+        end
+      end
+    end
+  end
+
+  // Clock each history word while an event enters or leaves it
+  // A closed gate holds 0 where the word would load 0, so the window reads
+  // as if every word were clocked in every cycle. The gates of the aligned
+  // and history words are also open in reset, so that the words take their
+  // reset at a clock edge in a simulator that sees no falling edge of rst_n.
+  for (genvar row = 0; row < 3; row++) begin : g_history
+    for (genvar age = 0; age < AGES - 1; age++) begin : g_age
+      for (genvar column = 0; column < P; column++) begin : g_column
+        logic history_clk;
+
+        dpp_clock_gate u_history_gate (
+          .clk       (clk),
+          .enable    (occupied[row][age][column] | occupied[row][age+1][column] | !rst_n),
+          .scan_en   (scan_en),
+          .gated_clk (history_clk)
+        );
+
+        always_ff @(posedge history_clk or negedge rst_n) begin
+          if (!rst_n) begin
+            history[row][age][column*AMP_WIDTH +: AMP_WIDTH] <= '0;
+          end else begin
+            history[row][age][column*AMP_WIDTH +: AMP_WIDTH] <= window[row][age][column*AMP_WIDTH +: AMP_WIDTH];
+          end
         end
       end
-      center_valid <= own_valid_aligned;
     end
   end
 
@@ -92,6 +155,7 @@
     localparam int RIGHT = column + 2;
     logic [AMP_WIDTH-1:0] center;
     logic [7:0] beaten;
+    logic sum_clk;
 
     assign center = window[OWN][1][column*AMP_WIDTH +: AMP_WIDTH];
 
@@ -113,7 +177,16 @@
       end
     end
 
-    always_ff @(posedge clk) begin
+    // Load the row sums only for a center event
+    // They are read only after a candidate, which loads in the same cycle.
+    dpp_clock_gate u_sum_gate (
+      .clk       (clk),
+      .enable    (center_valid[column]),
+      .scan_en   (scan_en),
+      .gated_clk (sum_clk)
+    );
+
+    always_ff @(posedge sum_clk) begin
       row_sum[ABOVE][column] <= ROW_SUM_WIDTH'(coincident[ABOVE][LEFT]) + ROW_SUM_WIDTH'(coincident[ABOVE][SELF]) + ROW_SUM_WIDTH'(coincident[ABOVE][RIGHT]);
       row_sum[OWN][column] <= ROW_SUM_WIDTH'(coincident[OWN][LEFT]) + ROW_SUM_WIDTH'(center) + ROW_SUM_WIDTH'(coincident[OWN][RIGHT]);
       row_sum[BELOW][column] <= ROW_SUM_WIDTH'(coincident[BELOW][LEFT]) + ROW_SUM_WIDTH'(coincident[BELOW][SELF]) + ROW_SUM_WIDTH'(coincident[BELOW][RIGHT]);
@@ -123,6 +196,7 @@
   // Sum the rows and clip the energy to 16 bits
   for (genvar column = 0; column < P; column++) begin : g_energy
     logic [TOTAL_WIDTH-1:0] total;
+    logic energy_clk;
 
     assign total = TOTAL_WIDTH'(row_sum[ABOVE][column]) + TOTAL_WIDTH'(row_sum[OWN][column]) + TOTAL_WIDTH'(row_sum[BELOW][column]);
 
@@ -134,7 +208,15 @@
       end
     end
 
-    always_ff @(posedge clk) begin
+    // Load the energy only for a candidate, whose max_valid reads it
+    dpp_clock_gate u_energy_gate (
+      .clk       (clk),
+      .enable    (candidate[column]),
+      .scan_en   (scan_en),
+      .gated_clk (energy_clk)
+    );
+
+    always_ff @(posedge energy_clk) begin
       energy[column*AMP_WIDTH +: AMP_WIDTH] <= (total > TOTAL_WIDTH'({AMP_WIDTH{1'b1}})) ? {AMP_WIDTH{1'b1}} : total[AMP_WIDTH-1:0];
     end
   end
