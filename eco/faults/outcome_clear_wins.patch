deliberate test bug: the outcome clear wins over a test end in the same cycle

--- a/build/eco/src/rtl/ist_command.sv
+++ b/build/eco/src/rtl/ist_command.sv
@@ -582,7 +582,7 @@
     if (!rst_n) begin
       outcome <= '0;
     end else if (outcome_clear || outcome_set != '0) begin
-      outcome <= (outcome & ~{8{outcome_clear}}) | outcome_set;
+      outcome <= (outcome | outcome_set) & ~{8{outcome_clear}};
     end
   end
 
