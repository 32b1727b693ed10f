module hohoe_walker
  import hohoe_ptw_pkg::*;
(
  input  logic clock,
  input  logic reset_n,
  input  logic test_enable,

  input  logic start,
  input  logic [VPN_BITS-1:0] start_vpn,
  input  logic [CTX_BITS-1:0] start_ctx,
  input  context_t start_context,
  input  logic [INDEX_BITS-1:0] start_index,
  input  logic [TLB_WAYS-1:0] start_invalid_ways,
  input  logic [CONTEXTS-1:0] context_enable,

  output logic probe_request,
  input  logic probe_grant,
  input  logic probe_drop,
  input  logic probe_done,
  input  logic probe_hit,
  input  logic [PPN_BITS-1:0] probe_table,
  input  logic [INDEX_BITS-1:0] probe_index,
  input  logic probe_way,

  output logic read_request,
  input  logic read_grant,
  input  logic read_drop,
  input  logic close,
  input  logic step,
  input  logic [PPN_BITS-1:0] step_table,
  input  logic [INDEX_BITS-1:0] step_index,
  input  logic finish,

  input  logic mark,
  input  logic [CTX_BITS-1:0] mark_ctx,

  output logic idle,
  output logic open,
  output logic disabled,
  output logic abort_request,
  output logic marked,
  output logic last_level,
  output walker_view_t view
);

  typedef enum logic [2:0] {
    IDLE = 3'd0,
    PROBE_REQUEST = 3'd1,
    PROBE_WAIT = 3'd2,
    READ_REQUEST = 3'd3,
    READ_WAIT = 3'd4,
    CLOSED = 3'd5,
    ABORT = 3'd6
  } state_t;

  state_t state;
  logic gated_clock;
  logic load;

  logic [VPN_BITS-1:0] vpn;
  logic [CTX_BITS-1:0] ctx;
  context_t walk_context;
  logic [1:0] level;
  logic [PPN_BITS-1:0] table_ppn;
  logic [INDEX_BITS-1:0] index;
  logic [2:0] cache_way;
  logic [TLB_WAYS-1:0] invalid_ways;

  // the live enable, not the snapshot, so that a walk stops once software disables its context
  assign disabled = !context_enable[ctx];

  // walk state; a disabled walk waits for what it has in flight, then ends instead of its next request
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= (start_context.depth == 2'd0) ? READ_REQUEST : PROBE_REQUEST;
          end
        end
        PROBE_REQUEST: begin
          if (disabled) begin
            state <= ABORT;
          end else if (probe_grant) begin
            state <= PROBE_WAIT;
          end
        end
        PROBE_WAIT: begin
          if (probe_drop) begin
            state <= ABORT;
          end else if (probe_done) begin
            state <= (probe_hit || level == 2'd0) ? READ_REQUEST : PROBE_REQUEST;
          end
        end
        READ_REQUEST: begin
          if (disabled) begin
            state <= ABORT;
          end else if (read_grant) begin
            state <= READ_WAIT;
          end
        end
        READ_WAIT: begin
          if (read_drop) begin
            state <= ABORT;
          end else if (close) begin
            state <= CLOSED;
          end else if (step) begin
            state <= READ_REQUEST;
          end
        end
        ABORT: begin
          if (close) begin
            state <= CLOSED;
          end
        end
        CLOSED: begin
          if (finish) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // invalidation mark
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      marked <= 1'b0;
    end else if (finish) begin
      marked <= 1'b0;
    end else if (mark && state != IDLE && ctx == mark_ctx) begin
      marked <= 1'b1;
    end
  end

  // walk data, clocked only when it changes
  assign load = (start && state == IDLE) || (probe_done && state == PROBE_WAIT) || (step && state == READ_WAIT);

  hohoe_clock_gate u_clock_gate (
    .clock(clock),
    .enable(load),
    .test_enable(test_enable),
    .gated_clock(gated_clock)
  );

  always_ff @(posedge gated_clock) begin
    if (state == IDLE) begin
      vpn <= start_vpn;
      ctx <= start_ctx;
      walk_context <= start_context;
      invalid_ways <= start_invalid_ways;
      table_ppn <= start_context.base;
      index <= start_index;
      level <= (start_context.depth == 2'd0) ? 2'd0 : start_context.depth - 2'd1;
    end else if (state == PROBE_WAIT) begin
      for (int k = 0; k < 3; k++) begin
        if (level == 2'(k)) begin
          cache_way[k] <= probe_way;
        end
      end
      index <= probe_index;
      if (probe_hit) begin
        table_ppn <= probe_table;
        level <= level + 2'd1;
      end else if (level != 2'd0) begin
        level <= level - 2'd1;
      end else begin
        table_ppn <= walk_context.base;
      end
    end else begin
      table_ppn <= step_table;
      index <= step_index;
      level <= level + 2'd1;
    end
  end

  assign probe_request = state == PROBE_REQUEST && !disabled;
  assign read_request = state == READ_REQUEST && !disabled;
  assign abort_request = state == ABORT;
  assign idle = state == IDLE;
  assign open = state != IDLE && state != CLOSED && state != ABORT && !marked;
  assign last_level = level == walk_context.depth;

  assign view.vpn = vpn;
  assign view.ctx = ctx;
  assign view.depth = walk_context.depth;
  assign view.size = walk_context.size;
  assign view.level = level;
  assign view.table_ppn = table_ppn;
  assign view.index = index;
  assign view.cache_way = cache_way;
  assign view.invalid_ways = invalid_ways;

endmodule
