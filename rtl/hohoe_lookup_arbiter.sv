module hohoe_lookup_arbiter
  import hohoe_ptw_pkg::*;
(
  input  logic clock,
  input  logic reset_n,
  input  logic lookup_enable,

  input  logic [PORTS-1:0] head_valid,
  input  request_t [PORTS-1:0] head_request,
  output logic [PORTS-1:0] pop,
  input  logic [PORTS-1:0] port_has_done,
  input  logic [PORTS-1:0] port_credit,

  input  logic replay_valid,
  input  logic [QUEUE_BITS-1:0] replay_index,
  input  request_t replay_request,
  output logic replay_grant,

  input  logic fill_valid,
  input  logic [2:0] fill_class,
  input  logic fill_way,
  input  logic [TLB_SET_BITS-1:0] fill_set,
  input  logic [WORD_BITS-1:0] fill_word,

  input  logic step_request,
  input  logic step_write,
  input  logic [TLB_SET_BITS-1:0] step_set,
  input  logic [TLB_WAYS-1:0] step_ways,
  output logic step_grant,

  output logic [TLB_WAYS-1:0] way_enable,
  output logic [TLB_WAYS-1:0] way_write,
  output logic [TLB_WAYS-1:0][TLB_SET_BITS-1:0] way_address,
  output logic [WORD_BITS-1:0] way_write_data,

  output logic lookup_valid,
  output logic lookup_replay,
  output logic [QUEUE_BITS-1:0] lookup_index,
  output logic [PORT_BITS-1:0] lookup_port,
  output request_t lookup_request
);

  // queue share of each port, counting its lookups in the pipeline
  logic [PORTS-1:0][CREDIT_BITS-1:0] credit;
  logic [PORTS-1:0] eligible;

  for (genvar p = 0; p < PORTS; p++) begin : g_credit
    always_ff @(posedge clock) begin
      if (!reset_n) begin
        credit[p] <= CREDIT_BITS'(PORT_SHARE);
      end else if (pop[p] && !port_credit[p]) begin
        credit[p] <= credit[p] - CREDIT_BITS'(1);
      end else if (port_credit[p] && !pop[p]) begin
        credit[p] <= credit[p] + CREDIT_BITS'(1);
      end
    end

    assign eligible[p] = head_valid[p] && credit[p] != '0 && !port_has_done[p];
  end

  // fill, then invalidation step, then replay, then the ports in turn
  logic macros_free;
  logic port_turn;
  logic [PORTS-1:0] port_grant;

  assign macros_free = !fill_valid && !step_request;
  assign step_grant = step_request && !fill_valid;
  assign replay_grant = macros_free && lookup_enable && replay_valid;
  assign port_turn = macros_free && lookup_enable && !replay_valid;

  hohoe_round_robin #(
    .N(PORTS)
  ) u_port_arbiter (
    .clock(clock),
    .reset_n(reset_n),
    .request(eligible),
    .advance(port_turn),
    .grant(port_grant)
  );

  assign pop = port_turn ? port_grant : '0;

  // the granted lookup
  request_t granted;
  logic [PORT_BITS-1:0] granted_port;

  always_comb begin
    granted = replay_grant ? replay_request : '0;
    granted_port = replay_grant ? PORT_BITS'(replay_index / QUEUE_BITS'(PORT_SHARE)) : '0;
    for (int p = 0; p < PORTS; p++) begin
      if (pop[p]) begin
        granted = granted | head_request[p];
        granted_port = granted_port | PORT_BITS'(p);
      end
    end
  end

  // macro port of each way
  for (genvar k = 0; k < TLB_WAYS; k++) begin : g_way
    localparam int SIZE_CLASS = k / 2;
    logic [TLB_SET_BITS-1:0] lookup_set;

    if (SIZE_CLASS == CLASS_2M) begin : g_2m
      assign lookup_set = granted.vpn[16:9];
    end else if (SIZE_CLASS == CLASS_64K) begin : g_64k
      assign lookup_set = granted.vpn[11:4];
    end else begin : g_4k
      assign lookup_set = granted.vpn[7:0];
    end

    always_comb begin
      if (fill_valid) begin
        way_enable[k] = fill_class[SIZE_CLASS] && fill_way == 1'(k % 2);
        way_write[k] = 1'b1;
        way_address[k] = fill_set;
      end else if (step_request) begin
        way_enable[k] = step_write ? step_ways[k] : 1'b1;
        way_write[k] = step_write;
        way_address[k] = step_set;
      end else begin
        way_enable[k] = replay_grant || pop != '0;
        way_write[k] = 1'b0;
        way_address[k] = lookup_set;
      end
    end
  end

  assign way_write_data = fill_valid ? fill_word : '0;

  // lookup stage beside the macros' read
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= replay_grant || pop != '0;
    end
  end

  always_ff @(posedge clock) begin
    if (replay_grant || pop != '0) begin
      lookup_replay <= replay_grant;
      lookup_index <= replay_index;
      lookup_port <= granted_port;
      lookup_request <= granted;
    end
  end

endmodule
