deliberate test bug: a failing test sets the bit of the next core

--- a/build/eco/src/rtl/ist_command.sv
+++ b/build/eco/src/rtl/ist_command.sv
@@ -574,7 +574,7 @@
       outcome_set[{1'b0, event_core}] = 1'b1;
     end
     if (event_valid && event_code == EVENT_FAIL) begin
-      outcome_set[{1'b1, event_core}] = 1'b1;
+      outcome_set[{1'b1, event_core + 2'd1}] = 1'b1;
     end
   end
 
