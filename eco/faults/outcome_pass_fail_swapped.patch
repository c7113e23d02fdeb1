deliberate test bug: a pass sets the fail bit of its core

--- a/build/eco/src/rtl/ist_command.sv
+++ b/build/eco/src/rtl/ist_command.sv
@@ -571,7 +571,7 @@
   always_comb begin
     outcome_set = '0;
     if (event_valid && event_code == EVENT_PASS) begin
-      outcome_set[{1'b0, event_core}] = 1'b1;
+      outcome_set[{1'b1, event_core}] = 1'b1;
     end
     if (event_valid && event_code == EVENT_FAIL) begin
       outcome_set[{1'b1, event_core}] = 1'b1;
