--- a/rtl/dpp_regs.sv
+++ b/rtl/dpp_regs.sv
@@ -36,7 +36,7 @@
   input  logic [15:0] next_frame
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5A44_5003;
+  localparam logic [31:0] ID_VALUE = 32'h5A44_5004;
 
   localparam logic [7:0] ADDRESS_ID     = 8'h00;
   localparam logic [7:0] ADDRESS_CTRL   = 8'h01;
