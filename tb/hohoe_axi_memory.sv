module hohoe_axi_memory #(
  parameter int WALKERS = 16
) (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         arvalid,
  output logic         arready,
  input  logic [4:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic [3:0]   arcache,
  input  logic [2:0]   arprot,
  output logic         rvalid,
  input  logic         rready,
  output logic [4:0]   rid,
  output logic [511:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  input  logic         rready_expected,
  input  logic         rready_forbidden
);

  import hohoe_ref_pkg::*;
  import hohoe_tb_pkg::*;

  bit        presenting;
  bit        arready_clocked;
  bit        rvalid_clocked;
  bit        ready_from_release;
  int        falls;
  int        falls_handled;
  bit        stalled;
  bit [4:0]  stalled_id;
  bit [39:0] stalled_address;

  initial begin
    arready_clocked = 1'b0;
    ready_from_release = 1'b0;
    rvalid_clocked = 1'b0;
    falls = 0;
    falls_handled = 0;
    rid = '0;
    rdata = '0;
    rresp = '0;
    rlast = 1'b0;
    presenting = 1'b0;
    stalled = 1'b0;
  end

  function automatic bit [511:0] garbage_line();
    bit [511:0] line;
    for (int k = 0; k < 16; k++)
      line[32*k +: 32] = $urandom;
    return line;
  endfunction

  // unwritten words read as random entries with the valid bit clear
  function automatic bit [511:0] line_data(bit [39:0] address);
    bit [511:0] line;
    bit [39:0] word;
    bit [63:0] value;
    for (int k = 0; k < 8; k++) begin
      word = {address[39:6], 6'd0} + 40'(8 * k);
      if (word_written(word))
        value = read_word(word);
      else
        value = {$urandom, $urandom} & ~64'd1;
      line[64*k +: 64] = value;
    end
    return line;
  endfunction

  function automatic void accept_read();
    axi_read_t read;
    axi_accept_t accepted;
    int unsigned owner;
    if (arlen != 8'd0 || arsize != 3'b110 || arburst != 2'b01 || arcache != 4'b0011 || arprot != 3'b001)
      fail($sformatf("AR fields: arlen %0d arsize %0d arburst %0d arcache %0d arprot %0d", arlen, arsize, arburst,
                     arcache, arprot));
    if (araddr[5:0] != 6'd0)
      fail($sformatf("AR address %010h not line aligned", araddr));
    if (arid >= WALKERS)
      fail($sformatf("ARID %0d beyond the walkers", arid));
    foreach (axi_pending[i])
      if (axi_pending[i].id == arid)
        fail($sformatf("second read in flight on ARID %0d (%010h and %010h)", arid, axi_pending[i].address, araddr));
    read.id = arid;
    read.address = araddr;
    read.accepted = cycle;
    read.due = cycle + $urandom_range(axi_latency_max, axi_latency_min);
    owner = context_of_address(araddr);
    read.held = axi_hold_new || (axi_hold_context >= 0 && owner == axi_hold_context);
    read.presented = 1'b0;
    read.response = line_response(araddr);
    if (read.response == 2'b00 && $urandom_range(99) < axi_okay_exclusive_pct)
      read.response = 2'b01;
    read.data = line_data(araddr);
    accepted.id = arid;
    accepted.address = araddr;
    accepted.accepted = cycle;
    accepted.time_accepted = $realtime;
    axi_accepts.push_back(accepted);
    foreach (axi_overrides[i])
      if (axi_overrides[i].line == araddr[39:6]) begin
        if (axi_overrides[i].response != 2'b00)
          read.response = axi_overrides[i].response;
        if (axi_overrides[i].invalid_data)
          for (int k = 0; k < 8; k++)
            read.data[64*k] = 1'b0;
        axi_overrides.delete(i);
        break;
      end
    if (verbose)
      $display("[%0d] AR id %0d address %010h", cycle, arid, araddr);
    axi_pending.push_back(read);
    axi_request_cycles.push_back(cycle);
    axi_reads_total++;
    if (owner < 16)
      axi_reads_by_context[owner]++;
  endfunction

  // reads of one ID return in the order of their AR transfers
  function automatic bit older_of_id(int index);
    for (int i = 0; i < index; i++)
      if (axi_pending[i].id == axi_pending[index].id)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int choose_read();
    int candidates [$];
    foreach (axi_pending[i])
      if (!axi_pending[i].held && axi_pending[i].due <= cycle && !older_of_id(i))
        candidates.push_back(i);
    if (candidates.size() == 0)
      return -1;
    if (!axi_reorder)
      return candidates[0];
    return candidates[$urandom_range(candidates.size() - 1)];
  endfunction

  // The subordinate is reset with core_rst_n, also by a pulse that falls and rises between two edges. Once reset,
  // it may hold arready high from the rise on, before any clock edge.
  assign arready = (arready_clocked && falls == falls_handled) || ready_from_release;
  assign rvalid = rvalid_clocked && falls == falls_handled;

  always @(negedge reset_n)
    if ($realtime > 0.0)
      falls++;

  always @(posedge reset_n) begin
    if (axi_ready_at_release) begin
      ready_from_release = 1'b1;
      @(posedge clock);
      ready_from_release <= 1'b0;
    end
  end

  always @(posedge clock) begin
    int chosen;
    bit fresh;
    bit ready;

    fresh = falls != falls_handled;
    ready = (arready_clocked && !fresh) || ready_from_release;
    falls_handled <= falls;
    if (fresh) begin
      axi_pending.delete();
      axi_ar_waiting = 1'b0;
      presenting = 1'b0;
    end

    if (core_phase == CORE_ASSERTED || core_phase == CORE_IN_RESET) begin
      if (core_phase == CORE_IN_RESET) begin
        if (arvalid !== 1'b0)
          fail("axi_arvalid not low in reset");
        if (rready !== 1'b0)
          fail("axi_rready not low in reset");
      end
      axi_pending.delete();
      axi_ar_waiting = 1'b0;
      presenting = 1'b0;
      stalled <= 1'b0;
      arready_clocked <= 1'b0;
      rvalid_clocked <= 1'b0;
      rdata <= garbage_line();
    end else begin
      if ($isunknown(arvalid) || $isunknown(rready))
        fail("AXI control output unknown");
      if (rready_forbidden && rready !== 1'b0)
        fail("axi_rready high during the clear after reset");
      if (rready_expected && !fresh && rready !== 1'b1)
        fail("axi_rready low after the clear");

      // AR channel
      if (stalled && !fresh && (arvalid !== 1'b1 || arid != stalled_id || araddr != stalled_address))
        fail("AR request changed or withdrawn before arready");
      if (arvalid === 1'b1 && ready)
        accept_read();
      axi_ar_waiting = arvalid === 1'b1 && !ready;
      axi_ar_waiting_id = arid;
      axi_ar_waiting_address = araddr;
      stalled <= arvalid === 1'b1 && !ready;
      stalled_id <= arid;
      stalled_address <= araddr;
      arready_clocked <= $urandom_range(99) < axi_arready_pct;

      // R channel
      if (presenting && rready === 1'b1) begin
        foreach (axi_pending[i])
          if (axi_pending[i].presented) begin
            axi_return_cycles[axi_pending[i].address[39:6]] = cycle;
            axi_return_times[axi_pending[i].address[39:6]] = $realtime;
            axi_pending.delete(i);
            break;
          end
        axi_reads_done++;
        presenting = 1'b0;
      end
      if (!presenting) begin
        chosen = choose_read();
        if (chosen >= 0) begin
          axi_pending[chosen].presented = 1'b1;
          presenting = 1'b1;
          rvalid_clocked <= 1'b1;
          rid <= axi_pending[chosen].id;
          rdata <= axi_pending[chosen].data;
          rresp <= axi_pending[chosen].response;
          rlast <= 1'b1;
        end else begin
          rvalid_clocked <= 1'b0;
          rid <= 5'($urandom);
          rdata <= garbage_line();
          rresp <= 2'($urandom);
          rlast <= 1'($urandom);
        end
      end
    end
  end

endmodule
