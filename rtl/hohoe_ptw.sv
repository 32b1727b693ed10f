module hohoe_ptw
  import hohoe_ptw_pkg::*;
(
  input  logic          core_clk,
  input  logic          cfg_clk,
  input  logic          core_rst_n,
  input  logic          cfg_rst_n,
  input  logic          l1_0_req_valid,
  output logic          l1_0_req_ready,
  input  logic [35:0]   l1_0_req_vpn,
  input  logic [3:0]    l1_0_req_ctx,
  input  logic [7:0]    l1_0_req_tag,
  output logic          l1_0_rsp_valid,
  output logic [7:0]    l1_0_rsp_tag,
  output logic [27:0]   l1_0_rsp_ppn,
  output logic [2:0]    l1_0_rsp_perm,
  output logic [4:0]    l1_0_rsp_frag,
  output logic [1:0]    l1_0_rsp_status,
  input  logic          l1_1_req_valid,
  output logic          l1_1_req_ready,
  input  logic [35:0]   l1_1_req_vpn,
  input  logic [3:0]    l1_1_req_ctx,
  input  logic [7:0]    l1_1_req_tag,
  output logic          l1_1_rsp_valid,
  output logic [7:0]    l1_1_rsp_tag,
  output logic [27:0]   l1_1_rsp_ppn,
  output logic [2:0]    l1_1_rsp_perm,
  output logic [4:0]    l1_1_rsp_frag,
  output logic [1:0]    l1_1_rsp_status,
  input  logic          l1_2_req_valid,
  output logic          l1_2_req_ready,
  input  logic [35:0]   l1_2_req_vpn,
  input  logic [3:0]    l1_2_req_ctx,
  input  logic [7:0]    l1_2_req_tag,
  output logic          l1_2_rsp_valid,
  output logic [7:0]    l1_2_rsp_tag,
  output logic [27:0]   l1_2_rsp_ppn,
  output logic [2:0]    l1_2_rsp_perm,
  output logic [4:0]    l1_2_rsp_frag,
  output logic [1:0]    l1_2_rsp_status,
  input  logic          l1_3_req_valid,
  output logic          l1_3_req_ready,
  input  logic [35:0]   l1_3_req_vpn,
  input  logic [3:0]    l1_3_req_ctx,
  input  logic [7:0]    l1_3_req_tag,
  output logic          l1_3_rsp_valid,
  output logic [7:0]    l1_3_rsp_tag,
  output logic [27:0]   l1_3_rsp_ppn,
  output logic [2:0]    l1_3_rsp_perm,
  output logic [4:0]    l1_3_rsp_frag,
  output logic [1:0]    l1_3_rsp_status,
  input  logic          reg_req,
  input  logic          reg_write,
  input  logic [15:0]   reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic [31:0]   reg_rdata,
  output logic          reg_error,
  output logic          axi_arvalid,
  input  logic          axi_arready,
  output logic [4:0]    axi_arid,
  output logic [39:0]   axi_araddr,
  output logic [7:0]    axi_arlen,
  output logic [2:0]    axi_arsize,
  output logic [1:0]    axi_arburst,
  output logic [3:0]    axi_arcache,
  output logic [2:0]    axi_arprot,
  input  logic          axi_rvalid,
  output logic          axi_rready,
  input  logic [4:0]    axi_rid,
  input  logic [511:0]  axi_rdata,
  input  logic [1:0]    axi_rresp,
  // every read is a single beat, so each beat is the last
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic          axi_rlast,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [575:0]  bus_in,
  output logic [575:0]  bus_out,
  input  logic          scan_en,
  // scan chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]   scan_out
);

  // resets
  logic core_reset_n;
  logic core_port_enable;
  logic cfg_reset_n;
  // the register port's handshake drops reg_ack itself once the requester is in reset
  /* verilator lint_off UNUSEDSIGNAL */
  logic cfg_port_enable;
  /* verilator lint_on UNUSEDSIGNAL */

  hohoe_reset_sync u_core_reset_sync (
    .clock(core_clk),
    .async_reset_n(core_rst_n),
    .reset_n(core_reset_n),
    .port_enable(core_port_enable)
  );

  hohoe_reset_sync u_cfg_reset_sync (
    .clock(cfg_clk),
    .async_reset_n(cfg_rst_n),
    .reset_n(cfg_reset_n),
    .port_enable(cfg_port_enable)
  );

  // through-bus
  hohoe_through_bus u_through_bus (
    .clock(core_clk),
    .bus_in(bus_in),
    .bus_out(bus_out)
  );

  // register port and context registers
  logic request_level;
  logic held_write;
  logic [15:0] held_address;
  logic [31:0] held_data;
  logic done_level;
  logic [31:0] done_rdata;
  logic done_error;
  logic [CONTEXTS-1:0] context_enable;
  logic [CONTEXTS*PPN_BITS-1:0] context_base;
  logic [CONTEXTS*2-1:0] context_depth;
  logic [CONTEXTS*2-1:0] context_size;
  logic [CONTEXTS-1:0] context_frag_off;
  logic invalidate_request;
  logic [CTX_BITS-1:0] invalidate_context;
  logic invalidate_done;

  hohoe_reg_port u_reg_port (
    .clock(cfg_clk),
    .reset_n(cfg_reset_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_error(reg_error),
    .request_level(request_level),
    .held_write(held_write),
    .held_address(held_address),
    .held_data(held_data),
    .done_level(done_level),
    .done_rdata(done_rdata),
    .done_error(done_error)
  );

  hohoe_reg_core u_reg_core (
    .clock(core_clk),
    .reset_n(core_reset_n),
    .test_enable(scan_en),
    .request_level(request_level),
    .held_write(held_write),
    .held_address(held_address),
    .held_data(held_data),
    .done_level(done_level),
    .done_rdata(done_rdata),
    .done_error(done_error),
    .context_enable(context_enable),
    .context_base(context_base),
    .context_depth(context_depth),
    .context_size(context_size),
    .context_frag_off(context_frag_off),
    .invalidate_request(invalidate_request),
    .invalidate_context(invalidate_context),
    .invalidate_done(invalidate_done)
  );

  // L1 ports
  logic [PORTS-1:0] request_valid;
  logic [PORTS-1:0] request_ready;
  request_t [PORTS-1:0] request;
  logic [PORTS-1:0] rsp_valid;
  logic [PORTS-1:0][TAG_BITS-1:0] rsp_tag;
  logic [PORTS-1:0][PPN_BITS-1:0] rsp_ppn;
  logic [PORTS-1:0][PERM_BITS-1:0] rsp_perm;
  logic [PORTS-1:0][FRAG_BITS-1:0] rsp_frag;
  logic [PORTS-1:0][1:0] rsp_status;

  assign request_valid[0] = l1_0_req_valid;
  assign l1_0_req_ready = request_ready[0];
  assign request[0].vpn = l1_0_req_vpn;
  assign request[0].ctx = l1_0_req_ctx;
  assign request[0].tag = l1_0_req_tag;
  assign l1_0_rsp_valid = rsp_valid[0];
  assign l1_0_rsp_tag = rsp_tag[0];
  assign l1_0_rsp_ppn = rsp_ppn[0];
  assign l1_0_rsp_perm = rsp_perm[0];
  assign l1_0_rsp_frag = rsp_frag[0];
  assign l1_0_rsp_status = rsp_status[0];

  assign request_valid[1] = l1_1_req_valid;
  assign l1_1_req_ready = request_ready[1];
  assign request[1].vpn = l1_1_req_vpn;
  assign request[1].ctx = l1_1_req_ctx;
  assign request[1].tag = l1_1_req_tag;
  assign l1_1_rsp_valid = rsp_valid[1];
  assign l1_1_rsp_tag = rsp_tag[1];
  assign l1_1_rsp_ppn = rsp_ppn[1];
  assign l1_1_rsp_perm = rsp_perm[1];
  assign l1_1_rsp_frag = rsp_frag[1];
  assign l1_1_rsp_status = rsp_status[1];

  assign request_valid[2] = l1_2_req_valid;
  assign l1_2_req_ready = request_ready[2];
  assign request[2].vpn = l1_2_req_vpn;
  assign request[2].ctx = l1_2_req_ctx;
  assign request[2].tag = l1_2_req_tag;
  assign l1_2_rsp_valid = rsp_valid[2];
  assign l1_2_rsp_tag = rsp_tag[2];
  assign l1_2_rsp_ppn = rsp_ppn[2];
  assign l1_2_rsp_perm = rsp_perm[2];
  assign l1_2_rsp_frag = rsp_frag[2];
  assign l1_2_rsp_status = rsp_status[2];

  assign request_valid[3] = l1_3_req_valid;
  assign l1_3_req_ready = request_ready[3];
  assign request[3].vpn = l1_3_req_vpn;
  assign request[3].ctx = l1_3_req_ctx;
  assign request[3].tag = l1_3_req_tag;
  assign l1_3_rsp_valid = rsp_valid[3];
  assign l1_3_rsp_tag = rsp_tag[3];
  assign l1_3_rsp_ppn = rsp_ppn[3];
  assign l1_3_rsp_perm = rsp_perm[3];
  assign l1_3_rsp_frag = rsp_frag[3];
  assign l1_3_rsp_status = rsp_status[3];

  // invalidation engine and clear after reset
  logic open;
  logic lookup_enable;
  logic mark;
  logic [CTX_BITS-1:0] sweep_ctx;
  logic tlb_step_request;
  logic tlb_step_write;
  logic [TLB_SET_BITS-1:0] tlb_step_set;
  logic [TLB_WAYS-1:0] tlb_step_ways;
  logic tlb_step_grant;
  logic [TLB_WAYS-1:0] tlb_match;
  logic cache_step_request;
  logic cache_step_write;
  logic [WALK_CACHE_SET_BITS-1:0] cache_step_set;
  logic [1:0] cache_step_ways;
  logic cache_step_grant;
  logic [1:0] cache_match;
  logic any_marked;
  logic answers_pending;
  logic lookup_valid;
  logic check_valid;

  hohoe_invalidation u_invalidation (
    .clock(core_clk),
    .reset_n(core_reset_n),
    .invalidate_request(invalidate_request),
    .invalidate_context(invalidate_context),
    .invalidate_done(invalidate_done),
    .pipeline_busy(lookup_valid || check_valid),
    .any_marked(any_marked),
    .answers_pending(answers_pending),
    .open(open),
    .lookup_enable(lookup_enable),
    .mark(mark),
    .sweep_ctx(sweep_ctx),
    .tlb_step_request(tlb_step_request),
    .tlb_step_write(tlb_step_write),
    .tlb_step_set(tlb_step_set),
    .tlb_step_ways(tlb_step_ways),
    .tlb_step_grant(tlb_step_grant),
    .tlb_match(tlb_match),
    .cache_step_request(cache_step_request),
    .cache_step_write(cache_step_write),
    .cache_step_set(cache_step_set),
    .cache_step_ways(cache_step_ways),
    .cache_step_grant(cache_step_grant),
    .cache_match(cache_match)
  );

  // ingress
  logic [PORTS-1:0] head_valid;
  request_t [PORTS-1:0] head_request;
  logic [PORTS-1:0] pop;

  for (genvar p = 0; p < PORTS; p++) begin : g_ingress
    hohoe_ingress u_ingress (
      .clock(core_clk),
      .reset_n(core_reset_n),
      .open(open),
      .port_enable(core_port_enable),
      .request_valid(request_valid[p]),
      .request_ready(request_ready[p]),
      .request(request[p]),
      .head_valid(head_valid[p]),
      .head(head_request[p]),
      .pop(pop[p])
    );
  end

  // lookup arbiter
  logic [PORTS-1:0] port_has_done;
  logic [PORTS-1:0] port_credit;
  logic replay_valid;
  logic [QUEUE_BITS-1:0] replay_index;
  request_t replay_request;
  logic replay_grant;
  logic fill_valid;
  logic [2:0] fill_class;
  logic fill_way;
  logic [TLB_SET_BITS-1:0] fill_set;
  logic [WORD_BITS-1:0] fill_word;
  logic [TLB_WAYS-1:0] way_enable;
  logic [TLB_WAYS-1:0] way_write;
  logic [TLB_WAYS-1:0][TLB_SET_BITS-1:0] way_address;
  logic [WORD_BITS-1:0] way_write_data;
  logic lookup_replay;
  logic [QUEUE_BITS-1:0] lookup_index;
  logic [PORT_BITS-1:0] lookup_port;
  request_t lookup_request;

  hohoe_lookup_arbiter u_lookup_arbiter (
    .clock(core_clk),
    .reset_n(core_reset_n),
    .lookup_enable(lookup_enable),
    .head_valid(head_valid),
    .head_request(head_request),
    .pop(pop),
    .port_has_done(port_has_done),
    .port_credit(port_credit),
    .replay_valid(replay_valid),
    .replay_index(replay_index),
    .replay_request(replay_request),
    .replay_grant(replay_grant),
    .fill_valid(fill_valid),
    .fill_class(fill_class),
    .fill_way(fill_way),
    .fill_set(fill_set),
    .fill_word(fill_word),
    .step_request(tlb_step_request),
    .step_write(tlb_step_write),
    .step_set(tlb_step_set),
    .step_ways(tlb_step_ways),
    .step_grant(tlb_step_grant),
    .way_enable(way_enable),
    .way_write(way_write),
    .way_address(way_address),
    .way_write_data(way_write_data),
    .lookup_valid(lookup_valid),
    .lookup_replay(lookup_replay),
    .lookup_index(lookup_index),
    .lookup_port(lookup_port),
    .lookup_request(lookup_request)
  );

  // TLB ways
  logic [TLB_WAYS-1:0] way_hit;
  logic [TLB_WAYS-1:0] way_entry_valid;
  translation_t [TLB_WAYS-1:0] way_translation;

  hohoe_tlb_way #(
    .SIZE_CLASS(CLASS_4K)
  ) u_way_4k_0 (
    .clock(core_clk),
    .test_enable(scan_en),
    .enable(way_enable[0]),
    .write(way_write[0]),
    .address(way_address[0]),
    .write_data(way_write_data),
    .lookup_valid(lookup_valid),
    .lookup_vpn(lookup_request.vpn),
    .lookup_ctx(lookup_request.ctx),
    .hit(way_hit[0]),
    .entry_valid(way_entry_valid[0]),
    .translation(way_translation[0]),
    .sweep_ctx(sweep_ctx),
    .sweep_match(tlb_match[0])
  );

  hohoe_tlb_way #(
    .SIZE_CLASS(CLASS_4K)
  ) u_way_4k_1 (
    .clock(core_clk),
    .test_enable(scan_en),
    .enable(way_enable[1]),
    .write(way_write[1]),
    .address(way_address[1]),
    .write_data(way_write_data),
    .lookup_valid(lookup_valid),
    .lookup_vpn(lookup_request.vpn),
    .lookup_ctx(lookup_request.ctx),
    .hit(way_hit[1]),
    .entry_valid(way_entry_valid[1]),
    .translation(way_translation[1]),
    .sweep_ctx(sweep_ctx),
    .sweep_match(tlb_match[1])
  );

  hohoe_tlb_way #(
    .SIZE_CLASS(CLASS_64K)
  ) u_way_64k_0 (
    .clock(core_clk),
    .test_enable(scan_en),
    .enable(way_enable[2]),
    .write(way_write[2]),
    .address(way_address[2]),
    .write_data(way_write_data),
    .lookup_valid(lookup_valid),
    .lookup_vpn(lookup_request.vpn),
    .lookup_ctx(lookup_request.ctx),
    .hit(way_hit[2]),
    .entry_valid(way_entry_valid[2]),
    .translation(way_translation[2]),
    .sweep_ctx(sweep_ctx),
    .sweep_match(tlb_match[2])
  );

  hohoe_tlb_way #(
    .SIZE_CLASS(CLASS_64K)
  ) u_way_64k_1 (
    .clock(core_clk),
    .test_enable(scan_en),
    .enable(way_enable[3]),
    .write(way_write[3]),
    .address(way_address[3]),
    .write_data(way_write_data),
    .lookup_valid(lookup_valid),
    .lookup_vpn(lookup_request.vpn),
    .lookup_ctx(lookup_request.ctx),
    .hit(way_hit[3]),
    .entry_valid(way_entry_valid[3]),
    .translation(way_translation[3]),
    .sweep_ctx(sweep_ctx),
    .sweep_match(tlb_match[3])
  );

  hohoe_tlb_way #(
    .SIZE_CLASS(CLASS_2M)
  ) u_way_2m_0 (
    .clock(core_clk),
    .test_enable(scan_en),
    .enable(way_enable[4]),
    .write(way_write[4]),
    .address(way_address[4]),
    .write_data(way_write_data),
    .lookup_valid(lookup_valid),
    .lookup_vpn(lookup_request.vpn),
    .lookup_ctx(lookup_request.ctx),
    .hit(way_hit[4]),
    .entry_valid(way_entry_valid[4]),
    .translation(way_translation[4]),
    .sweep_ctx(sweep_ctx),
    .sweep_match(tlb_match[4])
  );

  hohoe_tlb_way #(
    .SIZE_CLASS(CLASS_2M)
  ) u_way_2m_1 (
    .clock(core_clk),
    .test_enable(scan_en),
    .enable(way_enable[5]),
    .write(way_write[5]),
    .address(way_address[5]),
    .write_data(way_write_data),
    .lookup_valid(lookup_valid),
    .lookup_vpn(lookup_request.vpn),
    .lookup_ctx(lookup_request.ctx),
    .hit(way_hit[5]),
    .entry_valid(way_entry_valid[5]),
    .translation(way_translation[5]),
    .sweep_ctx(sweep_ctx),
    .sweep_match(tlb_match[5])
  );

  // context and range check, merge compare
  walker_view_t [WALKERS-1:0] walker_view;
  logic check_replay;
  logic [QUEUE_BITS-1:0] check_index;
  logic [PORT_BITS-1:0] check_port;
  request_t check_request;
  context_t check_context;
  logic check_fault;
  logic [WALKERS-1:0] check_key_match;
  logic check_same_key;

  hohoe_lookup_check u_lookup_check (
    .clock(core_clk),
    .reset_n(core_reset_n),
    .lookup_valid(lookup_valid),
    .lookup_replay(lookup_replay),
    .lookup_index(lookup_index),
    .lookup_port(lookup_port),
    .lookup_request(lookup_request),
    .context_enable(context_enable),
    .context_base(context_base),
    .context_depth(context_depth),
    .context_size(context_size),
    .walker_view(walker_view),
    .check_valid(check_valid),
    .check_replay(check_replay),
    .check_index(check_index),
    .check_port(check_port),
    .check_request(check_request),
    .check_context(check_context),
    .check_fault(check_fault),
    .check_key_match(check_key_match),
    .check_same_key(check_same_key)
  );

  // class select
  logic lookup_hit;
  response_t lookup_response;

  hohoe_class_select u_class_select (
    .way_hit(way_hit),
    .way_translation(way_translation),
    .fault(check_fault),
    .tag(check_request.tag),
    .hit(lookup_hit),
    .response(lookup_response)
  );

  // miss queue
  logic leaf_valid;
  logic [WALKER_BITS-1:0] leaf_walker;
  end_kind_t leaf_kind;
  logic [CTX_BITS-1:0] leaf_ctx;
  logic [VPN_BITS-1:0] leaf_vpn;
  logic [PPN_BITS-1:0] leaf_ppn;
  logic [FRAG_BITS-1:0] leaf_frag_limit;
  logic [PERM_BITS-1:0] leaf_perm;
  logic [TLB_WAYS-1:0] leaf_invalid_ways;
  logic lookup_respond;
  logic [WALKERS-1:0] walker_idle;
  logic [WALKERS-1:0] walker_open;
  logic [WALKERS-1:0] walker_disabled;
  logic [WALKERS-1:0] walker_abort;
  logic [WALKERS-1:0] walker_marked;
  logic [WALKERS-1:0] walker_last_level;
  logic [WALKERS-1:0] walker_start;
  logic [INDEX_BITS-1:0] start_index;
  logic end_valid;
  walk_end_t walk_end;
  logic end_marked;
  logic [PORTS-1:0] drain_valid;
  response_t [PORTS-1:0] drain_response;

  hohoe_miss_queue u_miss_queue (
    .clock(core_clk),
    .reset_n(core_reset_n),
    .test_enable(scan_en),
    .lookup_valid(check_valid),
    .lookup_replay(check_replay),
    .lookup_index(check_index),
    .lookup_port(check_port),
    .lookup_request(check_request),
    .lookup_size(check_context.size),
    .lookup_fault(check_fault),
    .lookup_hit(lookup_hit),
    .lookup_key_match(check_key_match),
    .lookup_same_key(check_same_key),
    .lookup_respond(lookup_respond),
    .walker_idle(walker_idle),
    .walker_open(walker_open),
    .walker_start(walker_start),
    .start_index(start_index),
    .leaf_ctx(leaf_ctx),
    .leaf_vpn(leaf_vpn),
    .end_valid(end_valid),
    .walk_end(walk_end),
    .end_marked(end_marked),
    .replay_valid(replay_valid),
    .replay_index(replay_index),
    .replay_request(replay_request),
    .replay_grant(replay_grant),
    .port_has_done(port_has_done),
    .port_credit(port_credit),
    .drain_valid(drain_valid),
    .drain_response(drain_response),
    .sweep_ctx(sweep_ctx),
    .sweep_answers(answers_pending)
  );

  // responses
  for (genvar p = 0; p < PORTS; p++) begin : g_response
    hohoe_response u_response (
      .clock(core_clk),
      .reset_n(core_reset_n),
      .port_enable(core_port_enable),
      .lookup_valid(lookup_respond && check_port == PORT_BITS'(p)),
      .lookup_response(lookup_response),
      .drain_valid(drain_valid[p]),
      .drain_response(drain_response[p]),
      .rsp_valid(rsp_valid[p]),
      .rsp_tag(rsp_tag[p]),
      .rsp_ppn(rsp_ppn[p]),
      .rsp_perm(rsp_perm[p]),
      .rsp_frag(rsp_frag[p]),
      .rsp_status(rsp_status[p])
    );
  end

  // walkers
  logic [WALKERS-1:0] probe_request;
  logic [WALKERS-1:0] probe_grant;
  logic [WALKERS-1:0] probe_drop;
  logic probe_done;
  logic [WALKER_BITS-1:0] probe_walker;
  logic probe_hit;
  logic [PPN_BITS-1:0] probe_table;
  logic [INDEX_BITS-1:0] probe_index;
  logic probe_way;
  logic [WALKERS-1:0] read_request;
  logic [WALKERS-1:0] read_grant;
  logic [WALKERS-1:0] read_drop;
  logic [WALKERS-1:0] close;
  logic [WALKERS-1:0] step;
  logic [PPN_BITS-1:0] step_table;
  logic [INDEX_BITS-1:0] step_index;

  for (genvar w = 0; w < WALKERS; w++) begin : g_walker
    hohoe_walker u_walker (
      .clock(core_clk),
      .reset_n(core_reset_n),
      .test_enable(scan_en),
      .start(walker_start[w]),
      .start_vpn(check_request.vpn),
      .start_ctx(check_request.ctx),
      .start_context(check_context),
      .start_index(start_index),
      .start_invalid_ways(~way_entry_valid),
      .context_enable(context_enable),
      .probe_request(probe_request[w]),
      .probe_grant(probe_grant[w]),
      .probe_drop(probe_drop[w]),
      .probe_done(probe_done && probe_walker == WALKER_BITS'(w)),
      .probe_hit(probe_hit),
      .probe_table(probe_table),
      .probe_index(probe_index),
      .probe_way(probe_way),
      .read_request(read_request[w]),
      .read_grant(read_grant[w]),
      .read_drop(read_drop[w]),
      .close(close[w]),
      .step(step[w]),
      .step_table(step_table),
      .step_index(step_index),
      .finish(end_valid && walk_end.walker == WALKER_BITS'(w)),
      .mark(mark),
      .mark_ctx(sweep_ctx),
      .idle(walker_idle[w]),
      .open(walker_open[w]),
      .disabled(walker_disabled[w]),
      .abort_request(walker_abort[w]),
      .marked(walker_marked[w]),
      .last_level(walker_last_level[w]),
      .view(walker_view[w])
    );
  end

  assign any_marked = walker_marked != '0;

  // walk cache
  logic cache_fill_valid;
  logic [CTX_BITS-1:0] cache_fill_ctx;
  logic [1:0] cache_fill_level;
  logic [PREFIX_BITS-1:0] cache_fill_prefix;
  logic [PPN_BITS-1:0] cache_fill_table;
  logic cache_fill_way;
  logic random_way;

  hohoe_walk_cache u_walk_cache (
    .clock(core_clk),
    .reset_n(core_reset_n),
    .context_enable(context_enable),
    .probe_request(probe_request),
    .probe_grant(probe_grant),
    .probe_drop(probe_drop),
    .walker_view(walker_view),
    .probe_done(probe_done),
    .probe_walker(probe_walker),
    .probe_hit(probe_hit),
    .probe_table(probe_table),
    .probe_index(probe_index),
    .probe_way(probe_way),
    .fill_valid(cache_fill_valid),
    .fill_ctx(cache_fill_ctx),
    .fill_level(cache_fill_level),
    .fill_prefix(cache_fill_prefix),
    .fill_table(cache_fill_table),
    .fill_way(cache_fill_way),
    .random_way(random_way),
    .step_request(cache_step_request),
    .step_write(cache_step_write),
    .step_set(cache_step_set),
    .step_ways(cache_step_ways),
    .step_ctx(sweep_ctx),
    .step_grant(cache_step_grant),
    .step_match(cache_match)
  );

  // AXI read
  logic turn_valid;
  logic [WALKER_BITS-1:0] turn_walker;
  logic select_valid;
  logic [WALKER_BITS-1:0] select_walker;
  logic select_error;
  table_entry_t select_entry;

  hohoe_axi_read u_axi_read (
    .clock(core_clk),
    .reset_n(core_reset_n),
    .open(open),
    .port_enable(core_port_enable),
    .context_enable(context_enable),
    .read_request(read_request),
    .read_grant(read_grant),
    .walker_view(walker_view),
    .walker_last_level(walker_last_level),
    .walker_disabled(walker_disabled),
    .walker_abort(walker_abort),
    .read_drop(read_drop),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .turn_valid(turn_valid),
    .turn_walker(turn_walker),
    .close(close),
    .select_valid(select_valid),
    .select_walker(select_walker),
    .select_error(select_error),
    .select_entry(select_entry)
  );

  // one beat of 64 bytes, normal non-secure data reads
  assign axi_arlen = 8'd0;
  assign axi_arsize = 3'b110;
  assign axi_arburst = 2'b01;
  assign axi_arcache = 4'b0011;
  assign axi_arprot = 3'b001;

  // walk step and fill

  hohoe_walk_step u_walk_step (
    .clock(core_clk),
    .reset_n(core_reset_n),
    .turn_valid(turn_valid),
    .turn_walker(turn_walker),
    .walker_view(walker_view),
    .select_valid(select_valid),
    .select_walker(select_walker),
    .select_error(select_error),
    .select_entry(select_entry),
    .walker_marked(walker_marked),
    .mark(mark),
    .mark_ctx(sweep_ctx),
    .context_frag_off(context_frag_off),
    .step(step),
    .step_table(step_table),
    .step_index(step_index),
    .cache_fill_valid(cache_fill_valid),
    .cache_fill_ctx(cache_fill_ctx),
    .cache_fill_level(cache_fill_level),
    .cache_fill_prefix(cache_fill_prefix),
    .cache_fill_table(cache_fill_table),
    .cache_fill_way(cache_fill_way),
    .leaf_valid(leaf_valid),
    .leaf_walker(leaf_walker),
    .leaf_kind(leaf_kind),
    .leaf_ctx(leaf_ctx),
    .leaf_vpn(leaf_vpn),
    .leaf_ppn(leaf_ppn),
    .leaf_frag_limit(leaf_frag_limit),
    .leaf_perm(leaf_perm),
    .leaf_invalid_ways(leaf_invalid_ways)
  );

  hohoe_fill u_fill (
    .clock(core_clk),
    .reset_n(core_reset_n),
    .leaf_valid(leaf_valid),
    .leaf_walker(leaf_walker),
    .leaf_kind(leaf_kind),
    .leaf_ctx(leaf_ctx),
    .leaf_vpn(leaf_vpn),
    .leaf_ppn(leaf_ppn),
    .leaf_frag_limit(leaf_frag_limit),
    .leaf_perm(leaf_perm),
    .leaf_invalid_ways(leaf_invalid_ways),
    .walker_marked(walker_marked),
    .mark(mark),
    .mark_ctx(sweep_ctx),
    .end_valid(end_valid),
    .walk_end(walk_end),
    .end_marked(end_marked),
    .fill_valid(fill_valid),
    .fill_class(fill_class),
    .fill_way(fill_way),
    .fill_set(fill_set),
    .fill_word(fill_word),
    .random_way(random_way)
  );

  // chains are stitched after synthesis
  assign scan_out = '0;

endmodule
