module hohoe_miss_queue
  import hohoe_ptw_pkg::*;
(
  input  logic clock,
  input  logic reset_n,
  input  logic test_enable,

  input  logic lookup_valid,
  input  logic lookup_replay,
  input  logic [QUEUE_BITS-1:0] lookup_index,
  input  logic [PORT_BITS-1:0] lookup_port,
  input  request_t lookup_request,
  input  logic [1:0] lookup_size,
  input  logic lookup_fault,
  input  logic lookup_hit,
  input  logic [WALKERS-1:0] lookup_key_match,
  input  logic lookup_same_key,
  output logic lookup_respond,

  input  logic [WALKERS-1:0] walker_idle,
  input  logic [WALKERS-1:0] walker_open,
  output logic [WALKERS-1:0] walker_start,
  output logic [INDEX_BITS-1:0] start_index,

  input  logic [CTX_BITS-1:0] leaf_ctx,
  input  logic [VPN_BITS-1:0] leaf_vpn,
  input  logic end_valid,
  input  walk_end_t walk_end,
  input  logic end_marked,

  output logic replay_valid,
  output logic [QUEUE_BITS-1:0] replay_index,
  output request_t replay_request,
  input  logic replay_grant,

  output logic [PORTS-1:0] port_has_done,
  output logic [PORTS-1:0] port_credit,
  output logic [PORTS-1:0] drain_valid,
  output response_t [PORTS-1:0] drain_response,

  input  logic [CTX_BITS-1:0] sweep_ctx,
  output logic sweep_answers
);

  logic [QUEUE_ENTRIES-1:0] free;
  logic [QUEUE_ENTRIES-1:0] waiting;
  logic [QUEUE_ENTRIES-1:0] replaying;
  logic [QUEUE_ENTRIES-1:0] done;
  logic [QUEUE_ENTRIES-1:0][1:0] status;
  request_t [QUEUE_ENTRIES-1:0] entry_request;

  logic [QUEUE_ENTRIES-1:0] allocate;
  logic [QUEUE_ENTRIES-1:0] replay_here;
  logic [QUEUE_ENTRIES-1:0] drain;
  logic [QUEUE_ENTRIES-1:0] replay_grant_entry;

  // outcome of the lookup in its fourth cycle
  logic live;
  logic miss;
  logic [WALKERS-1:0] started;
  logic [WALKERS-1:0] merge_vector;
  logic merged;
  logic [WALKER_BITS-1:0] merge_walker;
  logic [WALKERS-1:0] first_idle;
  logic [WALKER_BITS-1:0] idle_walker;
  logic [AVAILABLE_BITS-1:0] available;
  logic any_waiting;
  logic new_walk;
  logic walking;
  logic [WALKER_BITS-1:0] chosen_walker;

  // padded to a power of two, so that an index past the last entry reads a defined row
  logic [2**QUEUE_BITS-1:0] replaying_padded;
  logic [2**QUEUE_BITS-1:0] waiting_padded;

  for (genvar r = 0; r < 2**QUEUE_BITS; r++) begin : g_padded
    assign replaying_padded[r] = replaying[padded_row(r, QUEUE_ENTRIES)];
    assign waiting_padded[r] = waiting[padded_row(r, QUEUE_ENTRIES)];
  end

  assign live = lookup_valid && (!lookup_replay || replaying_padded[lookup_index]);
  assign lookup_respond = live && (lookup_fault || lookup_hit);
  assign miss = live && !lookup_fault && !lookup_hit;

  // a walk started at the last edge was not in the key compare, so use the lookup-to-lookup compare
  always_comb begin
    for (int w = 0; w < WALKERS; w++) begin
      merge_vector[w] = walker_open[w] && (started[w] ? lookup_same_key : lookup_key_match[w]);
    end
  end

  assign merged = merge_vector != '0;

  // a walk closes or is marked before another can start on its block, so the encode below sees one match
  merge_unique: assert property (@(posedge clock) disable iff (reset_n !== 1'b1) !miss || (merge_vector & (merge_vector - 1'b1)) == '0);
  assign first_idle = walker_idle & (~walker_idle + WALKERS'(1));

  always_comb begin
    merge_walker = '0;
    idle_walker = '0;
    for (int w = 0; w < WALKERS; w++) begin
      if (merge_vector[w]) begin
        merge_walker = merge_walker | WALKER_BITS'(w);
      end
      if (first_idle[w]) begin
        idle_walker = idle_walker | WALKER_BITS'(w);
      end
    end
  end

  assign any_waiting = waiting != '0;

  // a replay brings its held walker; a new miss takes one only when nothing older waits
  assign new_walk = miss && !merged && (lookup_replay || (!any_waiting && available != '0));
  assign walking = merged || new_walk;
  assign chosen_walker = merged ? merge_walker : idle_walker;
  assign walker_start = new_walk ? first_idle : '0;
  assign start_index = level_index(lookup_request.vpn[INDEX_BITS-1:0], 1'b1, lookup_size);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      started <= '0;
    end else begin
      started <= walker_start;
    end
  end

  // free walkers not held by a replay; a replay grant and a new walk of a new miss never meet
  logic [1:0] released;
  logic taken;

  assign released = {1'b0, end_valid} + {1'b0, lookup_valid && lookup_replay && !new_walk};
  assign taken = replay_grant || (new_walk && !lookup_replay);

  available_range: assert property (@(posedge clock) disable iff (reset_n !== 1'b1) available <= AVAILABLE_BITS'(WALKERS));

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      available <= AVAILABLE_BITS'(WALKERS);
    end else if (taken) begin
      available <= available + AVAILABLE_BITS'(released) - AVAILABLE_BITS'(1);
    end else begin
      available <= available + AVAILABLE_BITS'(released);
    end
  end

  // slot of the port's own share
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic [PORT_SHARE-1:0] port_free;
    logic [PORT_SHARE-1:0] port_done;
    logic [PORT_SHARE-1:0] first_free;
    logic [PORT_SHARE-1:0] first_done;
    logic take;
    response_t response;

    assign port_free = free[p*PORT_SHARE +: PORT_SHARE];
    assign port_done = done[p*PORT_SHARE +: PORT_SHARE];
    assign first_free = port_free & (~port_free + PORT_SHARE'(1));
    assign first_done = port_done & (~port_done + PORT_SHARE'(1));

    // a done entry goes out in a cycle without a lookup response on the port
    assign take = port_done != '0 && !(lookup_respond && lookup_port == PORT_BITS'(p));

    always_comb begin
      response = '0;
      for (int s = 0; s < PORT_SHARE; s++) begin
        if (first_done[s]) begin
          response.tag = response.tag | entry_request[p*PORT_SHARE+s].tag;
          response.translation = response.translation | entry_request[p*PORT_SHARE+s].vpn;
          response.status = response.status | status[p*PORT_SHARE+s];
        end
      end
    end

    for (genvar s = 0; s < PORT_SHARE; s++) begin : g_slot
      assign allocate[p*PORT_SHARE+s] = miss && !lookup_replay && lookup_port == PORT_BITS'(p) && first_free[s];
      assign drain[p*PORT_SHARE+s] = take && first_done[s];
    end

    assign port_has_done[p] = port_done != '0;
    assign port_credit[p] = take || (lookup_respond && lookup_port == PORT_BITS'(p));
    assign drain_valid[p] = take;
    assign drain_response[p] = response;
  end

  // entries
  for (genvar i = 0; i < QUEUE_ENTRIES; i++) begin : g_entry
    assign replay_here[i] = lookup_valid && lookup_replay && lookup_index == QUEUE_BITS'(i);
    assign replay_grant_entry[i] = replay_grant && replay_index == QUEUE_BITS'(i);

    hohoe_queue_entry u_entry (
      .clock(clock),
      .reset_n(reset_n),
      .test_enable(test_enable),
      .allocate(allocate[i]),
      .allocate_walking(walking),
      .allocate_owner(new_walk),
      .allocate_walker(chosen_walker),
      .allocate_request(lookup_request),
      .replay_grant(replay_grant_entry[i]),
      .replay_here(replay_here[i]),
      .replay_walk(miss),
      .replay_owner(new_walk),
      .replay_walker(chosen_walker),
      .leaf_ctx(leaf_ctx),
      .leaf_vpn(leaf_vpn),
      .end_valid(end_valid),
      .walk_end(walk_end),
      .end_marked(end_marked),
      .drain(drain[i]),
      .free(free[i]),
      .waiting(waiting[i]),
      .replaying(replaying[i]),
      .done(done[i]),
      .status(status[i]),
      .request(entry_request[i])
    );
  end

  // answers of the invalidated context not yet sent; a done entry keeps its context
  always_comb begin
    sweep_answers = 1'b0;
    for (int i = 0; i < QUEUE_ENTRIES; i++) begin
      if (done[i] && entry_request[i].ctx == sweep_ctx) begin
        sweep_answers = 1'b1;
      end
    end
  end

  // allocation order; older[i][j] is set when entry i was allocated first
  logic [QUEUE_ENTRIES-1:0][QUEUE_ENTRIES-1:0] older;

  for (genvar i = 0; i < QUEUE_ENTRIES; i++) begin : g_age_row
    for (genvar j = 0; j < QUEUE_ENTRIES; j++) begin : g_age_column
      if (i < j) begin : g_stored
        logic earlier;
        always_ff @(posedge clock) begin
          if (allocate[i]) begin
            earlier <= 1'b0;
          end else if (allocate[j]) begin
            earlier <= 1'b1;
          end
        end
        assign older[i][j] = earlier;
      end else if (i > j) begin : g_mirror
        assign older[i][j] = !older[j][i];
      end else begin : g_self
        assign older[i][j] = 1'b0;
      end
    end
  end

  // oldest waiting entry, one cycle ahead of its replay request
  logic [QUEUE_ENTRIES-1:0] oldest;
  logic [QUEUE_ENTRIES-1:0] oldest_q;
  logic replay_pending;

  always_comb begin
    for (int i = 0; i < QUEUE_ENTRIES; i++) begin
      oldest[i] = waiting[i];
      for (int j = 0; j < QUEUE_ENTRIES; j++) begin
        if (waiting[j] && older[j][i]) begin
          oldest[i] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      oldest_q <= '0;
      replay_pending <= 1'b0;
    end else begin
      oldest_q <= oldest;
      replay_pending <= oldest_q != '0;
    end
  end

  logic [QUEUE_BITS-1:0] oldest_index;
  request_t oldest_request;

  always_comb begin
    oldest_index = '0;
    oldest_request = '0;
    for (int i = 0; i < QUEUE_ENTRIES; i++) begin
      if (oldest_q[i]) begin
        oldest_index = oldest_index | QUEUE_BITS'(i);
        oldest_request = oldest_request | entry_request[i];
      end
    end
  end

  always_ff @(posedge clock) begin
    if (oldest_q != '0) begin
      replay_index <= oldest_index;
      replay_request <= oldest_request;
    end
  end

  // the entry may have left waiting since it was picked; its port's done entries go first
  logic [PORT_BITS-1:0] replay_port;

  assign replay_port = PORT_BITS'(replay_index / QUEUE_BITS'(PORT_SHARE));
  assign replay_valid = replay_pending && waiting_padded[replay_index] && available != '0 && !port_has_done[replay_port];

endmodule
