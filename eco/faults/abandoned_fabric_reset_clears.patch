deliberate test bug: a fabric-domain reset clears the abandoned-test flags

--- a/build/change/src/rtl/ist_command.sv
+++ b/build/change/src/rtl/ist_command.sv
@@ -602,6 +602,8 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       abandoned <= '0;
+    end else if (fabric_reset_seen) begin
+      abandoned <= '0;
     end else if (outcome_clear || abandon_set != '0) begin
       abandoned <= (abandoned & ~{4{outcome_clear}}) | abandon_set;
     end
