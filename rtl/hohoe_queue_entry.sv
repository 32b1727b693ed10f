module hohoe_queue_entry
  import hohoe_ptw_pkg::*;
(
  input  logic clock,
  input  logic reset_n,
  input  logic test_enable,

  input  logic allocate,
  input  logic allocate_walking,
  input  logic allocate_owner,
  input  logic [WALKER_BITS-1:0] allocate_walker,
  input  request_t allocate_request,

  input  logic replay_grant,
  input  logic replay_here,
  input  logic replay_walk,
  input  logic replay_owner,
  input  logic [WALKER_BITS-1:0] replay_walker,

  input  logic [CTX_BITS-1:0] leaf_ctx,
  input  logic [VPN_BITS-1:0] leaf_vpn,
  input  logic end_valid,
  input  walk_end_t walk_end,
  input  logic end_marked,

  input  logic drain,

  output logic free,
  output logic waiting,
  output logic replaying,
  output logic done,
  output logic [1:0] status,
  output request_t request
);

  typedef enum logic [2:0] {
    FREE = 3'd0,
    WAITING = 3'd1,
    REPLAYING = 3'd2,
    WALKING = 3'd3,
    DONE = 3'd4
  } state_t;

  state_t state;
  logic owner;
  logic [WALKER_BITS-1:0] walker;
  logic gated_clock;
  logic load;

  logic replay_live;
  logic attached;
  logic in_range;
  logic eligible;
  logic answered;
  logic failed;
  logic returned;
  translation_t answer;

  assign replay_live = replay_here && state == REPLAYING;
  assign attached = state == WALKING && walker == walk_end.walker;

  // VPN compare a cycle ahead of the walk end, while its class is still being chosen
  logic match_high;
  logic match_middle;
  logic match_low;
  logic fresh;

  always_ff @(posedge clock) begin
    match_high <= request.ctx == leaf_ctx && request.vpn[35:9] == leaf_vpn[35:9];
    match_middle <= request.vpn[8:4] == leaf_vpn[8:4];
    match_low <= request.vpn[3:0] == leaf_vpn[3:0];
  end

  // an entry written at the compare edge was compared with its old request
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      fresh <= 1'b0;
    end else begin
      fresh <= allocate;
    end
  end

  // inside the installed entry: context and the VPN above the class size
  assign in_range = walk_end.kind == END_LEAF
                 && !fresh
                 && match_high
                 && (walk_end.class_2m || match_middle)
                 && (walk_end.class_2m || walk_end.class_64k || match_low);

  // a marked walk answers only the misses that wait on it; a replay in its last cycle keeps its own result
  assign eligible = attached
                 || (!end_marked && (state == WAITING || state == WALKING || (state == REPLAYING && !replay_live)));

  assign answered = end_valid && in_range && eligible;
  assign failed = end_valid && attached && owner && walk_end.kind != END_LEAF;
  assign returned = end_valid && attached && !answered && !failed;

  // own VPN below the class size
  always_comb begin
    answer = walk_end.translation;
    if (walk_end.class_2m) begin
      answer.ppn[8:0] = request.vpn[8:0];
    end else if (walk_end.class_64k) begin
      answer.ppn[3:0] = request.vpn[3:0];
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      state <= FREE;
    end else if (allocate) begin
      state <= allocate_walking ? WALKING : WAITING;
    end else if (answered || failed) begin
      state <= DONE;
    end else if (returned) begin
      state <= WAITING;
    end else if (replay_live) begin
      state <= replay_walk ? WALKING : FREE;
    end else if (replay_grant && state == WAITING) begin
      state <= REPLAYING;
    end else if (drain && state == DONE) begin
      state <= FREE;
    end
  end

  // request, owner and answer, clocked only when written
  assign load = allocate || answered || failed || (replay_live && replay_walk);

  hohoe_clock_gate u_clock_gate (
    .clock(clock),
    .enable(load),
    .test_enable(test_enable),
    .gated_clock(gated_clock)
  );

  always_ff @(posedge gated_clock) begin
    if (allocate) begin
      request <= allocate_request;
      owner <= allocate_owner;
      walker <= allocate_walker;
    end else if (answered) begin
      request.vpn <= answer;
      status <= STATUS_OK;
    end else if (failed) begin
      request.vpn <= '0;
      status <= (walk_end.kind == END_BUS_ERROR) ? STATUS_BUS_ERROR : STATUS_FAULT;
    end else begin
      owner <= replay_owner;
      walker <= replay_walker;
    end
  end

  assign free = state == FREE;
  assign waiting = state == WAITING;
  assign replaying = state == REPLAYING;
  assign done = state == DONE;

endmodule
