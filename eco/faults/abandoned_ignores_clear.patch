deliberate test bug: the outcome clear leaves the abandoned-test flags alone

--- a/build/change/src/rtl/ist_command.sv
+++ b/build/change/src/rtl/ist_command.sv
@@ -603,7 +603,7 @@
     if (!rst_n) begin
       abandoned <= '0;
     end else if (outcome_clear || abandon_set != '0) begin
-      abandoned <= (abandoned & ~{4{outcome_clear}}) | abandon_set;
+      abandoned <= abandoned | abandon_set;
     end
   end
 
