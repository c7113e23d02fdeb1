deliberate test bug: the abandoned-test flags read in STATUS[63:60]

--- a/build/change/src/rtl/ist_command.sv
+++ b/build/change/src/rtl/ist_command.sv
@@ -612,7 +612,7 @@
     case (index[3:0])
       REG_ID:              register_value = ID_VALUE;
       REG_CONTROL:         register_value = {63'd0, sched_enable};
-      REG_STATUS:          register_value = {4'd0, abandoned, outcome, lost, 6'd0, log_overflow, log_count, 4'd0,
+      REG_STATUS:          register_value = {abandoned, 4'd0, outcome, lost, 6'd0, log_overflow, log_count, 4'd0,
                                              status_blocked, status_descriptor, status_core, status_running};
       REG_TIMEBASE:        register_value = {16'd0, timebase};
       REG_QUIESCE_TIMEOUT: register_value = {48'd0, quiesce_timeout};
