`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int CFG_CHAIN = 15;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // shift mode: scan_en high, resets released, functional inputs quiet
  hohoe_ptw dut (
    .core_clk(core_clk), .cfg_clk(cfg_clk), .core_rst_n(1'b1), .cfg_rst_n(1'b1),
    .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out),
    .l1_0_req_valid(1'b0), .l1_0_req_vpn('0), .l1_0_req_ctx('0), .l1_0_req_tag('0),
    .l1_1_req_valid(1'b0), .l1_1_req_vpn('0), .l1_1_req_ctx('0), .l1_1_req_tag('0),
    .l1_2_req_valid(1'b0), .l1_2_req_vpn('0), .l1_2_req_ctx('0), .l1_2_req_tag('0),
    .l1_3_req_valid(1'b0), .l1_3_req_vpn('0), .l1_3_req_ctx('0), .l1_3_req_tag('0),
    .l1_0_req_ready(), .l1_0_rsp_valid(), .l1_0_rsp_tag(), .l1_0_rsp_ppn(), .l1_0_rsp_perm(),
    .l1_0_rsp_frag(), .l1_0_rsp_status(),
    .l1_1_req_ready(), .l1_1_rsp_valid(), .l1_1_rsp_tag(), .l1_1_rsp_ppn(), .l1_1_rsp_perm(),
    .l1_1_rsp_frag(), .l1_1_rsp_status(),
    .l1_2_req_ready(), .l1_2_rsp_valid(), .l1_2_rsp_tag(), .l1_2_rsp_ppn(), .l1_2_rsp_perm(),
    .l1_2_rsp_frag(), .l1_2_rsp_status(),
    .l1_3_req_ready(), .l1_3_rsp_valid(), .l1_3_rsp_tag(), .l1_3_rsp_ppn(), .l1_3_rsp_perm(),
    .l1_3_rsp_frag(), .l1_3_rsp_status(),
    .reg_req(1'b0), .reg_write(1'b0), .reg_addr('0), .reg_wdata('0),
    .reg_ack(), .reg_rdata(), .reg_error(),
    .axi_arvalid(), .axi_arready(1'b0), .axi_arid(), .axi_araddr(), .axi_arlen(), .axi_arsize(),
    .axi_arburst(), .axi_arcache(), .axi_arprot(),
    .axi_rvalid(1'b0), .axi_rready(), .axi_rid('0), .axi_rdata('0), .axi_rresp('0), .axi_rlast(1'b0),
    .bus_in('0), .bus_out()
  );

  int cycles;
  int seed;

  // Both clocks run at 100 MHz with cfg_clk 2 ns behind. Each chain is read and driven while its clock
  // is low, so a chain of N flops shows the bit driven in cycle c at the read of cycle c + N.
  task automatic shift(input string phase, input bit core_on, input bit cfg_on);
    string sent[CHAINS];
    string seen[CHAINS];
    logic bit_value;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain != CFG_CHAIN) begin
          bit_value = $urandom & 1;
          seen[chain] = {seen[chain], $sformatf("%b", scan_out[chain])};
          sent[chain] = {sent[chain], $sformatf("%b", bit_value)};
          scan_in[chain] = bit_value;
        end
      end
      #1;
      bit_value = $urandom & 1;
      seen[CFG_CHAIN] = {seen[CFG_CHAIN], $sformatf("%b", scan_out[CFG_CHAIN])};
      sent[CFG_CHAIN] = {sent[CFG_CHAIN], $sformatf("%b", bit_value)};
      scan_in[CFG_CHAIN] = bit_value;
      #1 core_clk = core_on;
      #2 cfg_clk = cfg_on;
      #3 core_clk = 1'b0;
      #2 cfg_clk = 1'b0;
      #1;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: phase %s chain %0d sent %s", phase, chain, sent[chain]);
      $display("scan_shift: phase %s chain %0d seen %s", phase, chain, seen[chain]);
    end
  endtask

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles < 1) begin
      $display("scan_shift: no +cycles");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    // both clocks, then each alone, so a chain must shift on its own clock and stand still without it
    shift("both", 1'b1, 1'b1);
    shift("cfg_clk", 1'b0, 1'b1);
    shift("core_clk", 1'b1, 1'b0);
    $display("scan_shift: end");
    $finish;
  end

endmodule
