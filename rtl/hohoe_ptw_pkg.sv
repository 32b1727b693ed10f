package hohoe_ptw_pkg;

  // sizing
  localparam int WALKERS = 24;
  localparam int QUEUE_ENTRIES = 2 * WALKERS;
  localparam int PORT_SHARE = 2 * WALKERS / 4;

  localparam int PORTS = 4;
  localparam int CONTEXTS = 16;
  localparam int TLB_WAYS = 6;

  // field widths
  localparam int VPN_BITS = 36;
  localparam int PPN_BITS = 28;
  localparam int CTX_BITS = 4;
  localparam int TAG_BITS = 8;
  localparam int FRAG_BITS = 5;
  localparam int PERM_BITS = 3;

  localparam int WALKER_BITS = $clog2(WALKERS);
  localparam int QUEUE_BITS = $clog2(QUEUE_ENTRIES);
  localparam int PORT_BITS = $clog2(PORTS);
  localparam int CREDIT_BITS = $clog2(PORT_SHARE + 1);
  localparam int AVAILABLE_BITS = $clog2(WALKERS + 1);
  localparam int INDEX_BITS = 12;
  localparam int PREFIX_BITS = 27;
  localparam int TLB_SET_BITS = 8;
  localparam int WALK_CACHE_SET_BITS = 7;
  localparam int WORD_BITS = 64;
  localparam int LINE_BITS = 512;
  localparam int ADDRESS_BITS = 40;
  localparam int AXI_ID_BITS = 5;

  // response status
  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_FAULT = 2'd1;
  localparam logic [1:0] STATUS_BUS_ERROR = 2'd2;

  // size classes, also the way pair of each class
  localparam int CLASS_4K = 0;
  localparam int CLASS_64K = 1;
  localparam int CLASS_2M = 2;

  typedef struct packed {
    logic [VPN_BITS-1:0] vpn;
    logic [CTX_BITS-1:0] ctx;
    logic [TAG_BITS-1:0] tag;
  } request_t;

  // a done queue entry keeps this in place of its vpn, so both are 36 bits
  typedef struct packed {
    logic [PPN_BITS-1:0] ppn;
    logic [PERM_BITS-1:0] perm;
    logic [FRAG_BITS-1:0] frag;
  } translation_t;

  typedef struct packed {
    logic [TAG_BITS-1:0] tag;
    translation_t translation;
    logic [1:0] status;
  } response_t;

  // context registers as a walker snapshots them; depth is stored minus one
  typedef struct packed {
    logic [PPN_BITS-1:0] base;
    logic [1:0] depth;
    logic [1:0] size;
  } context_t;

  // what the central walk logic reads of one walker
  typedef struct packed {
    logic [VPN_BITS-1:0] vpn;
    logic [CTX_BITS-1:0] ctx;
    logic [1:0] depth;
    logic [1:0] size;
    logic [1:0] level;
    logic [PPN_BITS-1:0] table_ppn;
    logic [INDEX_BITS-1:0] index;
    logic [2:0] cache_way;
    logic [TLB_WAYS-1:0] invalid_ways;
  } walker_view_t;

  // one page-table entry as taken from the line
  typedef struct packed {
    logic [PPN_BITS-1:0] ppn;
    logic [FRAG_BITS-1:0] frag;
    logic leaf;
    logic [PERM_BITS-1:0] perm;
    logic valid;
  } table_entry_t;

  typedef enum logic [1:0] {
    END_LEAF = 2'd0,
    END_FAULT = 2'd1,
    END_BUS_ERROR = 2'd2
  } end_kind_t;

  // result of a finished walk, as the queue and the walkers see it; a 4 KB leaf sets neither class bit
  typedef struct packed {
    logic [WALKER_BITS-1:0] walker;
    end_kind_t kind;
    logic class_2m;
    logic class_64k;
    translation_t translation;
  } walk_end_t;

  // bits 6:5 and 63:40 of an entry are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic table_entry_t table_entry(input logic [WORD_BITS-1:0] word);
    table_entry_t entry;
    entry.valid = word[0];
    entry.perm = word[3:1];
    entry.leaf = word[4];
    entry.frag = word[11:7];
    entry.ppn = word[39:12];
    return entry;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // VPN bits indexed below a level: none at the last level, then 9 + size, 18 + size, 27 + size
  function automatic logic [4:0] level_span(input logic [1:0] depth, input logic [1:0] size,
                                            input logic [1:0] level);
    logic [1:0] below;
    below = depth - level;
    case (below)
      2'd0: return 5'd0;
      2'd1: return 5'd9 + {3'd0, size};
      2'd2: return 5'd18 + {3'd0, size};
      default: return 5'd27 + {3'd0, size};
    endcase
  endfunction

  // the VPN moved down by the span of a level, in two steps of nine and of size
  function automatic logic [VPN_BITS-1:0] level_shift(input logic [VPN_BITS-1:0] vpn,
                                                      input logic [1:0] depth, input logic [1:0] size,
                                                      input logic [1:0] level);
    logic [1:0] below;
    logic [VPN_BITS-1:0] coarse;
    below = depth - level;
    case (below)
      2'd0: coarse = vpn;
      2'd1: coarse = {9'd0, vpn[35:9]};
      2'd2: coarse = {18'd0, vpn[35:18]};
      default: coarse = {27'd0, vpn[35:27]};
    endcase
    if (below == 2'd0) begin
      return coarse;
    end
    case (size)
      2'd0: return coarse;
      2'd1: return {1'd0, coarse[35:1]};
      2'd2: return {2'd0, coarse[35:2]};
      default: return {3'd0, coarse[35:3]};
    endcase
  endfunction

  // entry index within a level's table: 9 + size bits at the last level, 9 above it
  function automatic logic [INDEX_BITS-1:0] level_index(input logic [INDEX_BITS-1:0] shifted,
                                                        input logic last, input logic [1:0] size);
    logic [INDEX_BITS-1:0] index;
    index = {3'd0, shifted[8:0]};
    if (last) begin
      index[9] = shifted[9] & (size != 2'd0);
      index[10] = shifted[10] & (size[1]);
      index[11] = shifted[11] & (size == 2'd3);
    end
    return index;
  endfunction

  // walk-cache set: fold the prefix to seven bits, then mix in context and level
  function automatic logic [WALK_CACHE_SET_BITS-1:0] walk_cache_set(input logic [CTX_BITS-1:0] ctx,
                                                                    input logic [1:0] level,
                                                                    input logic [PREFIX_BITS-1:0] prefix);
    return prefix[6:0] ^ prefix[13:7] ^ prefix[20:14] ^ {1'b0, prefix[26:21]} ^ {ctx, level, 1'b0};
  endfunction

  // padding of a table of count rows to a power of two: the rows past the end repeat the last rows,
  // which keeps the select as small as a value left open there would
  function automatic int padded_row(input int row, input int count);
    return (row < count) ? row : row - (2 ** $clog2(count) - count);
  endfunction

endpackage
