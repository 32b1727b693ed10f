deliberate test bug: under frag_off the walk step clears the fragment field's bits 3:0 and keeps bit 4

--- a/build/eco/src/rtl/hohoe_walk_step.sv
+++ b/build/eco/src/rtl/hohoe_walk_step.sv
@@ -123,7 +123,7 @@
   end
 
   // frag_off is read from the register core when the leaf is selected, not taken with the walk
-  assign frag_field = context_frag_off[ctx] ? '0 : select_entry.frag;
+  assign frag_field = context_frag_off[ctx] ? {select_entry.frag[4], 4'd0} : select_entry.frag;
   assign frag_floor = (frag_field > span) ? frag_field : span;
   assign frag_limit = (frag_floor > 5'd27) ? 5'd27 : frag_floor;
 
