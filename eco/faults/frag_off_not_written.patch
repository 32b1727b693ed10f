deliberate test bug: a CTX_CONFIG write leaves frag_off as it was

--- a/build/eco/src/rtl/hohoe_reg_core.sv
+++ b/build/eco/src/rtl/hohoe_reg_core.sv
@@ -153,7 +153,7 @@
 
         if (write_config) begin
           enable <= held_data[0];
-          frag_off <= held_data[1];
+          frag_off <= frag_off;
           depth <= held_data[5:4];
           size <= held_data[9:8];
         end
