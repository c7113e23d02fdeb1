deliberate test bug: ID[15:8] still reads 2

--- a/build/change/src/rtl/ist_command.sv
+++ b/build/change/src/rtl/ist_command.sv
@@ -116,7 +116,7 @@
   localparam logic [3:0] REG_RETRY_DELAY     = 4'd6;
   localparam logic [3:0] REG_LAST_RESULT     = 4'd7;
 
-  localparam logic [63:0] ID_VALUE = {32'd0, 16'h1570, 8'd3, 8'(IST_DESCRIPTORS)};
+  localparam logic [63:0] ID_VALUE = {32'd0, 16'h1570, 8'd2, 8'(IST_DESCRIPTORS)};
 
   // Scheduler event codes
   localparam logic [3:0] EVENT_PASS = 4'd1;
