`timescale 1ns/1ps

module four_state_tb;

  localparam realtime CORE_HALF = 0.588;
  localparam realtime CFG_HALF = 5.0;
  localparam int CORE_OUTPUTS = 10;
  localparam int CFG_OUTPUTS = 2;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;

  wire [3:0] req_ready;
  wire [3:0] rsp_valid;
  wire axi_arvalid;
  wire axi_rready;
  wire reg_ack;
  wire reg_error;

  // functional mode, every requester quiet, as when the L1s and the AXI subordinate are reset with the core
  hohoe_ptw dut (
    .core_clk(core_clk), .cfg_clk(cfg_clk), .core_rst_n(core_rst_n), .cfg_rst_n(cfg_rst_n),
    .scan_en(1'b0), .scan_in('0), .scan_out(),
    .l1_0_req_valid(1'b0), .l1_0_req_vpn('0), .l1_0_req_ctx('0), .l1_0_req_tag('0),
    .l1_1_req_valid(1'b0), .l1_1_req_vpn('0), .l1_1_req_ctx('0), .l1_1_req_tag('0),
    .l1_2_req_valid(1'b0), .l1_2_req_vpn('0), .l1_2_req_ctx('0), .l1_2_req_tag('0),
    .l1_3_req_valid(1'b0), .l1_3_req_vpn('0), .l1_3_req_ctx('0), .l1_3_req_tag('0),
    .l1_0_req_ready(req_ready[0]), .l1_0_rsp_valid(rsp_valid[0]), .l1_0_rsp_tag(), .l1_0_rsp_ppn(),
    .l1_0_rsp_perm(), .l1_0_rsp_frag(), .l1_0_rsp_status(),
    .l1_1_req_ready(req_ready[1]), .l1_1_rsp_valid(rsp_valid[1]), .l1_1_rsp_tag(), .l1_1_rsp_ppn(),
    .l1_1_rsp_perm(), .l1_1_rsp_frag(), .l1_1_rsp_status(),
    .l1_2_req_ready(req_ready[2]), .l1_2_rsp_valid(rsp_valid[2]), .l1_2_rsp_tag(), .l1_2_rsp_ppn(),
    .l1_2_rsp_perm(), .l1_2_rsp_frag(), .l1_2_rsp_status(),
    .l1_3_req_ready(req_ready[3]), .l1_3_rsp_valid(rsp_valid[3]), .l1_3_rsp_tag(), .l1_3_rsp_ppn(),
    .l1_3_rsp_perm(), .l1_3_rsp_frag(), .l1_3_rsp_status(),
    .reg_req(1'b0), .reg_write(1'b0), .reg_addr('0), .reg_wdata('0),
    .reg_ack(reg_ack), .reg_rdata(), .reg_error(reg_error),
    .axi_arvalid(axi_arvalid), .axi_arready(1'b0), .axi_arid(), .axi_araddr(), .axi_arlen(), .axi_arsize(),
    .axi_arburst(), .axi_arcache(), .axi_arprot(),
    .axi_rvalid(1'b0), .axi_rready(axi_rready), .axi_rid('0), .axi_rdata('0), .axi_rresp('0), .axi_rlast(1'b0),
    .bus_in('0), .bus_out()
  );

  wire [CORE_OUTPUTS-1:0] core_outputs = {axi_rready, axi_arvalid, rsp_valid, req_ready};
  wire [CFG_OUTPUTS-1:0] cfg_outputs = {reg_error, reg_ack};
  string core_names[CORE_OUTPUTS] = '{"l1_0_req_ready", "l1_1_req_ready", "l1_2_req_ready", "l1_3_req_ready",
                                      "l1_0_rsp_valid", "l1_1_rsp_valid", "l1_2_rsp_valid", "l1_3_rsp_valid",
                                      "axi_arvalid", "axi_rready"};
  string cfg_names[CFG_OUTPUTS] = '{"reg_ack", "reg_error"};

  // func periods, cfg_clk 1.3 ns late since the clocks are unrelated
  initial forever #(CORE_HALF) core_clk = ~core_clk;
  initial #1.3 forever #(CFG_HALF) cfg_clk = ~cfg_clk;

  int core_cycles;
  bit core_first;
  bit core_reset_seen;
  bit cfg_reset_seen;
  int core_edges_in_reset;
  int cfg_edges_in_reset;
  bit core_unknown_at_start[CORE_OUTPUTS];
  bit cfg_unknown_at_start[CFG_OUTPUTS];
  int core_samples[CORE_OUTPUTS];
  int core_unknown[CORE_OUTPUTS];
  realtime core_first_unknown[CORE_OUTPUTS];
  int cfg_samples[CFG_OUTPUTS];
  int cfg_unknown[CFG_OUTPUTS];
  realtime cfg_first_unknown[CFG_OUTPUTS];
  int cycles_after_release;
  int ready_cycle = -1;

  // what the outputs show before either reset, from the start in X
  initial #0.5 begin
    for (int index = 0; index < CORE_OUTPUTS; index++)
      core_unknown_at_start[index] = $isunknown(core_outputs[index]);
    for (int index = 0; index < CFG_OUTPUTS; index++)
      cfg_unknown_at_start[index] = $isunknown(cfg_outputs[index]);
  end

  // reset has acted at the third edge after the input falls, in each domain
  always @(negedge core_rst_n) core_reset_seen = 1'b1;
  always @(negedge cfg_rst_n) cfg_reset_seen = 1'b1;

  always @(posedge core_clk) begin
    if (core_reset_seen && !core_rst_n && core_edges_in_reset < 3)
      core_edges_in_reset++;
    if (core_rst_n && core_edges_in_reset == 3)
      cycles_after_release++;
  end

  always @(posedge cfg_clk)
    if (cfg_reset_seen && !cfg_rst_n && cfg_edges_in_reset < 3)
      cfg_edges_in_reset++;

  // outputs are read mid-cycle
  always @(negedge core_clk) begin
    if (core_edges_in_reset == 3)
      for (int index = 0; index < CORE_OUTPUTS; index++) begin
        core_samples[index]++;
        if ($isunknown(core_outputs[index])) begin
          if (core_unknown[index] == 0)
            core_first_unknown[index] = $realtime;
          core_unknown[index]++;
        end
      end
    if (ready_cycle < 0 && cycles_after_release > 0 && req_ready === 4'b1111)
      ready_cycle = cycles_after_release;
  end

  always @(negedge cfg_clk) begin
    if (cfg_edges_in_reset == 3)
      for (int index = 0; index < CFG_OUTPUTS; index++) begin
        cfg_samples[index]++;
        if ($isunknown(cfg_outputs[index])) begin
          if (cfg_unknown[index] == 0)
            cfg_first_unknown[index] = $realtime;
          cfg_unknown[index]++;
        end
      end
  end

  initial begin
    if (!$value$plusargs("cycles=%d", core_cycles) || core_cycles < 1) begin
      $display("four_state: no +cycles");
      $finish;
    end

    // Both resets fall soon after the start from X and rise away from any edge, the cfg reset after 4
    // cfg_clk cycles. The releases may come in either order, so the core reset follows 8 core_clk cycles
    // later as in the bench, or with +core_first after 16 core_clk cycles, before the cfg reset has acted.
    core_first = $test$plusargs("core_first");
    fork
      begin
        #3.1 core_rst_n = 1'b0;
        if (core_first)
          #(16 * 2 * CORE_HALF) core_rst_n = 1'b1;
        else begin
          @(posedge cfg_rst_n);
          #(8 * 2 * CORE_HALF + 0.3) core_rst_n = 1'b1;
        end
      end
      begin
        #4.8 cfg_rst_n = 1'b0;
        #(4 * 2 * CFG_HALF) cfg_rst_n = 1'b1;
      end
    join
    repeat (core_cycles) @(posedge core_clk);
    #(2 * CFG_HALF);

    for (int index = 0; index < CORE_OUTPUTS; index++)
      report(core_names[index], core_unknown_at_start[index], core_samples[index], core_unknown[index],
             core_first_unknown[index]);
    for (int index = 0; index < CFG_OUTPUTS; index++)
      report(cfg_names[index], cfg_unknown_at_start[index], cfg_samples[index], cfg_unknown[index],
             cfg_first_unknown[index]);
    $display("four_state: l1 ready at core_clk edge %0d after the core reset's release", ready_cycle);
    $display("four_state: end");
    $finish;
  end

  function automatic void report(string name, bit at_start, int samples, int unknown, realtime first);
    $display("four_state: %s unknown_at_start %0d samples %0d unknown %0d first_unknown_ns %0.3f",
             name, at_start, samples, unknown, first);
  endfunction

endmodule
