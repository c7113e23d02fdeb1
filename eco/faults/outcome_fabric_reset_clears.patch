deliberate test bug: a fabric-domain reset clears the outcome flags

--- a/build/eco/src/rtl/ist_command.sv
+++ b/build/eco/src/rtl/ist_command.sv
@@ -581,6 +581,8 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       outcome <= '0;
+    end else if (fabric_reset_seen) begin
+      outcome <= '0;
     end else if (outcome_clear || outcome_set != '0) begin
       outcome <= (outcome & ~{8{outcome_clear}}) | outcome_set;
     end
