--- a/rtl/ist_command.sv
+++ b/rtl/ist_command.sv
@@ -116,11 +116,13 @@
   localparam logic [3:0] REG_RETRY_DELAY     = 4'd6;
   localparam logic [3:0] REG_LAST_RESULT     = 4'd7;
 
-  localparam logic [63:0] ID_VALUE = {32'd0, 16'h1570, 8'd2, 8'(IST_DESCRIPTORS)};
+  localparam logic [63:0] ID_VALUE = {32'd0, 16'h1570, 8'd3, 8'(IST_DESCRIPTORS)};
 
   // Scheduler event codes
   localparam logic [3:0] EVENT_PASS = 4'd1;
   localparam logic [3:0] EVENT_FAIL = 4'd2;
+  localparam logic [3:0] EVENT_WAKE_ABORT = 4'd3;
+  localparam logic [3:0] EVENT_QUIESCE_TIMEOUT = 4'd4;
 
   typedef enum logic [3:0] {
     IDLE,
@@ -194,6 +196,8 @@
   logic        outcome_clear;
   logic [7:0]  outcome_set;
   logic [7:0]  outcome;
+  logic [3:0]  abandon_set;
+  logic [3:0]  abandoned;
 
   // Event queue head
   logic        head_valid;
@@ -586,12 +590,29 @@
     end
   end
 
+  // Abandoned tests
+  // A wake abort or a quiesce timeout marks its core by the rules of the outcome flags, and the same clear acts.
+  always_comb begin
+    abandon_set = '0;
+    if (event_valid && (event_code == EVENT_WAKE_ABORT || event_code == EVENT_QUIESCE_TIMEOUT)) begin
+      abandon_set[event_core] = 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      abandoned <= '0;
+    end else if (outcome_clear || abandon_set != '0) begin
+      abandoned <= (abandoned & ~{4{outcome_clear}}) | abandon_set;
+    end
+  end
+
   // Register read
   always_comb begin
     case (index[3:0])
       REG_ID:              register_value = ID_VALUE;
       REG_CONTROL:         register_value = {63'd0, sched_enable};
-      REG_STATUS:          register_value = {8'd0, outcome, lost, 6'd0, log_overflow, log_count, 4'd0,
+      REG_STATUS:          register_value = {4'd0, abandoned, outcome, lost, 6'd0, log_overflow, log_count, 4'd0,
                                              status_blocked, status_descriptor, status_core, status_running};
       REG_TIMEBASE:        register_value = {16'd0, timebase};
       REG_QUIESCE_TIMEOUT: register_value = {48'd0, quiesce_timeout};
