--- a/rtl/ist_command.sv
+++ b/rtl/ist_command.sv
@@ -116,7 +116,11 @@
   localparam logic [3:0] REG_RETRY_DELAY     = 4'd6;
   localparam logic [3:0] REG_LAST_RESULT     = 4'd7;
 
-  localparam logic [63:0] ID_VALUE = {32'd0, 16'h1570, 8'd1, 8'(IST_DESCRIPTORS)};
+  localparam logic [63:0] ID_VALUE = {32'd0, 16'h1570, 8'd2, 8'(IST_DESCRIPTORS)};
+
+  // Scheduler event codes
+  localparam logic [3:0] EVENT_PASS = 4'd1;
+  localparam logic [3:0] EVENT_FAIL = 4'd2;
 
   typedef enum logic [3:0] {
     IDLE,
@@ -187,6 +191,9 @@
   // Registers
   logic        lost_clear;
   logic [15:0] lost;
+  logic        outcome_clear;
+  logic [7:0]  outcome_set;
+  logic [7:0]  outcome;
 
   // Event queue head
   logic        head_valid;
@@ -525,16 +532,19 @@
       timebase_write  <= 1'b0;
       log_clear       <= 1'b0;
       lost_clear      <= 1'b0;
+      outcome_clear   <= 1'b0;
     end else begin
       timebase_write <= 1'b0;
       log_clear      <= 1'b0;
       lost_clear     <= 1'b0;
+      outcome_clear  <= 1'b0;
       if (state == WRITE && pop && request_type == REG_WRITE) begin
         case (index[3:0])
           REG_CONTROL: begin
-            sched_enable <= in_data[0];
-            log_clear    <= in_data[1];
-            lost_clear   <= in_data[2];
+            sched_enable  <= in_data[0];
+            log_clear     <= in_data[1];
+            lost_clear    <= in_data[2];
+            outcome_clear <= in_data[3];
           end
           REG_TIMEBASE: begin
             timebase_write <= 1'b1;
@@ -555,12 +565,33 @@
     end
   end
 
+  // Test outcome flags
+  // They are set from the scheduler's event as it is raised, ahead of the queue, so that a full queue or a
+  // stalled fabric never hides an outcome. A set in the cycle of the clear wins over the clear.
+  always_comb begin
+    outcome_set = '0;
+    if (event_valid && event_code == EVENT_PASS) begin
+      outcome_set[{1'b0, event_core}] = 1'b1;
+    end
+    if (event_valid && event_code == EVENT_FAIL) begin
+      outcome_set[{1'b1, event_core}] = 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      outcome <= '0;
+    end else if (outcome_clear || outcome_set != '0) begin
+      outcome <= (outcome & ~{8{outcome_clear}}) | outcome_set;
+    end
+  end
+
   // Register read
   always_comb begin
     case (index[3:0])
       REG_ID:              register_value = ID_VALUE;
       REG_CONTROL:         register_value = {63'd0, sched_enable};
-      REG_STATUS:          register_value = {16'd0, lost, 6'd0, log_overflow, log_count, 4'd0,
+      REG_STATUS:          register_value = {8'd0, outcome, lost, 6'd0, log_overflow, log_count, 4'd0,
                                              status_blocked, status_descriptor, status_core, status_running};
       REG_TIMEBASE:        register_value = {16'd0, timebase};
       REG_QUIESCE_TIMEOUT: register_value = {48'd0, quiesce_timeout};
