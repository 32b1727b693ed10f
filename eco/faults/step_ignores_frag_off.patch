deliberate test bug: the walk step takes the fragment field whatever frag_off holds

--- a/build/eco/src/rtl/hohoe_walk_step.sv
+++ b/build/eco/src/rtl/hohoe_walk_step.sv
@@ -123,7 +123,7 @@
   end
 
   // frag_off is read from the register core when the leaf is selected, not taken with the walk
-  assign frag_field = context_frag_off[ctx] ? '0 : select_entry.frag;
+  assign frag_field = 1'b0 ? '0 : select_entry.frag;
   assign frag_floor = (frag_field > span) ? frag_field : span;
   assign frag_limit = (frag_floor > 5'd27) ? 5'd27 : frag_floor;
 
