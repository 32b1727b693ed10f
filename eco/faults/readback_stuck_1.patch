deliberate test bug: CTX_CONFIG reads bit 1 as 1

--- a/build/eco/src/rtl/hohoe_reg_core.sv
+++ b/build/eco/src/rtl/hohoe_reg_core.sv
@@ -67,7 +67,7 @@
       read_data[27:0] = context_base[28*selected_context +: 28];
     if (!held_write && config_hit) begin
       read_data[0] = context_enable[selected_context];
-      read_data[1] = context_frag_off[selected_context];
+      read_data[1] = 1'b1;
       read_data[5:4] = context_depth[2*selected_context +: 2];
       read_data[9:8] = context_size[2*selected_context +: 2];
     end
