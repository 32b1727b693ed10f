module hohoe_invalidation
  import hohoe_ptw_pkg::*;
(
  input  logic clock,
  input  logic reset_n,

  input  logic invalidate_request,
  input  logic [CTX_BITS-1:0] invalidate_context,
  output logic invalidate_done,

  input  logic pipeline_busy,
  input  logic any_marked,
  input  logic answers_pending,
  output logic open,
  output logic lookup_enable,
  output logic mark,
  output logic [CTX_BITS-1:0] sweep_ctx,

  output logic tlb_step_request,
  output logic tlb_step_write,
  output logic [TLB_SET_BITS-1:0] tlb_step_set,
  output logic [TLB_WAYS-1:0] tlb_step_ways,
  input  logic tlb_step_grant,
  input  logic [TLB_WAYS-1:0] tlb_match,

  output logic cache_step_request,
  output logic cache_step_write,
  output logic [WALK_CACHE_SET_BITS-1:0] cache_step_set,
  output logic [1:0] cache_step_ways,
  input  logic cache_step_grant,
  input  logic [1:0] cache_match
);

  typedef enum logic [2:0] {
    CLEAR = 3'd0,
    IDLE = 3'd1,
    STOP = 3'd2,
    MARK = 3'd3,
    SWEEP = 3'd4,
    WAIT = 3'd5,
    RELEASE = 3'd6
  } state_t;

  state_t state;
  state_t next_state;
  logic tlb_busy;
  logic cache_busy;

  always_comb begin
    next_state = state;
    case (state)
      CLEAR: begin
        if (!tlb_busy && !cache_busy) begin
          next_state = IDLE;
        end
      end
      IDLE: begin
        if (invalidate_request) begin
          next_state = STOP;
        end
      end
      STOP: begin
        if (!pipeline_busy) begin
          next_state = MARK;
        end
      end
      MARK: begin
        next_state = SWEEP;
      end
      SWEEP: begin
        if (!tlb_busy && !cache_busy) begin
          next_state = WAIT;
        end
      end
      // answers from before the acknowledge must reach their ports ahead of it
      WAIT: begin
        if (!any_marked && !answers_pending) begin
          next_state = RELEASE;
        end
      end
      RELEASE: begin
        if (!invalidate_request) begin
          next_state = IDLE;
        end
      end
      default: begin
        next_state = IDLE;
      end
    endcase
  end

  // lookups and replays stop from the request until the sweep is done
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      state <= CLEAR;
      open <= 1'b0;
      lookup_enable <= 1'b0;
      invalidate_done <= 1'b0;
    end else begin
      state <= next_state;
      open <= next_state != CLEAR;
      lookup_enable <= next_state == IDLE || next_state == WAIT || next_state == RELEASE;
      invalidate_done <= state == WAIT && next_state == RELEASE;
    end
  end

  always_ff @(posedge clock) begin
    if (state == IDLE && invalidate_request) begin
      sweep_ctx <= invalidate_context;
    end
  end

  assign mark = state == MARK;

  hohoe_sweep #(
    .SETS(1 << TLB_SET_BITS),
    .WAYS(TLB_WAYS)
  ) u_tlb_sweep (
    .clock(clock),
    .reset_n(reset_n),
    .start(mark),
    .busy(tlb_busy),
    .request(tlb_step_request),
    .write(tlb_step_write),
    .set(tlb_step_set),
    .ways(tlb_step_ways),
    .grant(tlb_step_grant),
    .match(tlb_match)
  );

  hohoe_sweep #(
    .SETS(1 << WALK_CACHE_SET_BITS),
    .WAYS(2)
  ) u_cache_sweep (
    .clock(clock),
    .reset_n(reset_n),
    .start(mark),
    .busy(cache_busy),
    .request(cache_step_request),
    .write(cache_step_write),
    .set(cache_step_set),
    .ways(cache_step_ways),
    .grant(cache_step_grant),
    .match(cache_match)
  );

endmodule
