deliberate test bug: an abandoned test marks the next core

--- a/build/change/src/rtl/ist_command.sv
+++ b/build/change/src/rtl/ist_command.sv
@@ -595,7 +595,7 @@
   always_comb begin
     abandon_set = '0;
     if (event_valid && (event_code == EVENT_WAKE_ABORT || event_code == EVENT_QUIESCE_TIMEOUT)) begin
-      abandon_set[event_core] = 1'b1;
+      abandon_set[event_core + 2'd1] = 1'b1;
     end
   end
 
