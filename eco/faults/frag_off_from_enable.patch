deliberate test bug: a CTX_CONFIG write loads frag_off from bit 0

--- a/build/eco/src/rtl/hohoe_reg_core.sv
+++ b/build/eco/src/rtl/hohoe_reg_core.sv
@@ -153,7 +153,7 @@
 
         if (write_config) begin
           enable <= held_data[0];
-          frag_off <= held_data[1];
+          frag_off <= held_data[0];
           depth <= held_data[5:4];
           size <= held_data[9:8];
         end
