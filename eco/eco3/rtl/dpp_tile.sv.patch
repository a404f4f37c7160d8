--- a/rtl/dpp_tile.sv
+++ b/rtl/dpp_tile.sv
@@ -16,9 +16,12 @@
   input  logic [CAL_DATA_WIDTH-1:0]             cal_data,
 
   output logic [PIXELS_PER_ROW-1:0]             xw_valid,
+  // Each pixel's word of the exchange and window registers loads on its own gated clock.
+  // verilator lint_off MULTIDRIVEN
   output logic [PIXELS_PER_ROW*AMP_WIDTH-1:0]   xw_amp,
   output logic [PIXELS_PER_ROW-1:0]             xe_valid,
   output logic [PIXELS_PER_ROW*AMP_WIDTH-1:0]   xe_amp,
+  // verilator lint_on MULTIDRIVEN
   input  logic [PIXELS_PER_ROW-1:0]             nw_valid,
   input  logic [PIXELS_PER_ROW*AMP_WIDTH-1:0]   nw_amp,
   input  logic [PIXELS_PER_ROW-1:0]             ne_valid,
@@ -55,15 +58,19 @@
   logic [CAL_PIXEL_WIDTH-1:0] cal_pixel_in;
   logic [CAL_WORD_WIDTH-1:0] cal_word_in;
   logic [CAL_DATA_WIDTH-1:0] cal_data_in;
+  // verilator lint_off MULTIDRIVEN
   logic [P*AMP_WIDTH-1:0] above_amp;
   logic [P*AMP_WIDTH-1:0] below_amp;
+  // verilator lint_on MULTIDRIVEN
 
   logic [P-1:0] event_valid;
   logic [P*AMP_WIDTH-1:0] event_amp;
   logic [P-1:0] own_valid;
   logic [P*AMP_WIDTH-1:0] own_amp;
   logic [P-1:0] max_valid;
+  // verilator lint_off MULTIDRIVEN
   logic [P*AMP_WIDTH-1:0] energy;
+  // verilator lint_on MULTIDRIVEN
   logic [P-1:0] count_valid;
   logic [P*BIN_WIDTH-1:0] count_bin;
   logic [P-1:0] count_valid_delay [COUNT_ALIGN+1];
@@ -99,14 +106,40 @@
 
   // Register the neighbour rows' events
   // Amplitudes are cleared where no event is flagged, so that the cluster
-  // summer can treat a zero amplitude as no event.
-  always_ff @(posedge clk_adc or negedge rst_adc_n) begin
-    if (!rst_adc_n) begin
-      above_amp <= '0;
-      below_amp <= '0;
-    end else begin
-      for (int column = 0; column < P; column++) begin
+  // summer can treat a zero amplitude as no event. Each word is clocked only
+  // while an event enters or holds it, so it still reads 0 in every other cycle.
+  // The gates are also open in reset, so that the words take their reset at a
+  // clock edge in a simulator that sees no falling edge of rst_adc_n.
+  for (genvar column = 0; column < P; column++) begin : g_neighbour
+    logic above_clk;
+    logic below_clk;
+
+    dpp_clock_gate u_above_gate (
+      .clk       (clk_adc),
+      .enable    (nw_valid[column] | (|above_amp[column*AMP_WIDTH +: AMP_WIDTH]) | !rst_adc_n),
+      .scan_en   (scan_en),
+      .gated_clk (above_clk)
+    );
+
+    dpp_clock_gate u_below_gate (
+      .clk       (clk_adc),
+      .enable    (ne_valid[column] | (|below_amp[column*AMP_WIDTH +: AMP_WIDTH]) | !rst_adc_n),
+      .scan_en   (scan_en),
+      .gated_clk (below_clk)
+    );
+
+    always_ff @(posedge above_clk or negedge rst_adc_n) begin
+      if (!rst_adc_n) begin
+        above_amp[column*AMP_WIDTH +: AMP_WIDTH] <= '0;
+      end else begin
         above_amp[column*AMP_WIDTH +: AMP_WIDTH] <= nw_valid[column] ? nw_amp[column*AMP_WIDTH +: AMP_WIDTH] : '0;
+      end
+    end
+
+    always_ff @(posedge below_clk or negedge rst_adc_n) begin
+      if (!rst_adc_n) begin
+        below_amp[column*AMP_WIDTH +: AMP_WIDTH] <= '0;
+      end else begin
         below_amp[column*AMP_WIDTH +: AMP_WIDTH] <= ne_valid[column] ? ne_amp[column*AMP_WIDTH +: AMP_WIDTH] : '0;
       end
     end
@@ -172,14 +205,48 @@
   always_ff @(posedge clk_adc or negedge rst_adc_n) begin
     if (!rst_adc_n) begin
       xw_valid <= '0;
-      xw_amp <= '0;
       xe_valid <= '0;
-      xe_amp <= '0;
     end else begin
       xw_valid <= event_valid;
-      xw_amp <= event_amp;
       xe_valid <= event_valid;
-      xe_amp <= event_amp;
+    end
+  end
+
+  // Clock each amplitude word while an event enters or leaves it
+  // The channel clears its amplitude without an event, so a closed gate
+  // holds the 0 that the word would load. The gates are open in reset too.
+  for (genvar column = 0; column < P; column++) begin : g_exchange
+    logic west_clk;
+    logic east_clk;
+
+    dpp_clock_gate u_west_gate (
+      .clk       (clk_adc),
+      .enable    (event_valid[column] | xw_valid[column] | !rst_adc_n),
+      .scan_en   (scan_en),
+      .gated_clk (west_clk)
+    );
+
+    dpp_clock_gate u_east_gate (
+      .clk       (clk_adc),
+      .enable    (event_valid[column] | xe_valid[column] | !rst_adc_n),
+      .scan_en   (scan_en),
+      .gated_clk (east_clk)
+    );
+
+    always_ff @(posedge west_clk or negedge rst_adc_n) begin
+      if (!rst_adc_n) begin
+        xw_amp[column*AMP_WIDTH +: AMP_WIDTH] <= '0;
+      end else begin
+        xw_amp[column*AMP_WIDTH +: AMP_WIDTH] <= event_amp[column*AMP_WIDTH +: AMP_WIDTH];
+      end
+    end
+
+    always_ff @(posedge east_clk or negedge rst_adc_n) begin
+      if (!rst_adc_n) begin
+        xe_amp[column*AMP_WIDTH +: AMP_WIDTH] <= '0;
+      end else begin
+        xe_amp[column*AMP_WIDTH +: AMP_WIDTH] <= event_amp[column*AMP_WIDTH +: AMP_WIDTH];
+      end
     end
   end
 
@@ -197,6 +264,7 @@
   dpp_cluster u_cluster (
     .clk       (clk_adc),
     .rst_n     (rst_adc_n),
+    .scan_en   (scan_en),
     .own_valid (own_valid),
     .own_amp   (own_amp),
     .above_amp (above_amp),
