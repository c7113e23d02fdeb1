deliberate test bug: the events-lost clear, not the outcome clear, clears the abandoned-test flags

--- a/build/change/src/rtl/ist_command.sv
+++ b/build/change/src/rtl/ist_command.sv
@@ -602,8 +602,8 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       abandoned <= '0;
-    end else if (outcome_clear || abandon_set != '0) begin
-      abandoned <= (abandoned & ~{4{outcome_clear}}) | abandon_set;
+    end else if (lost_clear || abandon_set != '0) begin
+      abandoned <= (abandoned & ~{4{lost_clear}}) | abandon_set;
     end
   end
 
