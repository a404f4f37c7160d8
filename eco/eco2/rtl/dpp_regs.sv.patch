--- a/rtl/dpp_regs.sv
+++ b/rtl/dpp_regs.sv
@@ -22,6 +22,8 @@
   input  logic        table_done,
   input  logic [31:0] table_rdata,
   output logic        count_enable,
+  output logic        single_request,
+  input  logic        single_taken,
   output logic        overrun_clear,
   output logic        next_frame_write,
   output logic [15:0] next_frame_wdata,
@@ -34,7 +36,7 @@
   input  logic [15:0] next_frame
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5A44_5002;
+  localparam logic [31:0] ID_VALUE = 32'h5A44_5003;
 
   localparam logic [7:0] ADDRESS_ID     = 8'h00;
   localparam logic [7:0] ADDRESS_CTRL   = 8'h01;
@@ -109,6 +111,7 @@
       ADDRESS_CTRL: begin
         register_rdata[0] = count_enable;
         register_rdata[1] = load_busy;
+        register_rdata[2] = single_request;
       end
       ADDRESS_STATUS: begin
         register_rdata[0]     = ready;
@@ -230,6 +233,17 @@
     end
   end
 
+  // Hold a single-frame request until frame control opens its frame
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      single_request <= 1'b0;
+    end else if (single_request) begin
+      single_request <= !single_taken;
+    end else begin
+      single_request <= write_ctrl && command_wdata[2];
+    end
+  end
+
   // Pass a NEXT_FRAME write on
   assign next_frame_write = register_done && command_write && (command_address[7:0] == ADDRESS_NEXT_FRAME) && is_register;
   assign next_frame_wdata = command_wdata[15:0];
