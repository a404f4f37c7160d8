--- a/rtl/dpp_regs.sv
+++ b/rtl/dpp_regs.sv
@@ -36,7 +36,7 @@
   input  logic [15:0] next_frame
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5A44_5003;
+  localparam logic [31:0] ID_VALUE = 32'h5A44_5004;
 
   localparam logic [7:0] ADDRESS_ID     = 8'h00;
   localparam logic [7:0] ADDRESS_CTRL   = 8'h01;
@@ -199,14 +199,10 @@
     .gated_clk(response_clk)
   );
 
-  always_ff @(posedge response_clk or negedge rst_n) begin
-    if (!rst_n) begin
-      resp_rdata <= '0;
-      resp_error <= 1'b0;
-    end else begin
-      resp_rdata <= response_rdata;
-      resp_error <= response_error;
-    end
+  // Leave the response without reset, so a clk_adc reset can't change it while the APB side takes it
+  always_ff @(posedge response_clk) begin
+    resp_rdata <= response_rdata;
+    resp_error <= response_error;
   end
 
   // Pass the table access on
