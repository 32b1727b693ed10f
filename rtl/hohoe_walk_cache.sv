module hohoe_walk_cache
  import hohoe_ptw_pkg::*;
(
  input  logic clock,
  input  logic reset_n,
  input  logic [CONTEXTS-1:0] context_enable,

  input  logic [WALKERS-1:0] probe_request,
  output logic [WALKERS-1:0] probe_grant,
  output logic [WALKERS-1:0] probe_drop,
  input  walker_view_t [WALKERS-1:0] walker_view,
  output logic probe_done,
  output logic [WALKER_BITS-1:0] probe_walker,
  output logic probe_hit,
  output logic [PPN_BITS-1:0] probe_table,
  output logic [INDEX_BITS-1:0] probe_index,
  output logic probe_way,

  input  logic fill_valid,
  input  logic [CTX_BITS-1:0] fill_ctx,
  input  logic [1:0] fill_level,
  input  logic [PREFIX_BITS-1:0] fill_prefix,
  input  logic [PPN_BITS-1:0] fill_table,
  input  logic fill_way,
  input  logic random_way,

  input  logic step_request,
  input  logic step_write,
  input  logic [WALK_CACHE_SET_BITS-1:0] step_set,
  input  logic [1:0] step_ways,
  input  logic [CTX_BITS-1:0] step_ctx,
  output logic step_grant,
  output logic [1:0] step_match
);

  // probe request, held until the macros are free
  logic request_valid;
  logic [WALKER_BITS-1:0] request_walker;
  logic [VPN_BITS-1:0] request_vpn;
  logic [CTX_BITS-1:0] request_ctx;
  logic [1:0] request_depth;
  logic [1:0] request_size;
  logic [1:0] request_level;

  // probe read in flight
  logic read_valid;
  logic [WALKER_BITS-1:0] read_walker;
  logic [CTX_BITS-1:0] read_ctx;
  logic [1:0] read_level;
  logic [PREFIX_BITS-1:0] read_prefix;
  logic [INDEX_BITS-1:0] read_next_index;

  logic request_disabled;
  logic issue;
  logic drop;
  logic request_free;
  logic [WALKERS-1:0] arbiter_grant;
  logic [WALKER_BITS-1:0] arbiter_walker;

  logic [1:0] next_level;
  logic [INDEX_BITS-1:0] next_shifted;
  logic [PREFIX_BITS-1:0] probe_prefix;
  logic [WALK_CACHE_SET_BITS-1:0] probe_set;

  logic [1:0] way_enable;
  logic way_write;
  logic [WALK_CACHE_SET_BITS-1:0] way_address;
  logic [WORD_BITS-1:0] way_write_data;
  logic [1:0][WORD_BITS-1:0] way_read_data;

  assign step_grant = step_request && !fill_valid;
  // a held probe whose context has been disabled is dropped, and its walker aborts
  assign request_disabled = !context_enable[request_ctx];
  assign issue = request_valid && !request_disabled && !fill_valid && !step_request;
  assign drop = request_valid && request_disabled;
  assign request_free = !request_valid || issue || drop;

  always_comb begin
    for (int w = 0; w < WALKERS; w++) begin
      probe_drop[w] = drop && request_walker == WALKER_BITS'(w);
    end
  end

  hohoe_round_robin #(
    .N(WALKERS)
  ) u_probe_arbiter (
    .clock(clock),
    .reset_n(reset_n),
    .request(probe_request),
    .advance(request_free),
    .grant(arbiter_grant)
  );

  assign probe_grant = request_free ? arbiter_grant : '0;

  always_comb begin
    arbiter_walker = '0;
    for (int w = 0; w < WALKERS; w++) begin
      if (arbiter_grant[w]) begin
        arbiter_walker = arbiter_walker | WALKER_BITS'(w);
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      request_valid <= 1'b0;
    end else if (request_free) begin
      request_valid <= probe_request != '0;
    end
  end

  // padded to a power of two, so that an index past the last walker reads a defined row
  walker_view_t [2**WALKER_BITS-1:0] view_padded;

  for (genvar r = 0; r < 2**WALKER_BITS; r++) begin : g_padded
    assign view_padded[r] = walker_view[padded_row(r, WALKERS)];
  end

  always_ff @(posedge clock) begin
    if (request_free && probe_request != '0) begin
      request_walker <= arbiter_walker;
      request_vpn <= view_padded[arbiter_walker].vpn;
      request_ctx <= view_padded[arbiter_walker].ctx;
      request_depth <= view_padded[arbiter_walker].depth;
      request_size <= view_padded[arbiter_walker].size;
      request_level <= view_padded[arbiter_walker].level;
    end
  end

  // key of the probed level, and the index of the level below for a hit
  assign next_level = request_level + 2'd1;
  assign probe_prefix = PREFIX_BITS'(level_shift(request_vpn, request_depth, request_size, request_level));
  assign next_shifted = INDEX_BITS'(level_shift(request_vpn, request_depth, request_size, next_level));
  assign probe_set = walk_cache_set(request_ctx, request_level, probe_prefix);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue;
    end
  end

  always_ff @(posedge clock) begin
    if (issue) begin
      read_walker <= request_walker;
      read_ctx <= request_ctx;
      read_level <= request_level;
      read_prefix <= probe_prefix;
      read_next_index <= level_index(next_shifted, next_level == request_depth, request_size);
    end
  end

  // macro port: fill, then invalidation step, then probe
  always_comb begin
    way_enable = 2'b00;
    way_write = 1'b0;
    way_address = probe_set;
    way_write_data = '0;
    if (fill_valid) begin
      way_enable = fill_way ? 2'b10 : 2'b01;
      way_write = 1'b1;
      way_address = walk_cache_set(fill_ctx, fill_level, fill_prefix);
      way_write_data = {2'b00, fill_table, fill_prefix, fill_level, fill_ctx, 1'b1};
    end else if (step_request) begin
      way_enable = step_write ? step_ways : 2'b11;
      way_write = step_write;
      way_address = step_set;
    end else if (issue) begin
      way_enable = 2'b11;
    end
  end

  hohoe_sram_128x64 u_walk_cache_0 (
    .clock(clock),
    .enable(way_enable[0]),
    .write(way_write),
    .address(way_address),
    .write_data(way_write_data),
    .read_data(way_read_data[0])
  );

  hohoe_sram_128x64 u_walk_cache_1 (
    .clock(clock),
    .enable(way_enable[1]),
    .write(way_write),
    .address(way_address),
    .write_data(way_write_data),
    .read_data(way_read_data[1])
  );

  // compare; way 0 wins where both hold the key
  logic [1:0] way_hit;
  logic [1:0] way_valid;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      way_valid[k] = way_read_data[k][0];
      way_hit[k] = way_valid[k]
                && way_read_data[k][4:1] == read_ctx
                && way_read_data[k][6:5] == read_level
                && way_read_data[k][33:7] == read_prefix;
      step_match[k] = way_valid[k] && way_read_data[k][4:1] == step_ctx;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      probe_done <= 1'b0;
    end else begin
      probe_done <= read_valid;
    end
  end

  // a miss at the root reads the root table, whose index is the prefix itself
  always_ff @(posedge clock) begin
    if (read_valid) begin
      probe_walker <= read_walker;
      probe_hit <= way_hit != 2'b00;
      probe_table <= way_hit[0] ? way_read_data[0][61:34] : way_read_data[1][61:34];
      probe_index <= (way_hit != 2'b00) ? read_next_index : {3'd0, read_prefix[8:0]};
      probe_way <= !way_valid[0] ? 1'b0 : (!way_valid[1] ? 1'b1 : random_way);
    end
  end

endmodule
