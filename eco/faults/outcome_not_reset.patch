deliberate test bug: the outcome flags keep their value through a core-domain reset

--- a/build/eco/src/rtl/ist_command.sv
+++ b/build/eco/src/rtl/ist_command.sv
@@ -580,7 +580,7 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      outcome <= '0;
+      outcome <= outcome;
     end else if (outcome_clear || outcome_set != '0) begin
       outcome <= (outcome & ~{8{outcome_clear}}) | outcome_set;
     end
