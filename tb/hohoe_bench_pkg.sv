`timescale 1ns/1ps

package hohoe_bench_pkg;

  import hohoe_ref_pkg::*;
  import hohoe_tb_pkg::*;

  localparam int REGISTER_TIMEOUT = 6000;
  localparam int ANSWER_TIMEOUT = 40000;

  localparam bit [15:0] ADDRESS_ID = 16'h0000;
  localparam bit [15:0] ADDRESS_INVALIDATE = 16'h0004;

  localparam int FLAG_INVALIDATED = 0;
  localparam int FLAG_WRITTEN = 1;

  // the random way's polynomial and reset value are fixed, its register form is not
  localparam int RANDOM_FORMS = 4;

  // The sequencing shared by the runs sits in a class, so that the simulator builds each task once rather than
  // once for every call.
  class hohoe_bench;

    bit flags [2];

    bit [15:0] random_state [RANDOM_FORMS] = '{default: 16'h0001};
    longint    random_steps;

    // register port

    // four-phase access, abandoned by a cfg reset
    task register_access(input bit write, input bit [15:0] address, input bit [31:0] data, output bit [31:0] rdata,
                         output bit error, output bit completed);
      int waited;
      rdata = '0;
      error = 1'b0;
      completed = 1'b0;
      while (register_busy)
        @(cfg_edge);
      register_busy = 1'b1;
      register_abort = 1'b0;
      if (reg_ack_seen && cfg_phase == CORE_RUNNING && !cfg_reset_seen)
        fail($sformatf("reg_ack high before the %s of %04h", write ? "write" : "read", address));
      reg_req_drive = 1'b1;
      reg_write_drive = write;
      reg_addr_drive = address;
      reg_wdata_drive = data;
      register_active = 1'b1;
      waited = 0;
      do begin
        @(cfg_edge);
        waited++;
        if (waited > REGISTER_TIMEOUT) begin
          fail($sformatf("no reg_ack for %s of %04h", write ? "write" : "read", address));
          register_abort = 1'b1;
        end
      end while (!reg_ack_seen && !register_abort);
      if (!register_abort) begin
        rdata = reg_rdata_seen;
        error = reg_error_seen;
        if (verbose)
          $display("[%0d] register %s of %04h data %08h: reg_rdata %08h reg_error %0d", cycle, write ? "write" : "read",
                   address, data, rdata, error);
        reg_req_drive = 1'b0;
        waited = 0;
        do begin
          @(cfg_edge);
          waited++;
          if (reg_ack_seen && (reg_rdata_seen != rdata || reg_error_seen != error))
            fail("reg_rdata or reg_error changed while reg_ack was high");
          if (reg_ack_seen && waited > 3)
            fail("reg_ack still high after reg_req dropped");
        end while (reg_ack_seen && waited < REGISTER_TIMEOUT && !register_abort);
        completed = !register_abort;
      end
      reg_req_drive = 1'b0;
      register_active = 1'b0;
      register_busy = 1'b0;
    endtask

    task register_write(input bit [15:0] address, input bit [31:0] data);
      bit [31:0] rdata;
      bit error;
      bit completed;
      register_access(1'b1, address, data, rdata, error, completed);
      if (completed && (error || rdata != 32'd0))
        fail($sformatf("write %08h to %04h: reg_error %0d reg_rdata %08h", data, address, error, rdata));
    endtask

    task register_read(input bit [15:0] address, output bit [31:0] rdata);
      bit error;
      bit completed;
      register_access(1'b0, address, 32'd0, rdata, error, completed);
      if (completed && error)
        fail($sformatf("read of %04h: reg_error", address));
    endtask

    task register_expect(input bit [15:0] address, input bit [31:0] expected);
      bit [31:0] rdata;
      register_read(address, rdata);
      if (rdata != expected)
        fail($sformatf("read of %04h: %08h, expected %08h", address, rdata, expected));
    endtask

    task register_expect_error(input bit write, input bit [15:0] address, input bit [31:0] data);
      bit [31:0] rdata;
      bit error;
      bit completed;
      register_access(write, address, data, rdata, error, completed);
      if (completed && (!error || rdata != 32'd0))
        fail($sformatf("%s of %04h: reg_error %0d reg_rdata %08h, expected an error", write ? "write" : "read",
                       address, error, rdata));
    endtask

    function bit [15:0] base_address(int context_id);
      return 16'h0100 + 16'(16 * context_id);
    endfunction

    function bit [15:0] config_address(int context_id);
      return 16'h0104 + 16'(16 * context_id);
    endfunction

    function bit [31:0] config_value(bit enable, int depth, int size, bit frag_off = 1'b0);
      return {22'd0, 2'(size), 2'd0, 2'(depth - 1), 2'd0, frag_off, enable};
    endfunction

    // A register write reaches the model at its request and leaves the old setting at its acknowledge. One that
    // waits through a core reset is performed when the core leaves it, so the model takes it again from the release.
    task write_base(int context_id, bit [27:0] base);
      int resets;
      longint released;
      resets = core_reset_count;
      released = release_cycle;
      shadow_base[context_id] = base;
      begin_config(context_id, shadow_setting(context_id), cycle);
      register_write(base_address(context_id), {4'($urandom), base});
      if (core_reset_count != resets || release_cycle != released) begin
        shadow_base[context_id] = base;
        begin_config(context_id, shadow_setting(context_id), release_cycle);
      end
      end_config(context_id, cycle);
    endtask

    task write_config(int context_id, bit enable, int depth, int size, bit frag_off = 1'b0);
      bit [31:0] junk;
      int resets;
      longint released;
      resets = core_reset_count;
      released = release_cycle;
      junk = $urandom & ~32'h0000_0333;
      shadow_config[context_id] = config_value(enable, depth, size, frag_off);
      begin_config(context_id, shadow_setting(context_id), cycle);
      begin_frag_off(context_id, frag_off, cycle);
      register_write(config_address(context_id), config_value(enable, depth, size, frag_off) | junk);
      if (core_reset_count != resets || release_cycle != released) begin
        shadow_config[context_id] = config_value(enable, depth, size, frag_off);
        begin_config(context_id, shadow_setting(context_id), release_cycle);
        begin_frag_off(context_id, frag_off, release_cycle);
      end
      end_config(context_id, cycle);
      end_frag_off(context_id, cycle);
    endtask

    function bit frag_off_of(int context_id);
      return shadow_config[context_id][1];
    endfunction

    task set_enable(int context_id, bit enable);
      context_config_t setting;
      setting = shadow_setting(context_id);
      write_config(context_id, enable, setting.depth, setting.size, frag_off_of(context_id));
    endtask

    task set_frag_off(int context_id, bit frag_off);
      context_config_t setting;
      setting = shadow_setting(context_id);
      write_config(context_id, setting.enable, setting.depth, setting.size, frag_off);
    endtask

    // the software sequence: the write, then an invalidation that clears what the old value installed
    task change_frag_off(int context_id, bit frag_off);
      set_frag_off(context_id, frag_off);
      invalidate(context_id);
    endtask

    task check_context_registers(int context_id);
      register_expect(base_address(context_id), {4'd0, shadow_base[context_id]});
      register_expect(config_address(context_id), shadow_config[context_id]);
    endtask

    // new root table, base and config
    task configure(int context_id, int depth, int size, bit enable = 1'b1, bit frag_off = 1'b0);
      context_config_t setting;
      setting = '0;
      setting.depth = 3'(depth);
      setting.size = 2'(size);
      write_base(context_id, allocate_table(table_pages(setting, 0), context_id));
      write_config(context_id, enable, depth, size, frag_off);
    endtask

    task invalidate(int context_id);
      longint started;
      started = cycle;
      register_write(ADDRESS_INVALIDATE, {28'($urandom), 4'(context_id)});
      expire_stale(context_id, started, cycle);
    endtask

    task invalidate_in_background(int context_id);
      flags[FLAG_INVALIDATED] = 1'b0;
      fork
        begin
          invalidate(context_id);
          flags[FLAG_INVALIDATED] = 1'b1;
        end
      join_none
    endtask

    // traffic

    task wait_cycles(int count);
      repeat (count) @(core_edge);
    endtask

    function void send(int port, int context_id, bit [35:0] vpn, int gap = 0);
      send_item_t item;
      item.vpn = vpn;
      item.context_id = 4'(context_id);
      item.gap = gap;
      send_queue[port].push_back(item);
    endfunction

    function bit quiet();
      for (int p = 0; p < PORTS; p++)
        if (send_queue[p].size() != 0 || presenting[p] || outstanding[p] != 0)
          return 1'b0;
      return 1'b1;
    endfunction

    function bit queues_empty();
      for (int p = 0; p < PORTS; p++)
        if (send_queue[p].size() != 0 || presenting[p])
          return 1'b0;
      return 1'b1;
    endfunction

    function int outstanding_of_context(int context_id);
      int count;
      count = 0;
      for (int p = 0; p < PORTS; p++)
        for (int t = 0; t < 256; t++)
          if (requests[p][t].busy && requests[p][t].context_id == context_id)
            count++;
      return count;
    endfunction

    function longint oldest_open();
      longint oldest;
      oldest = cycle;
      for (int p = 0; p < PORTS; p++)
        for (int t = 0; t < 256; t++)
          if (requests[p][t].busy && requests[p][t].accepted < oldest)
            oldest = requests[p][t].accepted;
      return oldest;
    endfunction

    task wait_quiet(int limit = ANSWER_TIMEOUT);
      int waited;
      waited = 0;
      while (!quiet()) begin
        @(core_edge);
        waited++;
        if (waited > limit) begin
          fail("requests not answered");
          report_outstanding();
          reset_requesters();
          break;
        end
      end
      wait_cycles(2);
      prune_stale(oldest_open());
      prune_configs(oldest_open());
    endtask

    task wait_reads_pending(int count, int limit = 2000);
      int waited;
      waited = 0;
      while (axi_pending.size() < count) begin
        @(core_edge);
        waited++;
        if (waited > limit) begin
          fail($sformatf("expected %0d AXI reads in flight, saw %0d", count, axi_pending.size()));
          break;
        end
      end
    endtask

    task wait_read_of(bit [39:0] address, int limit = 2000);
      int waited;
      waited = 0;
      while (!axi_line_pending(address)) begin
        @(core_edge);
        waited++;
        if (waited > limit) begin
          fail($sformatf("no AXI read of %010h", address));
          break;
        end
      end
    endtask

    task wait_flag(int which, int limit, string label);
      int waited;
      waited = 0;
      while (!flags[which]) begin
        @(core_edge);
        waited++;
        if (waited > limit) begin
          fail($sformatf("%s did not finish", label));
          break;
        end
      end
    endtask

    // only this request; others may be held on purpose
    task wait_answer(int log_from, int port, bit [35:0] vpn, int limit = ANSWER_TIMEOUT);
      int waited;
      waited = 0;
      while (!answered_since(log_from, port, vpn)) begin
        @(core_edge);
        waited++;
        if (waited > limit) begin
          fail($sformatf("port %0d vpn %09h not answered", port, vpn));
          report_outstanding();
          break;
        end
      end
      wait_cycles(2);
    endtask

    function longint accepted_since(int log_from, int port, bit [35:0] vpn);
      for (int i = log_from; i < response_log.size(); i++)
        if (response_log[i].port == port && response_log[i].vpn == vpn)
          return response_log[i].accepted;
      return -1;
    endfunction

    function bit answered_since(int log_from, int port, bit [35:0] vpn);
      for (int i = log_from; i < response_log.size(); i++)
        if (response_log[i].port == port && response_log[i].vpn == vpn)
          return 1'b1;
      return 1'b0;
    endfunction

    // Walks that lost their entry to another walk may still run after the last answer. Reads that a run holds on
    // purpose are left out.
    task wait_walks_done(int limit = 4000);
      int waited;
      waited = 0;
      while (axi_pending.size() != axi_held_count() && waited < limit) begin
        @(core_edge);
        waited++;
      end
      if (axi_pending.size() != axi_held_count())
        fail("AXI reads still in flight while the bench waits for idle");
      wait_cycles(8);
    endtask

    // one request alone, with the reads it caused and its latency
    longint first_request_delay;
    longint walk_request_delay;

    task probe(int port, int context_id, bit [35:0] vpn, output longint reads, output longint latency);
      longint reads_before;
      int log_before;
      wait_walks_done();
      reads_before = axi_reads_total;
      log_before = response_log.size();
      axi_request_cycles.delete();
      send(port, context_id, vpn);
      wait_answer(log_before, port, vpn);
      wait_walks_done();
      reads = axi_reads_total - reads_before;
      latency = -1;
      first_request_delay = -1;
      for (int i = log_before; i < response_log.size(); i++)
        if (response_log[i].port == port && response_log[i].vpn == vpn) begin
          latency = response_log[i].answered - response_log[i].accepted;
          if (axi_request_cycles.size() > 0)
            first_request_delay = axi_request_cycles[0] - response_log[i].accepted;
        end
    endtask

    function translation_t expected_now(int context_id, bit [35:0] vpn);
      return translate(shadow_setting(context_id), vpn, frag_off_of(context_id));
    endfunction

    // Every answer since the log mark to the page must carry the fragment given, and the rest of a walk with that
    // frag_off. The scoreboard accepts an old frag_off until an invalidation, so runs that know better check here.
    task expect_fragment(int log_from, int context_id, bit [35:0] vpn, bit frag_off, int fragment, string label);
      translation_t expected;
      int count;
      expected = translate(shadow_setting(context_id), vpn, frag_off);
      if (expected.status != STATUS_OK || expected.frag != 5'(fragment))
        fail($sformatf("%s: the model gives %s for context %0d vpn %09h with frag_off %0d, expected fragment %0d",
                       label, describe(expected), context_id, vpn, frag_off, fragment));
      count = 0;
      for (int i = log_from; i < response_log.size(); i++)
        if (response_log[i].context_id == context_id && response_log[i].vpn == vpn) begin
          count++;
          if (response_log[i].result != expected)
            fail($sformatf("%s: context %0d vpn %09h answered %s, frag_off %0d gives %s", label, context_id, vpn,
                           describe(response_log[i].result), frag_off, describe(expected)));
        end
      if (count == 0)
        fail($sformatf("%s: context %0d vpn %09h not answered", label, context_id, vpn));
    endtask

    // a cached translation must hit in the hit latency without a read
    task probe_hit(int port, int context_id, bit [35:0] vpn, string label);
      longint reads;
      longint latency;
      probe(port, context_id, vpn, reads, latency);
      if (reads != 0 || latency != HIT_LATENCY)
        fail($sformatf("%s: context %0d vpn %09h expected a hit, saw %0d reads and latency %0d", label, context_id,
                       vpn, reads, latency));
    endtask

    task probe_walk(int port, int context_id, bit [35:0] vpn, int reads_min, int reads_max, string label);
      longint reads;
      longint latency;
      probe(port, context_id, vpn, reads, latency);
      if (reads < reads_min || reads > reads_max)
        fail($sformatf("%s: context %0d vpn %09h made %0d reads, expected %0d to %0d", label, context_id, vpn, reads,
                       reads_min, reads_max));
    endtask

    // a fault decided in the lookup pipeline takes the hit latency and no read
    task probe_fault(int port, int context_id, bit [35:0] vpn, string label);
      longint reads;
      longint latency;
      probe(port, context_id, vpn, reads, latency);
      if (reads != 0 || latency != HIT_LATENCY)
        fail($sformatf("%s: context %0d vpn %09h expected a fault without a walk, saw %0d reads and latency %0d",
                       label, context_id, vpn, reads, latency));
    endtask

    // first request walks, second hits unless the model says nothing is installed
    task probe_twice(int port, int context_id, bit [35:0] vpn, int reads_min, int reads_max, string label);
      translation_t expected;
      context_config_t setting;
      setting = shadow_setting(context_id);
      expected = expected_now(context_id, vpn);
      if (!setting.enable || !vpn_in_range(setting, vpn)) begin
        probe_fault(port, context_id, vpn, label);
        probe_fault((port + 1) % PORTS, context_id, vpn, label);
      end else begin
        probe_walk(port, context_id, vpn, reads_min, reads_max, label);
        walk_request_delay = first_request_delay;
        if (expected.status == STATUS_OK && expected.perm != 3'd0)
          probe_hit((port + 1) % PORTS, context_id, vpn, label);
        else
          probe_walk((port + 1) % PORTS, context_id, vpn, 1, setting.depth, label);
      end
    endtask

    // random way

    function bit [15:0] random_next(int form, bit [15:0] state);
      case (form)
        0: return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
        1: return {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
        2: return state[0] ? (state >> 1) ^ 16'hb400 : state >> 1;
        default: return state[15] ? (state << 1) ^ 16'h6801 : state << 1;
      endcase
    endfunction

    // The bit that a fill takes when its last line is transferred in the given cycle, or -1 where the forms
    // disagree. The logic sees the release four edges after the reset input rises, so the register first steps
    // at the fifth, and the fill unit takes the bit at the third edge after the transfer.
    function int random_way(longint transfer);
      longint steps;
      steps = transfer - release_edge - 1;
      if (steps < random_steps) begin
        random_state = '{default: 16'h0001};
        random_steps = 0;
      end
      while (random_steps < steps) begin
        foreach (random_state[f])
          random_state[f] = random_next(f, random_state[f]);
        random_steps++;
      end
      foreach (random_state[f])
        if (random_state[f][0] != random_state[0][0])
          return -1;
      return random_state[0][0];
    endfunction

    // resets, with the requesters and the AXI subordinate reset along with the core

    // at a random point of the core cycle, or after the delay given from now
    task assert_core_reset(real delay_ns = -1.0);
      if (delay_ns < 0.0) begin
        @(core_edge);
        #(period_ns * (0.05 + 0.35 * $urandom_range(100) / 100.0));
      end else begin
        #(delay_ns);
      end
      core_reset_drive = 1'b1;
      assert_cycle = cycle;
      core_phase = CORE_ASSERTED;
      core_reset_count++;
      reset_requesters();
      shadow_base = '{default: '0};
      shadow_config = '{default: '0};
      expire_all_stale(cycle);
      reset_configs(cycle);
    endtask

    // at a random point of the next core cycle, or after the delay given from now
    task release_core_reset(real delay_ns = -1.0);
      if (delay_ns < 0.0) begin
        @(core_edge);
        #(period_ns * (0.05 + 0.35 * $urandom_range(100) / 100.0));
      end else begin
        #(delay_ns);
      end
      core_reset_drive = 1'b0;
      release_cycle = cycle;
      release_edge = -1;
      ready_seen = '{default: 1'b0};
      core_phase = CORE_CLEARING;
      expire_all_stale(cycle);
      reset_configs(cycle);
    endtask

    task core_reset(int hold_cycles);
      assert_core_reset();
      wait_cycles(hold_cycles);
      release_core_reset();
    endtask

    // A pulse that falls the given time before a core edge and stays low for the length given, which may end
    // before, at or after any later edge.
    task core_reset_pulse(real before_edge_ns, real low_ns);
      @(core_edge);
      #(period_ns - before_edge_ns);
      assert_core_reset(0.0);
      #(low_ns);
      release_core_reset(0.0);
    endtask

    task wait_clear();
      while (core_phase != CORE_RUNNING)
        @(core_edge);
      wait_cycles(2);
    endtask

    // at a random point of the cfg cycle, or after the delay given from now
    task assert_cfg_reset(real delay_ns = -1.0);
      if (delay_ns < 0.0) begin
        @(cfg_edge);
        #(1.0 + 3.0 * $urandom_range(100) / 100.0);
      end else begin
        #(delay_ns);
      end
      cfg_reset_drive = 1'b1;
      cfg_assert_edge = cfg_edges;
      cfg_phase = CORE_ASSERTED;
      register_abort = 1'b1;
      reg_req_drive = 1'b0;
    endtask

    task release_cfg_reset();
      @(cfg_edge);
      #(1.0 + 3.0 * $urandom_range(100) / 100.0);
      cfg_reset_drive = 1'b0;
      cfg_phase = CORE_RUNNING;
    endtask

    task power_on_reset();
      wait_cycles(12);
      while (cfg_edges < 6)
        @(cfg_edge);
      release_cfg_reset();
      release_core_reset();
      wait_clear();
      register_expect(ADDRESS_ID, {16'h4850, 8'(QUEUE_ENTRIES), 8'(WALKERS)});
    endtask

    // pages

    function bit [27:0] random_ppn();
      return 28'($urandom);
    endfunction

    function bit [2:0] random_perm();
      return 3'($urandom_range(7, 1));
    endfunction

    function void map_page(int context_id, bit [35:0] vpn, bit [27:0] ppn, bit [2:0] perm);
      context_config_t setting;
      setting = shadow_setting(context_id);
      map_leaf(context_id, vpn, setting.depth - 1, ppn, perm, 5'd0);
    endfunction

    // a ppn whose low bits agree with the vpn's in exactly the given count
    function bit [27:0] ppn_with_agreement(bit [35:0] vpn, int agreement);
      bit [27:0] ppn;
      ppn = random_ppn();
      for (int k = 0; k < 28; k++)
        if (k < agreement)
          ppn[k] = vpn[k];
      if (agreement < 28)
        ppn[agreement] = ~vpn[agreement];
      return ppn;
    endfunction

    function bit [35:0] range_mask(int context_id);
      context_config_t setting;
      int unsigned covered;
      setting = shadow_setting(context_id);
      covered = level_span(setting, 0) + root_bits(setting);
      return (covered >= 36) ? 36'hf_ffff_ffff : (36'd1 << covered) - 36'd1;
    endfunction

    function bit [35:0] random_vpn(int context_id);
      return {4'($urandom), $urandom} & range_mask(context_id);
    endfunction

    // a vpn whose root index is given, the rest random
    function bit [35:0] vpn_at_root(int context_id, int index);
      context_config_t setting;
      int unsigned span;
      setting = shadow_setting(context_id);
      span = level_span(setting, 0);
      return ((36'(index) << span) | (random_vpn(context_id) & ((36'd1 << span) - 36'd1))) & range_mask(context_id);
    endfunction

    function int fragment_class_bits(translation_t result);
      if (result.frag >= 9)
        return 9;
      if (result.frag >= 4)
        return 4;
      return 0;
    endfunction

    // background traffic from a list of pages

    bit        traffic_stop;
    bit [35:0] traffic_pages [$];
    int        traffic_contexts [$];

    task traffic_in_background(bit [3:0] ports, int max_gap);
      traffic_stop = 1'b0;
      fork
        begin
          int pick;
          while (!traffic_stop) begin
            for (int p = 0; p < PORTS; p++)
              if (ports[p] && send_queue[p].size() < 3 && traffic_pages.size() > 0) begin
                pick = $urandom_range(traffic_pages.size() - 1);
                send(p, traffic_contexts[pick], traffic_pages[pick], $urandom_range(max_gap));
              end
            @(core_edge);
          end
        end
      join_none
    endtask

    task stop_traffic();
      traffic_stop = 1'b1;
      @(core_edge);
      wait_quiet();
    endtask

    function void clear_traffic();
      traffic_pages.delete();
      traffic_contexts.delete();
    endfunction

    function void add_traffic(int context_id, bit [35:0] vpn);
      traffic_pages.push_back(vpn);
      traffic_contexts.push_back(context_id);
    endfunction

    task reconfigure_same(int context_id, bit [27:0] base, int depth, int size, bit frag_off = 1'b0);
      write_base(context_id, base);
      write_config(context_id, 1'b1, depth, size, frag_off);
    endtask

    task finish_run();
      wait_quiet();
      if (axi_pending.size() != 0) begin
        fail($sformatf("%0d AXI reads never answered by the bench", axi_pending.size()));
        report_outstanding();
      end
      if (register_active)
        fail("register access still open at the end");
      $display("summary: %0d cycles, %0d requests, %0d responses, %0d AXI reads, %0d bus words, %0d errors", cycle,
               requests_total, responses_total, axi_reads_total, bus_words_checked, error_count);
      if (error_count == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    endtask

  endclass

endpackage
