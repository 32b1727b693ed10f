deliberate test bug: frag_off keeps its value through a core reset

--- a/build/eco/src/rtl/hohoe_reg_core.sv
+++ b/build/eco/src/rtl/hohoe_reg_core.sv
@@ -145,7 +145,6 @@
         enable <= 1'b0;
         depth <= 2'd0;
         size <= 2'd0;
-        frag_off <= 1'b0;
       end
       else begin
         if (write_base)
