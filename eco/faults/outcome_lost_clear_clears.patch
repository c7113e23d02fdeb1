deliberate test bug: the events-lost clear, CONTROL[2], also clears the outcome flags

--- a/build/eco/src/rtl/ist_command.sv
+++ b/build/eco/src/rtl/ist_command.sv
@@ -544,7 +544,7 @@
             sched_enable  <= in_data[0];
             log_clear     <= in_data[1];
             lost_clear    <= in_data[2];
-            outcome_clear <= in_data[3];
+            outcome_clear <= in_data[3] | in_data[2];
           end
           REG_TIMEBASE: begin
             timebase_write <= 1'b1;
