module hohoe_fill
  import hohoe_ptw_pkg::*;
(
  input  logic clock,
  input  logic reset_n,

  input  logic leaf_valid,
  input  logic [WALKER_BITS-1:0] leaf_walker,
  input  end_kind_t leaf_kind,
  input  logic [CTX_BITS-1:0] leaf_ctx,
  input  logic [VPN_BITS-1:0] leaf_vpn,
  input  logic [PPN_BITS-1:0] leaf_ppn,
  input  logic [FRAG_BITS-1:0] leaf_frag_limit,
  input  logic [PERM_BITS-1:0] leaf_perm,
  input  logic [TLB_WAYS-1:0] leaf_invalid_ways,
  input  logic [WALKERS-1:0] walker_marked,
  input  logic mark,
  input  logic [CTX_BITS-1:0] mark_ctx,

  output logic end_valid,
  output walk_end_t walk_end,
  output logic end_marked,

  output logic fill_valid,
  output logic [2:0] fill_class,
  output logic fill_way,
  output logic [TLB_SET_BITS-1:0] fill_set,
  output logic [WORD_BITS-1:0] fill_word,

  output logic random_way
);

  // free-running way choice
  logic [15:0] lfsr;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      lfsr <= 16'h0001;
    end else begin
      lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    end
  end

  assign random_way = lfsr[8];

  // effective fragment: the VPN and the page agree in every bit below it
  logic [26:0] below_limit;
  logic [26:0] agree;
  logic [27:0] run;
  logic [27:0] first_disagree;
  logic [FRAG_BITS-1:0] frag;
  logic [2:0] size_class;

  always_comb begin
    for (int b = 0; b < 27; b++) begin
      below_limit[b] = 5'(b) < leaf_frag_limit;
    end
  end

  assign agree = ~(leaf_vpn[26:0] ^ leaf_ppn[26:0]) & below_limit;
  assign run = {1'b0, agree};
  assign first_disagree = ~run & (run + 28'd1);

  always_comb begin
    frag = '0;
    for (int b = 0; b < 28; b++) begin
      if (first_disagree[b]) begin
        frag = frag | FRAG_BITS'(b);
      end
    end
  end

  assign size_class[CLASS_2M] = &agree[8:0];
  assign size_class[CLASS_64K] = !size_class[CLASS_2M] && (&agree[3:0]);
  assign size_class[CLASS_4K] = !size_class[CLASS_2M] && !size_class[CLASS_64K];

  // way: an invalid one that the missed lookup saw, else random
  logic [1:0] class_invalid;
  logic way;

  always_comb begin
    if (size_class[CLASS_2M]) begin
      class_invalid = leaf_invalid_ways[5:4];
    end else if (size_class[CLASS_64K]) begin
      class_invalid = leaf_invalid_ways[3:2];
    end else begin
      class_invalid = leaf_invalid_ways[1:0];
    end
  end

  assign way = class_invalid[0] ? 1'b0 : (class_invalid[1] ? 1'b1 : lfsr[0]);

  // TLB words; a 4 KB entry of 8 to 32 KB marks its fragment in the low PPN bits
  logic [2:0] small_ppn;
  logic [WORD_BITS-1:0] word;
  logic [TLB_SET_BITS-1:0] set;

  always_comb begin
    case (frag[1:0])
      2'd1: small_ppn = {leaf_ppn[2:1], 1'b1};
      2'd2: small_ppn = {leaf_ppn[2], 2'b10};
      2'd3: small_ppn = 3'b100;
      default: small_ppn = leaf_ppn[2:0];
    endcase
  end

  always_comb begin
    if (size_class[CLASS_2M]) begin
      word = {13'd0, leaf_vpn[35:17], leaf_ppn[27:9], frag, leaf_ctx, leaf_perm, 1'b0};
      set = leaf_vpn[16:9];
    end else if (size_class[CLASS_64K]) begin
      word = {3'd0, leaf_vpn[35:12], leaf_ppn[27:4], frag, leaf_ctx, leaf_perm, 1'b0};
      set = leaf_vpn[11:4];
    end else begin
      word = {leaf_vpn[35:8], leaf_ppn[27:3], small_ppn, leaf_ctx, leaf_perm, frag != 5'd0};
      set = leaf_vpn[7:0];
    end
  end

  // padded to a power of two, so that an index past the last walker reads a defined row
  logic [2**WALKER_BITS-1:0] marked_padded;

  for (genvar r = 0; r < 2**WALKER_BITS; r++) begin : g_padded
    assign marked_padded[r] = walker_marked[padded_row(r, WALKERS)];
  end

  // a walk marked at this edge counts as marked, so that nothing it installs outlives the sweep
  logic marked;

  assign marked = marked_padded[leaf_walker] || (mark && leaf_ctx == mark_ctx);

  // walk end, seen by the queue, the walkers and the lookup arbiter
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      end_valid <= 1'b0;
      fill_valid <= 1'b0;
    end else begin
      end_valid <= leaf_valid;
      fill_valid <= leaf_valid && leaf_kind == END_LEAF && leaf_perm != '0 && !marked;
    end
  end

  always_ff @(posedge clock) begin
    if (leaf_valid) begin
      walk_end.walker <= leaf_walker;
      walk_end.kind <= leaf_kind;
      walk_end.class_2m <= size_class[CLASS_2M];
      walk_end.class_64k <= size_class[CLASS_64K];
      walk_end.translation.ppn <= leaf_ppn;
      walk_end.translation.perm <= leaf_perm;
      walk_end.translation.frag <= frag;
      end_marked <= marked;
      fill_class <= size_class;
      fill_way <= way;
      fill_set <= set;
      fill_word <= word;
    end
  end

endmodule
