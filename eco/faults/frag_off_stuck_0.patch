deliberate test bug: every context reads frag_off as 0

--- a/build/eco/src/rtl/hohoe_reg_core.sv
+++ b/build/eco/src/rtl/hohoe_reg_core.sv
@@ -164,7 +164,7 @@
     assign context_enable[c] = enable;
     assign context_depth[2*c +: 2] = depth;
     assign context_size[2*c +: 2] = size;
-    assign context_frag_off[c] = frag_off;
+    assign context_frag_off[c] = 1'b0;
   end
 
 endmodule
