module hohoe_walk_step
  import hohoe_ptw_pkg::*;
(
  input  logic clock,
  input  logic reset_n,

  input  logic turn_valid,
  input  logic [WALKER_BITS-1:0] turn_walker,
  input  walker_view_t [WALKERS-1:0] walker_view,
  input  logic select_valid,
  input  logic [WALKER_BITS-1:0] select_walker,
  input  logic select_error,
  input  table_entry_t select_entry,
  input  logic [WALKERS-1:0] walker_marked,
  input  logic mark,
  input  logic [CTX_BITS-1:0] mark_ctx,
  input  logic [2**CTX_BITS-1:0] context_frag_off,

  output logic [WALKERS-1:0] step,
  output logic [PPN_BITS-1:0] step_table,
  output logic [INDEX_BITS-1:0] step_index,

  output logic cache_fill_valid,
  output logic [CTX_BITS-1:0] cache_fill_ctx,
  output logic [1:0] cache_fill_level,
  output logic [PREFIX_BITS-1:0] cache_fill_prefix,
  output logic [PPN_BITS-1:0] cache_fill_table,
  output logic cache_fill_way,

  output logic leaf_valid,
  output logic [WALKER_BITS-1:0] leaf_walker,
  output end_kind_t leaf_kind,
  output logic [CTX_BITS-1:0] leaf_ctx,
  output logic [VPN_BITS-1:0] leaf_vpn,
  output logic [PPN_BITS-1:0] leaf_ppn,
  output logic [FRAG_BITS-1:0] leaf_frag_limit,
  output logic [PERM_BITS-1:0] leaf_perm,
  output logic [TLB_WAYS-1:0] leaf_invalid_ways
);

  // walker state taken beside the entry select
  logic [VPN_BITS-1:0] vpn;
  logic [CTX_BITS-1:0] ctx;
  logic [1:0] depth;
  logic [1:0] size;
  logic [1:0] level;
  logic [2:0] cache_way;
  logic [TLB_WAYS-1:0] invalid_ways;

  // padded to a power of two, so that an index past the last walker reads a defined row
  walker_view_t [2**WALKER_BITS-1:0] view_padded;
  logic [2**WALKER_BITS-1:0] marked_padded;

  for (genvar r = 0; r < 2**WALKER_BITS; r++) begin : g_padded
    assign view_padded[r] = walker_view[padded_row(r, WALKERS)];
    assign marked_padded[r] = walker_marked[padded_row(r, WALKERS)];
  end

  always_ff @(posedge clock) begin
    if (turn_valid) begin
      vpn <= view_padded[turn_walker].vpn;
      ctx <= view_padded[turn_walker].ctx;
      depth <= view_padded[turn_walker].depth;
      size <= view_padded[turn_walker].size;
      level <= view_padded[turn_walker].level;
      cache_way <= view_padded[turn_walker].cache_way;
      invalid_ways <= view_padded[turn_walker].invalid_ways;
    end
  end

  logic last;
  logic directory;
  logic [1:0] next_level;
  logic [4:0] span;
  logic [PREFIX_BITS-1:0] prefix;
  logic [INDEX_BITS-1:0] next_shifted;

  assign last = level == depth;
  assign directory = select_valid && !select_error && select_entry.valid && !select_entry.leaf && !last;
  assign next_level = level + 2'd1;
  assign span = level_span(depth, size, level);
  assign prefix = PREFIX_BITS'(level_shift(vpn, depth, size, level));
  assign next_shifted = INDEX_BITS'(level_shift(vpn, depth, size, next_level));

  // directory entry: descend
  always_comb begin
    for (int w = 0; w < WALKERS; w++) begin
      step[w] = directory && select_walker == WALKER_BITS'(w);
    end
  end

  assign step_table = select_entry.ppn;
  assign step_index = level_index(next_shifted, next_level == depth, size);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      cache_fill_valid <= 1'b0;
    end else begin
      cache_fill_valid <= directory && !marked_padded[select_walker] && !(mark && ctx == mark_ctx);
    end
  end

  always_ff @(posedge clock) begin
    if (directory) begin
      cache_fill_ctx <= ctx;
      cache_fill_level <= level;
      cache_fill_prefix <= prefix;
      cache_fill_table <= select_entry.ppn;
      cache_fill_way <= (level == 2'd0) ? cache_way[0] : ((level == 2'd1) ? cache_way[1] : cache_way[2]);
    end
  end

  // leaf, fault or bus error: the page takes the VPN below the level's span
  logic [PPN_BITS-1:0] page_ppn;
  logic [FRAG_BITS-1:0] frag_field;
  logic [FRAG_BITS-1:0] frag_floor;
  logic [FRAG_BITS-1:0] frag_limit;

  always_comb begin
    for (int b = 0; b < PPN_BITS; b++) begin
      page_ppn[b] = (5'(b) < span) ? vpn[b] : select_entry.ppn[b];
    end
  end

  // frag_off is read from the register core when the leaf is selected, not taken with the walk
  assign frag_field = context_frag_off[ctx] ? '0 : select_entry.frag;
  assign frag_floor = (frag_field > span) ? frag_field : span;
  assign frag_limit = (frag_floor > 5'd27) ? 5'd27 : frag_floor;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      leaf_valid <= 1'b0;
    end else begin
      leaf_valid <= select_valid && !directory;
    end
  end

  always_ff @(posedge clock) begin
    if (select_valid && !directory) begin
      leaf_walker <= select_walker;
      leaf_kind <= select_error ? END_BUS_ERROR : (select_entry.valid ? END_LEAF : END_FAULT);
      leaf_ctx <= ctx;
      leaf_vpn <= vpn;
      leaf_ppn <= page_ppn;
      leaf_frag_limit <= frag_limit;
      leaf_perm <= select_entry.perm;
      leaf_invalid_ways <= invalid_ways;
    end
  end

endmodule
