--- a/rtl/hohoe_ptw.sv
+++ b/rtl/hohoe_ptw.sv
@@ -119,6 +119,7 @@
   logic [CONTEXTS*PPN_BITS-1:0] context_base;
   logic [CONTEXTS*2-1:0] context_depth;
   logic [CONTEXTS*2-1:0] context_size;
+  logic [CONTEXTS-1:0] context_frag_off;
   logic invalidate_request;
   logic [CTX_BITS-1:0] invalidate_context;
   logic invalidate_done;
@@ -157,6 +158,7 @@
     .context_base(context_base),
     .context_depth(context_depth),
     .context_size(context_size),
+    .context_frag_off(context_frag_off),
     .invalidate_request(invalidate_request),
     .invalidate_context(invalidate_context),
     .invalidate_done(invalidate_done)
@@ -741,6 +743,7 @@
     .walker_marked(walker_marked),
     .mark(mark),
     .mark_ctx(sweep_ctx),
+    .context_frag_off(context_frag_off),
     .step(step),
     .step_table(step_table),
     .step_index(step_index),
--- a/rtl/hohoe_reg_core.sv
+++ b/rtl/hohoe_reg_core.sv
@@ -16,6 +16,7 @@
   output logic [447:0] context_base,
   output logic [31:0]  context_depth,
   output logic [31:0]  context_size,
+  output logic [15:0]  context_frag_off,
   output logic         invalidate_request,
   output logic [3:0]   invalidate_context,
   input  logic         invalidate_done
@@ -66,6 +67,7 @@
       read_data[27:0] = context_base[28*selected_context +: 28];
     if (!held_write && config_hit) begin
       read_data[0] = context_enable[selected_context];
+      read_data[1] = context_frag_off[selected_context];
       read_data[5:4] = context_depth[2*selected_context +: 2];
       read_data[9:8] = context_size[2*selected_context +: 2];
     end
@@ -122,6 +124,7 @@
     logic        enable;
     logic [1:0]  depth;
     logic [1:0]  size;
+    logic        frag_off;
 
     assign write_base = start && held_write && base_hit && selected_context == 4'(c);
     assign write_config = start && held_write && config_hit && selected_context == 4'(c);
@@ -142,6 +145,7 @@
         enable <= 1'b0;
         depth <= 2'd0;
         size <= 2'd0;
+        frag_off <= 1'b0;
       end
       else begin
         if (write_base)
@@ -149,6 +153,7 @@
 
         if (write_config) begin
           enable <= held_data[0];
+          frag_off <= held_data[1];
           depth <= held_data[5:4];
           size <= held_data[9:8];
         end
@@ -159,6 +164,7 @@
     assign context_enable[c] = enable;
     assign context_depth[2*c +: 2] = depth;
     assign context_size[2*c +: 2] = size;
+    assign context_frag_off[c] = frag_off;
   end
 
 endmodule
--- a/rtl/hohoe_walk_step.sv
+++ b/rtl/hohoe_walk_step.sv
@@ -14,6 +14,7 @@
   input  logic [WALKERS-1:0] walker_marked,
   input  logic mark,
   input  logic [CTX_BITS-1:0] mark_ctx,
+  input  logic [2**CTX_BITS-1:0] context_frag_off,
 
   output logic [WALKERS-1:0] step,
   output logic [PPN_BITS-1:0] step_table,
@@ -111,6 +112,7 @@
 
   // leaf, fault or bus error: the page takes the VPN below the level's span
   logic [PPN_BITS-1:0] page_ppn;
+  logic [FRAG_BITS-1:0] frag_field;
   logic [FRAG_BITS-1:0] frag_floor;
   logic [FRAG_BITS-1:0] frag_limit;
 
@@ -120,7 +122,9 @@
     end
   end
 
-  assign frag_floor = (select_entry.frag > span) ? select_entry.frag : span;
+  // frag_off is read from the register core when the leaf is selected, not taken with the walk
+  assign frag_field = context_frag_off[ctx] ? '0 : select_entry.frag;
+  assign frag_floor = (frag_field > span) ? frag_field : span;
   assign frag_limit = (frag_floor > 5'd27) ? 5'd27 : frag_floor;
 
   always_ff @(posedge clock) begin
