deliberate test bug: a test end in the cycle of the clear keeps the other bits too

--- a/build/eco/src/rtl/ist_command.sv
+++ b/build/eco/src/rtl/ist_command.sv
@@ -582,7 +582,7 @@
     if (!rst_n) begin
       outcome <= '0;
     end else if (outcome_clear || outcome_set != '0) begin
-      outcome <= (outcome & ~{8{outcome_clear}}) | outcome_set;
+      outcome <= (outcome & ~{8{outcome_clear && outcome_set == '0}}) | outcome_set;
     end
   end
 
