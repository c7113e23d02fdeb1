deliberate test bug: the core-domain reset leaves the abandoned-test flags as they are

--- a/build/change/src/rtl/ist_command.sv
+++ b/build/change/src/rtl/ist_command.sv
@@ -599,10 +599,8 @@
     end
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      abandoned <= '0;
-    end else if (outcome_clear || abandon_set != '0) begin
+  always_ff @(posedge clk) begin
+    if (outcome_clear || abandon_set != '0) begin
       abandoned <= (abandoned & ~{4{outcome_clear}}) | abandon_set;
     end
   end
