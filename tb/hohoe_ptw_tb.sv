`timescale 1ns/1ps

module hohoe_ptw_tb;

  import hohoe_ref_pkg::*;
  import hohoe_tb_pkg::*;
  import hohoe_runs_pkg::*;

  // design ports
  logic          core_clk;
  logic          cfg_clk;
  wire           core_rst_n;
  wire           cfg_rst_n;

  logic [3:0]    req_valid;
  wire  [3:0]    req_ready;
  logic [35:0]   req_vpn [PORTS];
  logic [3:0]    req_ctx [PORTS];
  logic [7:0]    req_tag [PORTS];
  wire  [3:0]    rsp_valid;
  wire  [7:0]    rsp_tag [PORTS];
  wire  [27:0]   rsp_ppn [PORTS];
  wire  [2:0]    rsp_perm [PORTS];
  wire  [4:0]    rsp_frag [PORTS];
  wire  [1:0]    rsp_status [PORTS];

  logic          reg_req;
  logic          reg_write;
  logic [15:0]   reg_addr;
  logic [31:0]   reg_wdata;
  wire           reg_ack;
  wire  [31:0]   reg_rdata;
  wire           reg_error;

  wire           axi_arvalid;
  wire           axi_arready;
  wire  [4:0]    axi_arid;
  wire  [39:0]   axi_araddr;
  wire  [7:0]    axi_arlen;
  wire  [2:0]    axi_arsize;
  wire  [1:0]    axi_arburst;
  wire  [3:0]    axi_arcache;
  wire  [2:0]    axi_arprot;
  wire           axi_rvalid;
  wire           axi_rready;
  wire  [4:0]    axi_rid;
  wire  [511:0]  axi_rdata;
  wire  [1:0]    axi_rresp;
  wire           axi_rlast;

  wire  [575:0]  bus_in;
  wire  [575:0]  bus_out;

  logic          scan_en;
  logic [15:0]   scan_in;
  wire  [15:0]   scan_out;

  hohoe_ptw dut (
    .core_clk        (core_clk),
    .cfg_clk         (cfg_clk),
    .core_rst_n      (core_rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .l1_0_req_valid  (req_valid[0]),
    .l1_0_req_ready  (req_ready[0]),
    .l1_0_req_vpn    (req_vpn[0]),
    .l1_0_req_ctx    (req_ctx[0]),
    .l1_0_req_tag    (req_tag[0]),
    .l1_0_rsp_valid  (rsp_valid[0]),
    .l1_0_rsp_tag    (rsp_tag[0]),
    .l1_0_rsp_ppn    (rsp_ppn[0]),
    .l1_0_rsp_perm   (rsp_perm[0]),
    .l1_0_rsp_frag   (rsp_frag[0]),
    .l1_0_rsp_status (rsp_status[0]),
    .l1_1_req_valid  (req_valid[1]),
    .l1_1_req_ready  (req_ready[1]),
    .l1_1_req_vpn    (req_vpn[1]),
    .l1_1_req_ctx    (req_ctx[1]),
    .l1_1_req_tag    (req_tag[1]),
    .l1_1_rsp_valid  (rsp_valid[1]),
    .l1_1_rsp_tag    (rsp_tag[1]),
    .l1_1_rsp_ppn    (rsp_ppn[1]),
    .l1_1_rsp_perm   (rsp_perm[1]),
    .l1_1_rsp_frag   (rsp_frag[1]),
    .l1_1_rsp_status (rsp_status[1]),
    .l1_2_req_valid  (req_valid[2]),
    .l1_2_req_ready  (req_ready[2]),
    .l1_2_req_vpn    (req_vpn[2]),
    .l1_2_req_ctx    (req_ctx[2]),
    .l1_2_req_tag    (req_tag[2]),
    .l1_2_rsp_valid  (rsp_valid[2]),
    .l1_2_rsp_tag    (rsp_tag[2]),
    .l1_2_rsp_ppn    (rsp_ppn[2]),
    .l1_2_rsp_perm   (rsp_perm[2]),
    .l1_2_rsp_frag   (rsp_frag[2]),
    .l1_2_rsp_status (rsp_status[2]),
    .l1_3_req_valid  (req_valid[3]),
    .l1_3_req_ready  (req_ready[3]),
    .l1_3_req_vpn    (req_vpn[3]),
    .l1_3_req_ctx    (req_ctx[3]),
    .l1_3_req_tag    (req_tag[3]),
    .l1_3_rsp_valid  (rsp_valid[3]),
    .l1_3_rsp_tag    (rsp_tag[3]),
    .l1_3_rsp_ppn    (rsp_ppn[3]),
    .l1_3_rsp_perm   (rsp_perm[3]),
    .l1_3_rsp_frag   (rsp_frag[3]),
    .l1_3_rsp_status (rsp_status[3]),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .reg_error       (reg_error),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_arid        (axi_arid),
    .axi_araddr      (axi_araddr),
    .axi_arlen       (axi_arlen),
    .axi_arsize      (axi_arsize),
    .axi_arburst     (axi_arburst),
    .axi_arcache     (axi_arcache),
    .axi_arprot      (axi_arprot),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rid         (axi_rid),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rlast       (axi_rlast),
    .bus_in          (bus_in),
    .bus_out         (bus_out),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  bit     rready_expected;
  wire    rready_forbidden;
  longint running_cycle;

  hohoe_axi_memory #(.WALKERS(WALKERS)) axi (
    .clock           (core_clk),
    .reset_n         (core_rst_n),
    .arvalid         (axi_arvalid),
    .arready         (axi_arready),
    .arid            (axi_arid),
    .araddr          (axi_araddr),
    .arlen           (axi_arlen),
    .arsize          (axi_arsize),
    .arburst         (axi_arburst),
    .arcache         (axi_arcache),
    .arprot          (axi_arprot),
    .rvalid          (axi_rvalid),
    .rready          (axi_rready),
    .rid             (axi_rid),
    .rdata           (axi_rdata),
    .rresp           (axi_rresp),
    .rlast           (axi_rlast),
    .rready_expected (rready_expected),
    .rready_forbidden(rready_forbidden)
  );

  hohoe_port_reset_checker port_reset (
    .clock     (core_clk),
    .reset_n   (core_rst_n),
    .arvalid   (axi_arvalid),
    .rready    (axi_rready),
    .req_valid (req_valid),
    .req_ready (req_ready),
    .rsp_valid (rsp_valid)
  );

  hohoe_bus_checker bus (
    .clock   (core_clk),
    .bus_in  (bus_in),
    .bus_out (bus_out)
  );

  // clocks and resets

  initial begin
    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_clk = 1'b0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    cfg_clk = 1'b0;
    #3.7;
    forever #5.0 cfg_clk = ~cfg_clk;
  end

  assign core_rst_n = !core_reset_drive;
  assign cfg_rst_n = !cfg_reset_drive;

  // core phase
  assign rready_forbidden = core_phase == CORE_CLEARING && cycle - release_cycle <= CLEAR_MIN;

  // The phase moves between edges, so that every process at an edge sees one value. The port reset checker
  // judges the outputs from the fall of core_rst_n, and the phase checks below from the fourth edge after it.
  always @(negedge core_clk) begin
    cycle = cycle + 1;
    if (core_phase == CORE_ASSERTED && cycle >= assert_cycle + RESET_ACT_EDGES + 1)
      core_phase = CORE_IN_RESET;
    if (core_phase == CORE_CLEARING && ready_seen[0] && ready_seen[1] && ready_seen[2] && ready_seen[3]) begin
      core_phase = CORE_RUNNING;
      running_cycle = cycle;
    end
    if (core_phase == CORE_CLEARING && cycle > release_cycle + CLEAR_MAX) begin
      fail("L1 ports not ready after the clear");
      ready_seen = '{default: 1'b1};
    end
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run still going after %0d cycles", cycle_limit));
      report_outstanding();
      $display("BENCH FAIL");
      $finish;
    end
    rready_expected = core_phase == CORE_RUNNING && cycle >= running_cycle + 3;
  end

  // L1 requesters and the scoreboard

  function automatic void check_response(int p);
    bit [7:0] tag;
    translation_t seen;
    translation_t allowed [$];
    bit matched;
    response_record_t record;
    string text;
    tag = rsp_tag[p];
    if ($isunknown(rsp_tag[p]) || $isunknown(rsp_status[p]) || $isunknown(rsp_ppn[p]) || $isunknown(rsp_perm[p]) ||
        $isunknown(rsp_frag[p])) begin
      fail($sformatf("port %0d response with unknown fields", p));
      return;
    end
    // R2 one answer for each accepted tag
    if (!requests[p][tag].busy) begin
      fail($sformatf("port %0d response to tag %0d, which is not outstanding", p, tag));
      return;
    end
    seen.status = rsp_status[p];
    seen.ppn = rsp_ppn[p];
    seen.perm = rsp_perm[p];
    seen.frag = rsp_frag[p];
    acceptable(requests[p][tag].context_id, requests[p][tag].vpn, requests[p][tag].accepted, cycle, allowed);
    matched = 1'b0;
    foreach (allowed[i])
      if (allowed[i] == seen)
        matched = 1'b1;
    if (!matched) begin
      text = "";
      foreach (allowed[i])
        text = {text, " {", describe(allowed[i]), "}"};
      fail($sformatf("port %0d tag %0d context %0d vpn %09h: got {%s}, expected one of%s", p, tag,
                     requests[p][tag].context_id, requests[p][tag].vpn, describe(seen), text));
    end
    if (verbose)
      $display("[%0d] port %0d tag %0d context %0d vpn %09h accepted %0d: %s", cycle, p, tag,
               requests[p][tag].context_id, requests[p][tag].vpn, requests[p][tag].accepted, describe(seen));
    record.port = p;
    record.tag = tag;
    record.vpn = requests[p][tag].vpn;
    record.context_id = requests[p][tag].context_id;
    record.accepted = requests[p][tag].accepted;
    record.answered = cycle;
    record.result = seen;
    response_log.push_back(record);
    requests[p][tag].busy = 1'b0;
    outstanding[p]--;
    responses_total++;
  endfunction

  function automatic int free_tag(int p);
    int start;
    int tag;
    start = $urandom_range(255);
    for (int k = 0; k < 256; k++) begin
      tag = (start + k) % 256;
      if (!requests[p][tag].busy)
        return tag;
    end
    return -1;
  endfunction

  function automatic void drive_port(int p);
    int tag;
    if (req_valid[p] && req_ready[p] === 1'b1) begin
      tag = req_tag[p];
      requests[p][tag].busy = 1'b1;
      requests[p][tag].vpn = req_vpn[p];
      requests[p][tag].context_id = req_ctx[p];
      requests[p][tag].accepted = cycle;
      outstanding[p]++;
      if (outstanding[p] > max_outstanding[p])
        max_outstanding[p] = outstanding[p];
      handshakes[p]++;
      requests_total++;
      presenting[p] = 1'b0;
    end
    if (!presenting[p] && send_queue[p].size() > 0) begin
      if (gap_count[p] < send_queue[p][0].gap) begin
        gap_count[p]++;
      end else begin
        tag = free_tag(p);
        if (tag >= 0) begin
          req_vpn[p] <= send_queue[p][0].vpn;
          req_ctx[p] <= send_queue[p][0].context_id;
          req_tag[p] <= 8'(tag);
          req_valid[p] <= 1'b1;
          presenting[p] = 1'b1;
          gap_count[p] = 0;
          void'(send_queue[p].pop_front());
        end
      end
    end
    if (!presenting[p]) begin
      req_valid[p] <= 1'b0;
      req_vpn[p] <= {4'($urandom), $urandom};
      req_ctx[p] <= 4'($urandom);
      req_tag[p] <= 8'($urandom);
    end
  endfunction

  always @(posedge core_clk) begin
    case (core_phase)
      CORE_ASSERTED: begin
        req_valid <= '0;
      end
      CORE_IN_RESET: begin
        req_valid <= '0;
        if (req_ready !== 4'b0000)
          fail($sformatf("L1 ready %b in reset", req_ready));
        if (rsp_valid !== 4'b0000)
          fail($sformatf("L1 response %b in reset", rsp_valid));
      end
      default: begin
        if ($isunknown(req_ready) || $isunknown(rsp_valid))
          fail($sformatf("L1 control outputs unknown (ready %b, response %b)", req_ready, rsp_valid));
        if (core_phase == CORE_CLEARING) begin
          if (release_edge < 0)
            release_edge = cycle;
          clear_cycles = cycle - release_cycle;
          for (int p = 0; p < PORTS; p++) begin
            if (req_ready[p] === 1'b1 && clear_cycles <= CLEAR_MIN)
              fail($sformatf("L1 port %0d ready %0d cycles after reset, during the clear", p, clear_cycles));
            if (req_ready[p] === 1'b1 && !ready_seen[p]) begin
              ready_seen[p] = 1'b1;
              ready_at[p] = cycle;
              $display("[%0d] port %0d ready %0d cycles after the core reset ends", cycle, p, clear_cycles);
            end
          end
        end
        for (int p = 0; p < PORTS; p++)
          if (rsp_valid[p] === 1'b1)
            check_response(p);
        for (int p = 0; p < PORTS; p++)
          drive_port(p);
      end
    endcase
    -> core_edge;
  end

  // register port pins and their checks

  always @(negedge cfg_clk) begin
    cfg_edges = cfg_edges + 1;
    if (cfg_phase == CORE_ASSERTED && cfg_edges >= cfg_assert_edge + CFG_RESET_ACT_EDGES + 1)
      cfg_phase = CORE_IN_RESET;
  end

  always @(posedge cfg_clk) begin
    cfg_posedges = cfg_posedges + 1;
    if (cfg_phase == CORE_IN_RESET && reg_ack !== 1'b0)
      fail("reg_ack not low in cfg reset");
    if (cfg_phase == CORE_RUNNING) begin
      if ($isunknown(reg_ack))
        fail("reg_ack unknown");
      if (!register_active && reg_ack === 1'b1)
        fail("reg_ack without a request");
    end
    if (verbose && (reg_req || reg_ack !== 1'b0 || !cfg_rst_n))
      $display("[%0d] cfg edge %0d: cfg_rst_n %b reg_req %b reg_ack %b", cycle, cfg_edges, cfg_rst_n, reg_req, reg_ack);
    reg_ack_seen = reg_ack === 1'b1;
    cfg_reset_seen = cfg_rst_n !== 1'b1;
    reg_rdata_seen = reg_rdata;
    reg_error_seen = reg_error === 1'b1;
    reg_req <= reg_req_drive;
    if (reg_req_drive) begin
      reg_write <= reg_write_drive;
      reg_addr <= reg_addr_drive;
      reg_wdata <= reg_wdata_drive;
    end else begin
      reg_write <= 1'($urandom);
      reg_addr <= 16'($urandom);
      reg_wdata <= $urandom;
    end
    -> cfg_edge;
  end

  // handshake edges at the pins, against which runs time leaf selections and cfg resets
  always @(posedge reg_req)
    reg_req_rose = $realtime;

  always @(posedge reg_ack)
    reg_ack_rose = $realtime;

  // the run

  hohoe_runs bench;

  initial begin
    string test;
    int seed;
    cycle = 1;
    cycle_limit = 200000;
    cfg_edges = 0;
    cfg_posedges = 0;
    core_phase = CORE_ASSERTED;
    cfg_phase = CORE_ASSERTED;
    assert_cycle = 1;
    cfg_assert_edge = 1;
    release_cycle = 0;
    release_edge = 0;
    clear_cycles = 0;
    error_count = 0;
    core_reset_count = 0;
    core_reset_drive = 1'b1;
    cfg_reset_drive = 1'b1;
    register_active = 1'b0;
    register_busy = 1'b0;
    register_abort = 1'b0;
    reg_req_drive = 1'b0;
    rready_expected = 1'b0;
    responses_total = 0;
    requests_total = 0;
    response_log.delete();
    for (int p = 0; p < PORTS; p++) begin
      handshakes[p] = 0;
      max_outstanding[p] = 0;
      ready_seen[p] = 1'b0;
      ready_at[p] = 0;
    end
    reset_requesters();
    axi_defaults();
    axi_reads_total = 0;
    axi_reads_done = 0;
    foreach (axi_reads_by_context[c])
      axi_reads_by_context[c] = 0;
    reset_tables();
    reset_configs(0);
    req_valid = '0;
    reg_req = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    verbose = $test$plusargs("verbose");
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    $display("run %s, %0d walkers", test, WALKERS);
    bench = new();
    bench.run(test);
  end

endmodule
