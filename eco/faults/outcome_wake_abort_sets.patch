deliberate test bug: a wake abort sets the pass bit of its core

--- a/build/eco/src/rtl/ist_command.sv
+++ b/build/eco/src/rtl/ist_command.sv
@@ -570,7 +570,7 @@
   // stalled fabric never hides an outcome. A set in the cycle of the clear wins over the clear.
   always_comb begin
     outcome_set = '0;
-    if (event_valid && event_code == EVENT_PASS) begin
+    if (event_valid && (event_code == EVENT_PASS || event_code == 4'd3)) begin
       outcome_set[{1'b0, event_core}] = 1'b1;
     end
     if (event_valid && event_code == EVENT_FAIL) begin
