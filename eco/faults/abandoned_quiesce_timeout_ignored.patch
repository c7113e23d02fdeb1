deliberate test bug: a quiesce timeout sets no abandoned-test flag

--- a/build/change/src/rtl/ist_command.sv
+++ b/build/change/src/rtl/ist_command.sv
@@ -594,7 +594,7 @@
   // A wake abort or a quiesce timeout marks its core by the rules of the outcome flags, and the same clear acts.
   always_comb begin
     abandon_set = '0;
-    if (event_valid && (event_code == EVENT_WAKE_ABORT || event_code == EVENT_QUIESCE_TIMEOUT)) begin
+    if (event_valid && event_code == EVENT_WAKE_ABORT) begin
       abandon_set[event_core] = 1'b1;
     end
   end
