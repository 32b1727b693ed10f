module hohoe_lookup_check
  import hohoe_ptw_pkg::*;
(
  input  logic clock,
  input  logic reset_n,

  input  logic lookup_valid,
  input  logic lookup_replay,
  input  logic [QUEUE_BITS-1:0] lookup_index,
  input  logic [PORT_BITS-1:0] lookup_port,
  input  request_t lookup_request,

  input  logic [CONTEXTS-1:0] context_enable,
  input  logic [CONTEXTS*PPN_BITS-1:0] context_base,
  input  logic [CONTEXTS*2-1:0] context_depth,
  input  logic [CONTEXTS*2-1:0] context_size,

  input  walker_view_t [WALKERS-1:0] walker_view,

  output logic check_valid,
  output logic check_replay,
  output logic [QUEUE_BITS-1:0] check_index,
  output logic [PORT_BITS-1:0] check_port,
  output request_t check_request,
  output context_t check_context,
  output logic check_fault,
  output logic [WALKERS-1:0] check_key_match,
  output logic check_same_key
);

  // context of the lookup; a walk started by it takes these values
  logic enable;
  context_t lookup_context;
  logic [VPN_BITS-1:9] covered;
  logic out_of_range;

  assign enable = context_enable[lookup_request.ctx];
  assign lookup_context.base = context_base[lookup_request.ctx*PPN_BITS +: PPN_BITS];
  assign lookup_context.depth = context_depth[lookup_request.ctx*2 +: 2];
  assign lookup_context.size = context_size[lookup_request.ctx*2 +: 2];

  // the table covers the low 9 x depth + size VPN bits
  always_comb begin
    for (int b = 9; b < VPN_BITS; b++) begin
      covered[b] = b < 9 * (int'(lookup_context.depth) + 1) + int'(lookup_context.size);
    end
  end

  assign out_of_range = (lookup_request.vpn[VPN_BITS-1:9] & ~covered) != '0;

  // same context and 64 KB block as a walk, or as the lookup one stage ahead
  logic [WALKERS-1:0] key_match;
  logic same_key;

  always_comb begin
    for (int w = 0; w < WALKERS; w++) begin
      key_match[w] = walker_view[w].ctx == lookup_request.ctx
                  && walker_view[w].vpn[35:4] == lookup_request.vpn[35:4];
    end
  end

  assign same_key = check_request.ctx == lookup_request.ctx && check_request.vpn[35:4] == lookup_request.vpn[35:4];

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (lookup_valid) begin
      check_replay <= lookup_replay;
      check_index <= lookup_index;
      check_port <= lookup_port;
      check_request <= lookup_request;
      check_context <= lookup_context;
      check_fault <= !enable || out_of_range;
      check_key_match <= key_match;
      check_same_key <= same_key && check_valid;
    end
  end

endmodule
