`timescale 1ns/1ps

package hohoe_runs_pkg;

  import hohoe_ref_pkg::*;
  import hohoe_tb_pkg::*;
  import hohoe_bench_pkg::*;

  class hohoe_runs extends hohoe_bench;

    typedef struct {
      int        context_id;
      bit [35:0] vpn;
      int        kind;
    } item_t;

    // every item of the random run in blocks of its own, so that fragments stay consistent
    function bit [35:0] fresh_block(int context_id, int bits, ref bit used [bit [39:0]]);
      bit [35:0] vpn;
      bit [35:0] first;
      bit free;
      if (bits < 4)
        bits = 4;
      for (int tries = 0; tries < 200; tries++) begin
        vpn = random_vpn(context_id);
        first = vpn & ~((36'd1 << bits) - 36'd1);
        free = 1'b1;
        for (int k = 0; k < (1 << (bits - 4)); k++)
          if (used.exists({first[35:4] + 32'(k), 4'(context_id)}))
            free = 1'b0;
        if (free) begin
          for (int k = 0; k < (1 << (bits - 4)); k++)
            used[{first[35:4] + 32'(k), 4'(context_id)}] = 1'b1;
          return vpn;
        end
      end
      fail("random run: no free block for an item");
      return vpn;
    endfunction

    // workload

    task run_workload();
      bit [35:0] hit_pages [$];
      bit [35:0] entries [$];
      longint port_start [PORTS];
      bit [35:0] vpn;
      longint reads;
      longint latency;
      longint worst_latency;
      longint start_count;
      longint reads_before;
      longint window;
      int rate;

      cycle_limit = 80000;
      configure(0, 2, 0);

      // both ways of many sets in every class, each entry with a translation of its own
      for (int way = 0; way < 2; way++) begin
        for (int k = 0; k < 64; k++) begin
          vpn = 36'h00100 + 36'(k) + (way ? 36'h10000 : 36'h0);
          map_page(0, vpn, random_ppn(), random_perm());
          entries.push_back(vpn);
          hit_pages.push_back(vpn);
        end
        for (int k = 0; k < 32; k++) begin
          vpn = 36'h01000 + 36'(16 * k) + (way ? 36'h20000 : 36'h0);
          map_fragment(0, vpn, ppn_with_agreement(vpn, $urandom_range(28, 4)), random_perm(), 5'd4);
          entries.push_back(vpn);
          for (int j = 0; j < 4; j++)
            hit_pages.push_back(vpn + 36'($urandom_range(15)));
        end
        for (int k = 0; k < 4; k++) begin
          vpn = 36'h03600 + 36'(256 * k) + (way ? 36'h20000 : 36'h0);
          map_fragment(0, vpn, ppn_with_agreement(vpn, 28), random_perm(), 5'(5 + k));
          entries.push_back(vpn);
          hit_pages.push_back(vpn + 36'($urandom_range(15)));
        end
        for (int k = 0; k < 32; k++) begin
          vpn = 36'(512 * (64 + k) + $urandom_range(511)) + (way ? 36'h20000 : 36'h0);
          map_leaf(0, vpn, 0, random_ppn(), random_perm(), 5'($urandom_range(27, 9)));
          entries.push_back(vpn);
          for (int j = 0; j < 8; j++)
            hit_pages.push_back((vpn & ~36'h1ff) + 36'($urandom_range(511)));
        end
      end

      // warm up, way 0 before way 1
      for (int k = 0; k < entries.size() / 2; k++)
        send(k % PORTS, 0, entries[k]);
      wait_quiet();
      for (int k = entries.size() / 2; k < entries.size(); k++)
        send(k % PORTS, 0, entries[k]);
      wait_quiet();

      // R7 uncontended hit latency, handshake cycle to response cycle, on every entry
      worst_latency = 0;
      foreach (entries[k]) begin
        vpn = (entries[k][35:8] == 28'h1 || entries[k][35:8] == 28'h101) ? entries[k] :
              entries[k] ^ 36'($urandom_range(15));
        probe(k % PORTS, 0, vpn, reads, latency);
        if (reads != 0 || latency != HIT_LATENCY)
          fail($sformatf("hit on port %0d vpn %09h: latency %0d, %0d reads, expected %0d and none", k % PORTS, vpn,
                         latency, reads, HIT_LATENCY));
        if (latency > worst_latency)
          worst_latency = latency;
      end

      // four ports saturated with hits
      for (int p = 0; p < PORTS; p++)
        for (int k = 0; k < 1400; k++)
          send(p, 0, hit_pages[$urandom_range(hit_pages.size() - 1)]);
      wait_cycles(150);
      start_count = handshakes[0] + handshakes[1] + handshakes[2] + handshakes[3];
      port_start = handshakes;
      reads_before = axi_reads_total;
      window = 1000;
      wait_cycles(window);
      rate = int'((handshakes[0] + handshakes[1] + handshakes[2] + handshakes[3] - start_count) * 100 / window);
      if (axi_reads_total != reads_before)
        fail($sformatf("%0d AXI reads while every request should hit", axi_reads_total - reads_before));

      // round-robin grants share the lookups evenly
      for (int p = 0; p < PORTS; p++)
        if ((handshakes[p] - port_start[p]) * 100 < 23 * window || (handshakes[p] - port_start[p]) * 100 > 27 * window)
          fail($sformatf("port %0d started %0d of %0d lookups while all four were saturated", p,
                         handshakes[p] - port_start[p], window));
      wait_quiet();

      $display("FIGURE lookup_rate_pct %0d", rate);
      $display("FIGURE hit_latency_cycles %0d", worst_latency);
      $display("FIGURE bus_latency_cycles %0d", bus_latency);
    endtask

    // walk-cache ways

    function int cache_set(int context_id, int level, bit [35:0] vpn);
      bit [26:0] prefix;
      prefix = 27'(vpn >> level_span(shadow_setting(context_id), level));
      return prefix[6:0] ^ prefix[13:7] ^ prefix[20:14] ^ {1'b0, prefix[26:21]} ^ {4'(context_id), 2'(level), 1'b0};
    endfunction

    // the vpn with its directory entries from level first down moved into the given sets
    function bit [35:0] steer(int context_id, bit [35:0] vpn, int first, int sets [3]);
      context_config_t setting;
      bit [6:0] change;
      setting = shadow_setting(context_id);
      for (int level = first; level < setting.depth - 1; level++) begin
        change = 7'(cache_set(context_id, level, vpn) ^ sets[level]);
        vpn = vpn ^ (36'(change) << level_span(setting, level));
      end
      return vpn;
    endfunction

    function bit [35:0] steered_page(int context_id, bit [35:0] vpn, int first, int sets [3]);
      vpn = steer(context_id, vpn, first, sets);
      map_page(context_id, vpn, random_ppn(), random_perm());
      return vpn;
    endfunction

    // the next page under the same last directory entry
    function bit [35:0] neighbour_page(int context_id, bit [35:0] vpn);
      map_page(context_id, vpn ^ 36'd1, random_ppn(), random_perm());
      return vpn ^ 36'd1;
    endfunction

    // below the directory entry of the given level, with new entries under it in the spare set
    function bit [35:0] page_below(int context_id, bit [35:0] vpn, int level, int spare);
      int span;
      span = level_span(shadow_setting(context_id), level);
      vpn = (vpn & ~((36'd1 << span) - 36'd1)) | (random_vpn(context_id) & ((36'd1 << span) - 36'd1));
      return steered_page(context_id, vpn, level + 1, '{spare, spare, spare});
    endfunction

    // A walk of depth 4 on each walker in turn fills way 1 of its root entry's set, which holds an entry in way 0,
    // and way 0 of the two lower sets, which hold an entry in way 1 only. Contexts 12, 13 and 14 have depth 4 and
    // the walk cache holds nothing else. Sets 0 to 95 take the tested entries. The other root entries take one of
    // sets 96 to 119 each, since a set leaves a root only a few prefixes, and all other entries set 127.
    task walk_cache_ways();
      bit [35:0] second [WALKERS];
      bit [35:0] third [WALKERS];
      bit [35:0] tested [WALKERS];
      int sets [WALKERS][3];
      int spare;

      spare = 127;
      for (int busy = 0; busy < WALKERS; busy++) begin
        sets[busy] = '{busy, 32 + busy, 64 + busy};
        probe_walk(0, 12, steered_page(12, random_vpn(12), 0, sets[busy]), 4, 4, "walk into empty walk-cache sets");
        second[busy] = steered_page(13, random_vpn(13), 0, '{96 + busy, sets[busy][1], sets[busy][2]});
        probe_walk(1, 13, second[busy], 4, 4, "walk beside valid walk-cache ways 0");
      end
      invalidate(12);
      for (int busy = 0; busy < WALKERS; busy++) begin
        third[busy] = steered_page(14, random_vpn(14), 0, '{sets[busy][0], spare, spare});
        probe_walk(2, 14, third[busy], 4, 4, "walk into walk-cache sets emptied by an invalidation");
        axi_hold_context = 0;
        for (int k = 0; k < busy; k++)
          send(k % PORTS, 0, 36'(16 * k));
        wait_reads_pending(busy);
        tested[busy] = steered_page(12, random_vpn(12), 0, sets[busy]);
        probe_walk(busy % PORTS, 12, tested[busy], 4, 4, "walk into walk-cache sets with one valid way each");
        axi_release_context(0);
        wait_quiet();
      end

      // the deepest entries first, so that the fills of these walks reach only the spare set
      for (int busy = 0; busy < WALKERS; busy++) begin
        probe_walk(0, 13, neighbour_page(13, second[busy]), 1, 1, "walk-cache way 1 of level 2");
        probe_walk(1, 12, neighbour_page(12, tested[busy]), 1, 1, "walk-cache way 0 of level 2");
      end
      for (int busy = 0; busy < WALKERS; busy++) begin
        probe_walk(2, 13, page_below(13, second[busy], 1, spare), 2, 2, "walk-cache way 1 of level 1");
        probe_walk(3, 12, page_below(12, tested[busy], 1, spare), 2, 2, "walk-cache way 0 of level 1");
      end
      for (int busy = 0; busy < WALKERS; busy++) begin
        probe_walk(0, 14, page_below(14, third[busy], 0, spare), 3, 3, "walk-cache way 0 of level 0");
        probe_walk(1, 12, page_below(12, tested[busy], 0, spare), 3, 3, "walk-cache way 1 of level 0");
      end
      invalidate(12);
      invalidate(13);
      invalidate(14);
    endtask

    // walks

    task run_walks();
      bit [35:0] vpn;
      bit [35:0] other;
      context_config_t setting;
      int span;
      int top;
      bit [35:0] pages [16][$];
      int levels [16][$];

      cycle_limit = 150000;

      // second review case 3: every table starts on an odd page, so entries carry into the next page
      odd_tables = 1'b1;
      for (int depth = 1; depth <= 4; depth++)
        for (int size = 0; size < 4; size++)
          configure(4 * (depth - 1) + size, depth, size);
      walk_cache_ways();

      for (int c = 0; c < 16; c++) begin
        setting = shadow_setting(c);

        // the last vpn in range, then last-level pages below the root entries kept for the cases after them
        top = (1 << root_bits(setting)) - 1;
        vpn = range_mask(c);
        map_page(c, vpn, random_ppn(), random_perm());
        pages[c].push_back(vpn);
        levels[c].push_back(setting.depth);
        if (setting.depth >= 2)
          map_page(c, vpn ^ 36'd1, random_ppn(), random_perm());
        if (setting.depth >= 3)
          map_page(c, vpn ^ (36'd1 << level_span(setting, setting.depth - 2)), random_ppn(), random_perm());
        for (int k = 0; k < 4; k++) begin
          do
            vpn = vpn_at_root(c, $urandom_range(top - 6));
          while (vpn inside {pages[c]});
          map_page(c, vpn, random_ppn(), random_perm());
          pages[c].push_back(vpn);
          levels[c].push_back(setting.depth);
        end

        // R3 directory leaves at every level, with pages elsewhere in their span
        for (int level = 0; level < setting.depth - 1; level++) begin
          vpn = vpn_at_root(c, top - 1 - level);
          map_leaf(c, vpn, level, random_ppn(), random_perm(), 5'($urandom_range(31)));
          span = level_span(setting, level);
          pages[c].push_back(vpn);
          levels[c].push_back(level + 1);
          for (int k = 0; k < 2; k++) begin
            other = vpn ^ (random_vpn(c) & ((36'd1 << span) - 36'd1));
            pages[c].push_back(other);
            levels[c].push_back(-(level + 1));
          end
        end

        // a hole and a vpn beyond the root
        pages[c].push_back(vpn_at_root(c, top - 5));
        levels[c].push_back(setting.depth);
        if (range_mask(c) != 36'hf_ffff_ffff) begin
          pages[c].push_back(random_vpn(c) | (range_mask(c) + 36'd1));
          levels[c].push_back(0);
        end
      end

      // one request at a time, first cold, then the rest
      for (int c = 0; c < 16; c++) begin
        setting = shadow_setting(c);
        axi_arready_pct = 100;
        probe_twice(c % PORTS, c, pages[c][0], setting.depth, setting.depth, "cold walk");
        if (walk_request_delay < 0 || walk_request_delay > 7 + 4 * (setting.depth - 1))
          fail($sformatf("context %0d: a cold miss issued its first read %0d cycles after the handshake", c,
                         walk_request_delay));
        axi_arready_pct = 80;

        // the walk cache keeps the directory entries of that walk
        vpn = pages[c][0];
        if (setting.depth >= 2)
          probe_twice(c % PORTS, c, vpn ^ 36'd1, 1, 1, "walk below a cached last directory entry");
        if (setting.depth >= 3)
          probe_twice(c % PORTS, c, vpn ^ (36'd1 << level_span(setting, setting.depth - 2)), 2, 2,
                      "walk below a cached directory entry two levels up");
        for (int k = 1; k < pages[c].size(); k++)
          if (levels[c][k] < 0)
            probe_twice((c + k) % PORTS, c, pages[c][k], 0, -levels[c][k], "page in the span of a directory leaf");
          else
            probe_twice((c + k) % PORTS, c, pages[c][k], 1, levels[c][k], "walk");
        check_context_registers(c);
      end

      // all of them again at once from every port
      for (int pass = 0; pass < 2; pass++)
        for (int c = 0; c < 16; c++)
          for (int k = 0; k < pages[c].size(); k++)
            send($urandom_range(PORTS - 1), c, pages[c][k], $urandom_range(2));
      wait_quiet();
    endtask

    // fill ways

    // walkers below busy held by misses of context 11, whose leaves have no permissions and install nothing
    task occupy_walkers(int busy);
      bit [35:0] vpn;
      axi_hold_context = 11;
      for (int k = 0; k < busy; k++) begin
        vpn = 36'(16 * (32 * busy + k) + 8);
        map_page(11, vpn, random_ppn(), 3'd0);
        send(k % PORTS, 11, vpn);
      end
      wait_reads_pending(busy);
    endtask

    // Pages of one class in a given set, for contexts of depth 2 and size 3. Each page takes a root entry of its
    // own, so that its walk misses the walk cache and steps once. 2 MB pages are last-level leaves of fragment 9.
    bit root_used [int][int];

    function int fresh_root(int context_id, int low_bits, int low_value);
      int index;
      for (int k = 0; k < 512; k++) begin
        index = (k << low_bits) | low_value;
        if (index < 512 && !root_used[context_id].exists(index)) begin
          root_used[context_id][index] = 1'b1;
          return index;
        end
      end
      fail($sformatf("context %0d: no root entry left", context_id));
      return 0;
    endfunction

    // a set of its own for each index, spread over the 2 MB sets' root entries
    function int class_set(int size_class, int index);
      return (size_class == 2) ? (index % 32) * 8 + index / 32 : index;
    endfunction

    function bit [35:0] class_page(int context_id, int size_class, int set);
      case (size_class)
        0: return {15'd0, 9'(fresh_root(context_id, 0, 0)), 4'($urandom), 8'(set)};
        1: return {15'd0, 9'(fresh_root(context_id, 0, 0)), 8'(set), 4'($urandom)};
        default: return {15'd0, 9'(fresh_root(context_id, 5, set >> 3)), 3'(set), 9'($urandom)};
      endcase
    endfunction

    function bit [35:0] mapped_class_page(int context_id, int size_class, int set);
      bit [35:0] vpn;
      vpn = class_page(context_id, size_class, set);
      case (size_class)
        0: map_page(context_id, vpn, random_ppn(), random_perm());
        1: map_fragment(context_id, vpn, ppn_with_agreement(vpn, 28), random_perm(), 5'd4);
        default: map_leaf(context_id, vpn, 1, ppn_with_agreement(vpn, 9), random_perm(), 5'd9);
      endcase
      return vpn;
    endfunction

    // a fill into a set with both ways valid, its leaf line timed so that the random bit names the given way
    task random_fill(int port, int context_id, bit [35:0] vpn, int way, string label);
      bit [39:0] line;
      longint transfer;
      int latency_min;
      int latency_max;
      int log_before;
      line = entry_address_of(context_id, vpn, 1);
      wait_walks_done();
      latency_min = axi_latency_min;
      latency_max = axi_latency_max;
      axi_latency_min = 20;
      axi_latency_max = 20;
      log_before = response_log.size();
      send(port, context_id, vpn);
      wait_read_of(line);
      transfer = cycle + 3;
      while (random_way(transfer) != way)
        transfer++;
      void'(axi_return_line_at(line, transfer - 1));
      wait_answer(log_before, port, vpn);
      wait_walks_done();
      axi_latency_min = latency_min;
      axi_latency_max = latency_max;
      if (!axi_return_cycles.exists(line[39:6]) || axi_return_cycles[line[39:6]] != transfer)
        fail($sformatf("%s: line %010h not returned in cycle %0d", label, line, transfer));
    endtask

    // Every class from each walker in turn, with an empty set, one valid way, two valid ways with the random bit
    // at either value, then way 0 emptied by an invalidation beside a valid way 1. Contexts 10 (4 KB and 64 KB)
    // and 12 (2 MB) are invalidated, context 9 keeps its entries.
    task fill_ways();
      bit [35:0] pages [4];
      bit [35:0] kept [WALKERS][3];
      int port;
      int filled;

      configure(9, 2, 3);
      configure(10, 2, 3);
      configure(11, 2, 0);
      configure(12, 2, 3);
      for (int busy = 0; busy < WALKERS; busy++) begin
        port = busy % PORTS;
        occupy_walkers(busy);
        for (int size_class = 0; size_class < 3; size_class++) begin
          filled = (size_class == 2) ? 12 : 10;
          foreach (pages[k])
            pages[k] = mapped_class_page(filled, size_class, class_set(size_class, 2 * busy));
          probe_walk(port, filled, pages[0], 2, 2, "fill into an empty set");
          probe_walk(port, filled, pages[1], 2, 2, "fill beside a valid way 0");
          random_fill(port, filled, pages[2], 0, "fill on the random bit 0");
          probe_hit(port, filled, pages[1], "way 1 after a fill on the random bit 0");
          random_fill(port, filled, pages[3], 1, "fill on the random bit 1");
          probe_hit(port, filled, pages[2], "way 0 after a fill on the random bit 1");

          pages[0] = mapped_class_page(filled, size_class, class_set(size_class, 2 * busy + 1));
          kept[busy][size_class] = mapped_class_page(9, size_class, class_set(size_class, 2 * busy + 1));
          probe_walk(port, filled, pages[0], 2, 2, "fill into an empty set");
          probe_walk(port, 9, kept[busy][size_class], 2, 2, "fill beside a valid way 0");
        end
        axi_release_context(11);
        wait_quiet();
      end

      invalidate(10);
      invalidate(12);
      for (int busy = 0; busy < WALKERS; busy++) begin
        port = busy % PORTS;
        occupy_walkers(busy);
        for (int size_class = 0; size_class < 3; size_class++) begin
          pages[0] = mapped_class_page(9, size_class, class_set(size_class, 2 * busy + 1));
          probe_walk(port, 9, pages[0], 2, 2, "fill beside a valid way 1");
          probe_hit(port, 9, kept[busy][size_class], "way 1 after a fill into the invalid way 0");
        end
        axi_release_context(11);
        wait_quiet();
      end
    endtask

    // fragments

    // Leaves of every class with and without frag_off. Context 3 takes frag_off and the contexts one bit away from
    // it do not, and context 14 the other way round, so that a walk that reads another context's bit is seen.
    task frag_off_classes();
      int fields [5] = '{2, 4, 6, 9, 12};
      int neighbours [4] = '{6, 10, 12, 15};
      int contexts [2] = '{3, 14};
      bit [35:0] vpn;
      bit [35:0] other;
      bit frag_off;
      int context_id;
      int fragment;
      int index;
      int log_before;

      configure(3, 2, 0, 1'b1, 1'b1);
      configure(14, 2, 0);
      foreach (neighbours[n])
        set_frag_off(neighbours[n], 1'b1);
      invalidate(3);

      index = 1;
      foreach (contexts[n]) begin
        context_id = contexts[n];
        frag_off = frag_off_of(context_id);

        // last-level leaves of 4 KB, 64 KB and 2 MB fragments
        foreach (fields[f]) begin
          vpn = vpn_at_root(context_id, index);
          index++;
          map_fragment(context_id, vpn, ppn_with_agreement(vpn, 28), random_perm(), 5'(fields[f]));
          fragment = frag_off ? 0 : fields[f];
          log_before = response_log.size();
          probe_twice(f % PORTS, context_id, vpn, 2, 2, $sformatf("frag_off %0d, fragment field %0d", frag_off,
                                                                  fields[f]));
          expect_fragment(log_before, context_id, vpn, frag_off, fragment, "frag_off leaf");

          other = vpn ^ 36'((fields[f] < 4) ? $urandom_range(3, 1) : $urandom_range(15, 1));
          log_before = response_log.size();
          if (frag_off || fields[f] < 4)
            probe_walk((f + 1) % PORTS, context_id, other, 1, 2, "frag_off leaf, page beside it");
          else
            probe_hit((f + 1) % PORTS, context_id, other, "leaf without frag_off, page in its 64 KB block");
          expect_fragment(log_before, context_id, other, frag_off, fragment, "frag_off leaf, page beside it");

          if (fields[f] >= 9) begin
            other = vpn ^ (36'd1 << $urandom_range(8, 4));
            log_before = response_log.size();
            if (frag_off)
              probe_walk((f + 2) % PORTS, context_id, other, 1, 2, "frag_off leaf, page in its 2 MB block");
            else
              probe_hit((f + 2) % PORTS, context_id, other, "leaf without frag_off, page in its 2 MB block");
            expect_fragment(log_before, context_id, other, frag_off, fragment, "frag_off leaf, page in its 2 MB block");
          end
        end

        // a root entry marked as leaf answers with its 2 MB span under frag_off, else with its 16 MB fragment
        vpn = vpn_at_root(context_id, index);
        index++;
        map_leaf(context_id, vpn, 0, ppn_with_agreement(vpn, 28), random_perm(), 5'd12);
        fragment = frag_off ? 9 : 12;
        log_before = response_log.size();
        probe_twice(n, context_id, vpn, 1, 1, $sformatf("directory leaf with frag_off %0d", frag_off));
        other = vpn ^ 36'($urandom_range(511, 1));
        probe_hit(n + 1, context_id, other, $sformatf("directory leaf with frag_off %0d, its 2 MB block", frag_off));
        expect_fragment(log_before, context_id, vpn, frag_off, fragment, "frag_off directory leaf");
        expect_fragment(log_before, context_id, other, frag_off, fragment, "frag_off directory leaf");
      end

      frag_off_spans();
    endtask

    // the answers to a page in the span of a directory leaf carry the VPN below the span and the leaf's PPN above it
    task expect_leaf_ppn(int log_from, int context_id, bit [35:0] vpn, bit [27:0] ppn, int span, string label);
      bit [27:0] low_mask;
      low_mask = (span >= 28) ? 28'hfff_ffff : 28'((28'd1 << span) - 28'd1);
      for (int i = log_from; i < response_log.size(); i++)
        if (response_log[i].context_id == context_id && response_log[i].vpn == vpn &&
            response_log[i].result.ppn != ((ppn & ~low_mask) | (vpn[27:0] & low_mask)))
          fail($sformatf("%s: context %0d vpn %09h answered ppn %07h, the leaf gives %07h above bit %0d", label,
                         context_id, vpn, response_log[i].result.ppn, ppn, span));
    endtask

    // Leaves at every level of size-0 tables of depth 4 (context 3) and depth 3 (context 14), so at spans 27, 18, 9
    // and 0, each with fragment fields above its span, first with the contexts' frag_off and then with it changed.
    // The fragment is the span under frag_off and otherwise the field, cut to 27 and to the PPN's agreement.
    task frag_off_spans();
      int fields [4][2] = '{'{16, 24}, '{13, 20}, '{21, 31}, '{28, 31}};
      int contexts [2] = '{3, 14};
      int depths [2] = '{4, 3};
      context_config_t setting;
      bit [35:0] vpn;
      bit [35:0] other;
      bit [35:0] pages [$];
      bit [27:0] ppn;
      bit frag_off;
      string label;
      int context_id;
      int span;
      int field;
      int agreement;
      int fragment;
      int class_bits;
      int index;
      int port;
      int log_before;

      foreach (contexts[n]) begin
        configure(contexts[n], depths[n], 0, 1'b1, frag_off_of(contexts[n]));
        invalidate(contexts[n]);
      end
      index = 1;
      for (int pass = 0; pass < 2; pass++) begin
        foreach (contexts[n]) begin
          context_id = contexts[n];
          frag_off = frag_off_of(context_id);
          setting = shadow_setting(context_id);
          for (int level = 0; level < setting.depth; level++) begin
            span = level_span(setting, level);
            for (int f = 0; f < 2; f++) begin
              field = fields[span / 9][f];
              label = $sformatf("leaf of span %0d, fragment field %0d, frag_off %0d", span, field, frag_off);
              vpn = vpn_at_root(context_id, index);
              port = index % PORTS;
              index++;
              agreement = (f == 0) ? 28 : $urandom_range(27, span);
              ppn = ppn_with_agreement(vpn, agreement);
              if (level == setting.depth - 1)
                map_fragment(context_id, vpn, ppn, random_perm(), 5'(field));
              else
                map_leaf(context_id, vpn, level, ppn, random_perm(), 5'(field));
              fragment = frag_off ? span : (field > 27) ? 27 : field;
              if (!frag_off && agreement < fragment)
                fragment = agreement;
              class_bits = (fragment >= 9) ? 9 : (fragment >= 4) ? 4 : 0;

              log_before = response_log.size();
              probe_twice(port, context_id, vpn, level + 1, level + 1, label);
              pages.delete();
              pages.push_back(vpn);

              // a page of the class block hits, and a page beyond it walks
              if (class_bits > 0) begin
                other = vpn ^ 36'($urandom_range((1 << class_bits) - 1, 1));
                probe_hit((port + 2) % PORTS, context_id, other, {label, ", its class block"});
                pages.push_back(other);
              end
              if (level == setting.depth - 1 && class_bits < 9) begin
                other = vpn ^ (36'd1 << $urandom_range(8, class_bits));
                probe_walk((port + 3) % PORTS, context_id, other, 1, 1, {label, ", beyond its class block"});
                pages.push_back(other);
              end
              if (span > 9) begin
                other = vpn ^ (36'd1 << $urandom_range(span - 1, 9));
                probe_walk((port + 3) % PORTS, context_id, other, 1, 1, {label, ", beyond its 2 MB block"});
                pages.push_back(other);
              end

              foreach (pages[k]) begin
                expect_fragment(log_before, context_id, pages[k], frag_off,
                                (level == setting.depth - 1 && k > 0 && frag_off) ? 0 : fragment, label);
                if (level < setting.depth - 1)
                  expect_leaf_ppn(log_before, context_id, pages[k], ppn, span, label);
              end
            end
          end
        end
        if (pass == 0)
          foreach (contexts[n])
            change_frag_off(contexts[n], !frag_off_of(contexts[n]));
      end
    endtask

    task run_fragments();
      bit [35:0] vpn;
      bit [35:0] other;
      bit [27:0] ppn;
      translation_t expected;
      int class_bits;
      int block_bits;
      int agreement;
      int index;
      int span;

      cycle_limit = 150000;
      configure(0, 2, 0);
      configure(1, 3, 1);
      configure(2, 1, 3);

      fill_ways();

      // R8 fragments 0 to 27 and beyond, aligned and misaligned, answered by walks and by hits in every class
      index = 1;
      for (int field = 0; field < 32; field++)
        for (int aligned = 1; aligned >= 0; aligned--) begin
          if (!aligned && field == 0)
            continue;
          vpn = vpn_at_root(0, index);
          index++;
          agreement = aligned ? 28 : $urandom_range((field > 27 ? 27 : field) - 1);
          ppn = ppn_with_agreement(vpn, agreement);
          map_fragment(0, vpn, ppn, random_perm(), 5'(field));
          expected = expected_now(0, vpn);
          probe_twice(field % PORTS, 0, vpn, 2, 2, $sformatf("fragment %0d", field));
          class_bits = fragment_class_bits(expected);
          block_bits = field > 9 ? 9 : field;
          if (class_bits > 0) begin
            other = vpn ^ 36'($urandom_range((1 << class_bits) - 1, 1));
            probe_hit((field + 2) % PORTS, 0, other, $sformatf("fragment %0d in its class block", field));
          end
          if (block_bits > class_bits) begin
            other = vpn ^ (36'd1 << $urandom_range(block_bits - 1, class_bits));
            probe_twice((field + 3) % PORTS, 0, other, 1, 2, $sformatf("fragment %0d outside its class block",
                                                                      field));
          end
        end

      // directory leaves take their span as the least fragment
      for (int k = 0; k < 12; k++)
        for (int level = 0; level < 2; level++) begin
          vpn = vpn_at_root(1, 8 * k + level + 1);
          span = level_span(shadow_setting(1), level);
          agreement = $urandom_range(28, span);
          map_leaf(1, vpn, level, ppn_with_agreement(vpn, agreement), random_perm(), 5'($urandom_range(31)));
          probe_twice(k % PORTS, 1, vpn, level + 1, level + 1, "directory leaf fragment");
          probe_hit((k + 1) % PORTS, 1, vpn ^ 36'($urandom_range(511, 1)), "directory leaf class block");
          other = vpn ^ (36'd1 << $urandom_range(span - 1, 9));
          probe_twice((k + 2) % PORTS, 1, other, 1, level + 1, "directory leaf outside its class block");
        end

      // one level of 4096 entries with 2 MB fragments in it
      for (int k = 0; k < 8; k++) begin
        vpn = 36'(512 * k + $urandom_range(511));
        map_fragment(2, vpn, ppn_with_agreement(vpn, $urandom_range(28, 6)), random_perm(), 5'($urandom_range(12, 8)));
        probe_twice(k % PORTS, 2, vpn, 1, 1, "single-level fragment");
      end

      // every page of one 64 KB fragment and of one small fragment
      vpn = vpn_at_root(0, 100) & ~36'hf;
      map_fragment(0, vpn, ppn_with_agreement(vpn, 28), random_perm(), 5'd4);
      for (int k = 0; k < 16; k++)
        send(k % PORTS, 0, vpn + 36'(k));
      vpn = vpn_at_root(0, 101) & ~36'h7;
      map_fragment(0, vpn, ppn_with_agreement(vpn, 28), random_perm(), 5'd3);
      for (int k = 0; k < 8; k++)
        send(k % PORTS, 0, vpn + 36'(k), 1);
      wait_quiet();
      for (int k = 0; k < 8; k++)
        probe_hit(k % PORTS, 0, vpn + 36'(k), "small fragment");

      frag_off_classes();
    endtask

    // merge

    // Misses from the other pages of a 64 KB block merge into its open walk. With frag_off the walk installs the
    // owner's 4 KB page alone, so the others return to waiting and walk again, one walk a page. Without it, the
    // one walk answers all of them.
    task frag_off_merge();
      bit [35:0] vpn;
      longint reads_before;
      longint reads;
      int log_before;
      int answers;
      bit frag_off;

      configure(10, 1, 3, 1'b1, 1'b1);
      invalidate(10);
      axi_latency_min = 2;
      axi_latency_max = 12;
      for (int pass = 0; pass < 2; pass++) begin
        frag_off = frag_off_of(10);
        vpn = 36'(16 * (5 + 4 * pass));
        map_fragment(10, vpn, ppn_with_agreement(vpn, 28), random_perm(), 5'd4);
        axi_hold_new = 1'b1;
        reads_before = axi_reads_total;
        log_before = response_log.size();
        send(pass, 10, vpn);
        wait_reads_pending(1);
        for (int k = 1; k < 16; k++)
          send((pass + k) % PORTS, 10, vpn + 36'(k));
        send((pass + 1) % PORTS, 10, vpn);
        wait_cycles(40);
        if (axi_pending.size() != 1)
          fail($sformatf("frag_off %0d: %0d reads in flight while one walk of the block was open", frag_off,
                         axi_pending.size()));
        axi_hold_new = 1'b0;
        axi_release_all();
        wait_quiet();
        wait_walks_done();
        reads = axi_reads_total - reads_before;
        if (reads != (frag_off ? 16 : 1))
          fail($sformatf("frag_off %0d: 17 misses to the 16 pages of a 64 KB fragment made %0d AXI reads, expected %0d",
                         frag_off, reads, frag_off ? 16 : 1));
        answers = 0;
        for (int i = log_before; i < response_log.size(); i++)
          if (response_log[i].context_id == 10)
            answers++;
        if (answers != 17)
          fail($sformatf("frag_off %0d: 17 misses to one 64 KB block received %0d answers", frag_off, answers));
        for (int k = 0; k < 16; k++)
          expect_fragment(log_before, 10, vpn + 36'(k), frag_off, frag_off ? 0 : 4, "misses merged into one walk");
        if (pass == 0)
          change_frag_off(10, 1'b0);
      end
    endtask

    task run_merge();
      bit [35:0] vpn;
      bit [35:0] base;
      longint reads_before;
      longint reads;
      longint start_count;
      int log_before;
      longint first;
      longint last;
      longint taken;
      longint returned;
      int count;
      int rate;

      cycle_limit = 150000;
      configure(0, 3, 0);
      configure(1, 1, 3);
      configure(2, 1, 3);

      // R11 sixteen pages of one 64 KB fragment cost one walk
      vpn = vpn_at_root(0, 1) & ~36'hf;
      map_fragment(0, vpn, ppn_with_agreement(vpn, $urandom_range(28, 4)), random_perm(), 5'($urandom_range(8, 4)));
      axi_latency_min = 30;
      axi_latency_max = 30;
      reads_before = axi_reads_total;
      send(0, 0, vpn);
      for (int k = 1; k < 16; k++)
        send(k % PORTS, 0, vpn + 36'(k), (k <= PORTS) ? 8 : 0);
      wait_quiet();
      reads = axi_reads_total - reads_before;
      if (reads != 3)
        fail($sformatf("R11: 16 misses to one 64 KB fragment made %0d AXI reads, merging allows 3", reads));

      // R11 with the walk on each walker in turn, the lower walkers held by another context
      configure(6, 2, 0);
      configure(7, 2, 0);
      for (int busy = 0; busy < WALKERS; busy++) begin
        for (int k = 0; k < busy; k++) begin
          vpn = 36'(16 * (32 * busy + k) + 8);
          map_page(7, vpn, random_ppn(), random_perm());
          send(k % PORTS, 7, vpn);
        end
        axi_hold_context = 7;
        wait_reads_pending(busy);
        vpn = vpn_at_root(6, busy + 1) & ~36'hf;
        map_fragment(6, vpn, ppn_with_agreement(vpn, 28), random_perm(), 5'd4);
        reads_before = axi_reads_total;
        send(busy % PORTS, 6, vpn);
        for (int k = 1; k < 16; k++)
          send((busy + k) % PORTS, 6, vpn + 36'(k), (k <= PORTS) ? 8 : 0);
        while (outstanding_of_context(6) != 0 || !queues_empty())
          wait_cycles(1);
        reads = axi_reads_total - reads_before;
        if (reads != 2)
          fail($sformatf("R11: 16 misses to one 64 KB fragment on walker %0d made %0d AXI reads, merging allows 2",
                         busy, reads));
        axi_release_context(7);
        wait_quiet();
      end

      // R11 again with every high vpn bit in play
      configure(3, 4, 0);
      for (int high = 0; high < 4; high++) begin
        vpn = random_vpn(3) & ~36'hf;
        vpn[35:34] = 2'(high);
        map_fragment(3, vpn, ppn_with_agreement(vpn, 28), random_perm(), 5'd4);
        reads_before = axi_reads_total;
        send(high, 3, vpn);
        for (int k = 1; k < 16; k++)
          send(k % PORTS, 3, vpn + 36'(k), (k <= PORTS) ? 8 : 0);
        wait_quiet();
        reads = axi_reads_total - reads_before;
        if (reads != 4)
          fail($sformatf("R11: 16 misses to one 64 KB fragment at %09h made %0d AXI reads, merging allows 4", vpn,
                         reads));
      end

      // R3 pages in four 64 KB blocks of one 2 MB directory leaf
      vpn = vpn_at_root(0, 2) & ~36'h1ff;
      map_leaf(0, vpn, 1, random_ppn(), random_perm(), 5'($urandom_range(27)));
      reads_before = axi_reads_total;
      for (int k = 0; k < 16; k++)
        send(k % PORTS, 0, vpn + 36'(16 * (k % 4) + k / 4));
      wait_quiet();
      reads = axi_reads_total - reads_before;
      if (reads > 8)
        fail($sformatf("R11: misses in four 64 KB blocks of one 2 MB leaf made %0d AXI reads, at most 8", reads));
      for (int k = 0; k < 4; k++)
        probe_hit(k, 0, vpn + 36'($urandom_range(511)), "2 MB leaf after merged walks");

      // sixteen 4 KB pages of one block: merged misses that the walk does not cover walk again
      vpn = vpn_at_root(0, 3) & ~36'hf;
      for (int k = 0; k < 16; k++)
        map_page(0, vpn + 36'(k), random_ppn(), random_perm());
      axi_latency_min = 4;
      axi_latency_max = 20;
      reads_before = axi_reads_total;
      for (int k = 0; k < 16; k++)
        send(k % PORTS, 0, vpn + 36'(k));
      wait_quiet();
      reads = axi_reads_total - reads_before;
      if (reads < 16 || reads > 48)
        fail($sformatf("sixteen 4 KB pages of one block made %0d AXI reads, expected 16 to 48", reads));

      // R4 two ports missing one page a few cycles apart
      axi_latency_min = 1;
      axi_latency_max = 3;
      axi_reorder = 1'b0;
      for (int offset = 0; offset < 28; offset++)
        for (int variant = 0; variant < 3; variant++) begin
          base = 36'(16 * (3 * offset + variant + 20));
          case (variant)
            0: map_page(1, base, random_ppn(), random_perm());
            1: begin
              map_page(1, base, random_ppn(), random_perm());
              map_page(1, base + 36'd1, random_ppn(), random_perm());
            end
            default: map_fragment(1, base, ppn_with_agreement(base, 28), random_perm(), 5'd4);
          endcase
          send(offset % PORTS, 1, base);
          send((offset + 1) % PORTS, 1, base + ((variant == 0) ? 36'd0 : 36'd1), offset);
          wait_quiet();
        end

      // misses allocated around the end of a walk in every cycle offset
      configure(4, 1, 3);
      axi_latency_min = 2;
      axi_latency_max = 2;
      axi_arready_pct = 100;
      for (int offset = 0; offset < 40; offset++) begin
        base = 36'(16 * (offset + 8));
        if (offset % 2 == 0) begin
          for (int k = 0; k < 4; k++)
            map_page(4, base + 36'(k), random_ppn(), random_perm());
        end else begin
          map_fragment(4, base, ppn_with_agreement(base, 28), random_perm(), 5'd4);
        end
        send(0, 4, base);
        send(1, 4, base + 36'd1, offset / 3);
        send(2, 4, base, offset);
        send(3, 4, base + 36'd2, offset / 2);
        send(0, 4, base + 36'd3, offset);
        wait_quiet();
      end
      axi_reorder = 1'b1;
      axi_arready_pct = 80;

      // a queue entry taken again around the end of a walk whose range covered the entry's last request
      configure(5, 1, 3);
      axi_arready_pct = 100;
      base = 36'(512 * $urandom_range(3));
      map_fragment(5, base, ppn_with_agreement(base, 28), 3'd0, 5'd9);
      axi_latency_min = 1;
      axi_latency_max = 1;
      for (int p = 0; p < PORTS; p++)
        for (int slots = 1; slots <= 2; slots++)
          for (int gap = 0; gap < 9; gap++) begin
            for (int k = 0; k < slots; k++)
              send(p, 5, base + 36'(16 * k + $urandom_range(15)));
            wait_quiet();
            axi_hold_new = 1'b1;
            vpn = base + 36'(16 * $urandom_range(31, 4) + $urandom_range(15));
            send((p + 1) % PORTS, 5, vpn);
            wait_read_of(entry_address_of(5, vpn, 0));
            axi_hold_new = 1'b0;
            send(p, 5, 36'(2048 + 16 * gap + p), gap);
            wait_cycles(4);
            void'(axi_release_line(entry_address_of(5, vpn, 0)));
            wait_quiet();
          end
      axi_arready_pct = 80;

      // Each queue entry is taken again by a request transferred in the cycle of the R transfer that ends a walk
      // whose range covers the entry's old content. An entry that answered a fault keeps a VPN of 0, and the walk
      // ends in the 2 MB block at 0. The slots below it are held by walks of context 9.
      configure(8, 1, 3);
      configure(9, 1, 3);
      map_fragment(8, 36'd0, 28'd0, 3'd0, 5'd9);
      axi_arready_pct = 100;
      axi_latency_min = 1;
      axi_latency_max = 1;
      for (int p = 0; p < PORTS; p++)
        for (int slot = 0; slot < PORT_SHARE; slot++) begin
          axi_hold_new = 1'b1;
          for (int k = 0; k <= slot; k++)
            send(p, 8, 36'(2048 + 16 * k));
          wait_reads_pending(slot + 1);
          axi_hold_new = 1'b0;
          axi_release_all();
          wait_quiet();

          axi_hold_context = 9;
          for (int k = 0; k < slot; k++)
            send(p, 9, 36'(16 * k));
          wait_reads_pending(slot);
          axi_hold_new = 1'b1;
          vpn = 36'(16 * $urandom_range(31) + $urandom_range(15));
          send((p + 1) % PORTS, 8, vpn);
          wait_read_of(entry_address_of(8, vpn, 0));
          axi_hold_new = 1'b0;

          wait_cycles(1);
          log_before = response_log.size();
          send(p, 8, 36'(1024 + 16 * slot + p));
          void'(axi_return_line_at(entry_address_of(8, vpn, 0), cycle + 1));
          wait_answer(log_before, p, 36'(1024 + 16 * slot + p));
          taken = accepted_since(log_before, p, 36'(1024 + 16 * slot + p));
          returned = axi_return_cycles[entry_address_of(8, vpn, 0) >> 6];
          if (taken != returned)
            fail($sformatf("port %0d slot %0d: request taken in cycle %0d, the line returned in cycle %0d", p, slot,
                           taken, returned));
          axi_release_context(9);
          wait_quiet();
        end
      axi_arready_pct = 80;

      // R10 one port missing on every request while three ports hit pages outside its sets
      for (int k = 0; k < 256; k++)
        map_page(2, 36'(16 * k + 8), random_ppn(), random_perm());
      clear_traffic();
      vpn = vpn_at_root(0, 5);
      for (int k = 0; k < 16; k++) begin
        vpn[7:0] = 8'(16 * k + 3);
        map_page(0, vpn, random_ppn(), random_perm());
        add_traffic(0, vpn);
        send(k % PORTS, 0, vpn);
      end
      wait_quiet();
      axi_latency_min = 200;
      axi_latency_max = 200;
      max_outstanding = '{default: 0};
      for (int p = 0; p < 3; p++)
        for (int k = 0; k < 1100; k++)
          send(p, 0, traffic_pages[$urandom_range(15)]);
      for (int k = 0; k < 80; k++)
        send(3, 2, 36'(16 * k + 8));
      wait_cycles(100);
      start_count = handshakes[0] + handshakes[1] + handshakes[2];
      wait_cycles(800);
      rate = int'((handshakes[0] + handshakes[1] + handshakes[2] - start_count) * 100 / 800);
      $display("R10: three hitting ports started %0d lookups per 100 cycles beside a missing port", rate);
      if (rate < 75)
        fail($sformatf("R10: hits on three ports fell to %0d per 100 cycles beside one missing port", rate));
      wait_quiet();
      if (max_outstanding[3] < PORT_SHARE || max_outstanding[3] > PORT_SHARE + 3)
        fail($sformatf("R10: missing port held %0d requests, its share is %0d", max_outstanding[3], PORT_SHARE));

      // full queue: every port missing
      axi_latency_min = 20;
      axi_latency_max = 90;
      max_outstanding = '{default: 0};
      for (int k = 80; k < 256; k++)
        send(k % PORTS, 2, 36'(16 * k + 8));
      wait_quiet();
      for (int p = 0; p < PORTS; p++)
        if (max_outstanding[p] > PORT_SHARE + 3)
          fail($sformatf("port %0d held %0d requests, its share is %0d", p, max_outstanding[p], PORT_SHARE));

      // R12 answers of one walk drain one a cycle
      vpn = vpn_at_root(0, 4) & ~36'hf;
      map_fragment(0, vpn, ppn_with_agreement(vpn, 28), random_perm(), 5'd4);
      axi_latency_min = 2;
      axi_latency_max = 6;
      axi_hold_new = 1'b1;
      log_before = response_log.size();
      send(0, 0, vpn);
      wait_reads_pending(1);
      for (int k = 1; k < PORT_SHARE; k++)
        send(0, 0, vpn + 36'(k));
      wait_cycles(40);
      axi_hold_new = 1'b0;
      axi_release_all();
      wait_quiet();
      first = -1;
      last = -1;
      count = 0;
      for (int i = log_before; i < response_log.size(); i++) begin
        if (first < 0)
          first = response_log[i].answered;
        last = response_log[i].answered;
        count++;
      end
      if (count != PORT_SHARE || last - first > PORT_SHARE + 1)
        fail($sformatf("R12: %0d answers of one walk spread over %0d cycles", count, last - first + 1));

      frag_off_merge();
    endtask

    // replay race

    // Every queue slot of every port owns a walk whose leaf has no permissions, so that only the walk's own range
    // answer can end the miss. Each answer must reach its port within 17 cycles of the R transfer of its line.
    task own_walk_answers();
      bit [35:0] pages [$];
      bit [39:0] line;
      longint latency;
      longint worst;
      int log_before;

      worst = 0;
      configure(15, 1, 3);
      for (int port = 0; port < PORTS; port++) begin
        pages.delete();
        for (int k = 0; k < PORT_SHARE; k++) begin
          pages.push_back(36'(16 * (PORT_SHARE * port + k) + $urandom_range(15)));
          map_page(15, pages[k], random_ppn(), 3'd0);
        end
        axi_hold_new = 1'b1;
        log_before = response_log.size();
        foreach (pages[k])
          send(port, 15, pages[k]);
        wait_reads_pending(PORT_SHARE);
        axi_hold_new = 1'b0;
        axi_release_all();
        wait_quiet(2000);
        for (int i = log_before; i < response_log.size(); i++) begin
          line = entry_address_of(15, response_log[i].vpn, 0);
          latency = response_log[i].answered - axi_return_cycles[line[39:6]];
          if (latency > 17)
            fail($sformatf("port %0d vpn %09h answered %0d cycles after the R transfer of its line", port,
                           response_log[i].vpn, latency));
          if (latency > worst)
            worst = latency;
        end
      end
      $display("answered misses of a full port share: at most %0d cycles after the R transfer", worst);
    endtask

    // Each walker in turn ends the last of 24 walks, and then all 24 walkers must start walks at once again. ARID
    // names the walker of each read.
    task last_walker_free();
      bit [35:0] pages [WALKERS];
      int ending;

      for (int k = 0; k < WALKERS; k++) begin
        pages[k] = 36'(16 * (100 + k) + $urandom_range(15));
        map_page(15, pages[k], random_ppn(), 3'd0);
      end
      ending = 0;
      while (ending <= WALKERS) begin
        // set on every pass, because the Verilator 5.046 build lost a hold set once before the loop
        axi_hold_context = 15;
        for (int k = 0; k < WALKERS; k++)
          send(k % PORTS, 15, pages[k]);
        wait_reads_pending(WALKERS);
        if (ending < WALKERS && axi_pending.size() == WALKERS) begin
          for (int id = 0; id < WALKERS; id++)
            if (id != ending)
              void'(axi_release_id(5'(id)));
          while (outstanding_of_context(15) > 1)
            wait_cycles(1);
          void'(axi_release_id(5'(ending)));
          wait_quiet();
          ending++;
        end else begin
          ending = WALKERS + 1;
        end
      end
      axi_release_context(15);
      wait_quiet();
    endtask

    task run_replay_race();
      bit [35:0] covering;
      bit [35:0] racing;
      bit [35:0] fillers [$];
      bit [39:0] covering_line;
      bit [39:0] filler_line;
      longint reads_before;
      longint reads;
      int delay;

      cycle_limit = 150000;
      axi_latency_min = 2;
      axi_latency_max = 5;

      // R2 a replay racing the end of a covering walk, over many relative timings
      for (int trial = 0; trial < 12; trial++) begin
        configure(trial, 1, 3);
        covering = 36'($urandom_range(15));
        map_fragment(trial, covering, ppn_with_agreement(covering, 28), random_perm(), 5'd9);
        racing = 36'(16 * $urandom_range(31, 1) + $urandom_range(15));
        fillers.delete();
        for (int k = 0; k < WALKERS - 1; k++) begin
          fillers.push_back(36'(1024 + 16 * k + $urandom_range(15)));
          map_page(trial, fillers[k], random_ppn(), random_perm());
        end
        axi_hold_new = 1'b1;
        reads_before = axi_reads_total;
        send(0, trial, covering);
        for (int k = 0; k < WALKERS - 1; k++)
          send((k + 1) % PORTS, trial, fillers[k]);
        wait_reads_pending(WALKERS);
        send(1, trial, racing);
        wait_cycles(12);
        covering_line = entry_address_of(trial, covering, 0);
        filler_line = entry_address_of(trial, fillers[0], 0);
        delay = trial - 4;
        if (delay >= 0) begin
          void'(axi_release_line(filler_line));
          wait_cycles(delay);
          void'(axi_release_line(covering_line));
        end else begin
          void'(axi_release_line(covering_line));
          wait_cycles(-delay);
          void'(axi_release_line(filler_line));
        end
        wait_cycles(30);
        axi_hold_new = 1'b0;
        axi_release_all();
        wait_quiet();
        reads = axi_reads_total - reads_before;
        if (reads < WALKERS || reads > WALKERS + 1)
          fail($sformatf("R2: %0d AXI reads for %0d walks and one racing miss", reads, WALKERS));
        probe_hit(2, trial, racing, "R2 racing miss after its answer");
      end

      // every queue slot of one port waits while the other three ports keep every walker busy
      for (int port = 0; port < PORTS; port++) begin
        configure(14, 1, 3);
        fillers.delete();
        for (int k = 0; k < WALKERS + PORT_SHARE; k++) begin
          fillers.push_back(36'(16 * k + $urandom_range(15)));
          map_page(14, fillers[k], random_ppn(), random_perm());
        end
        axi_hold_new = 1'b1;
        for (int k = 0; k < WALKERS; k++)
          send((port + 1 + k % (PORTS - 1)) % PORTS, 14, fillers[k]);
        wait_reads_pending(WALKERS);
        for (int k = WALKERS; k < WALKERS + PORT_SHARE; k++)
          send(port, 14, fillers[k]);
        wait_cycles(30);
        axi_hold_new = 1'b0;
        axi_release_all();
        wait_quiet();
        invalidate(14);
      end

      own_walk_answers();
      last_walker_free();

      // a replayed miss joins the open walk of its 64 KB block and is answered by it
      configure(13, 1, 3);
      covering = 36'(16 * $urandom_range(15, 1));
      map_fragment(13, covering, ppn_with_agreement(covering, 28), random_perm(), 5'd4);
      fillers.delete();
      for (int k = 0; k < WALKERS; k++) begin
        fillers.push_back(36'(1024 + 16 * k + $urandom_range(15)));
        map_page(13, fillers[k], random_ppn(), random_perm());
      end
      axi_hold_new = 1'b1;
      reads_before = axi_reads_total;
      for (int k = 0; k < WALKERS; k++)
        send(k % PORTS, 13, fillers[k]);
      wait_reads_pending(WALKERS);
      send(1, 13, covering);
      wait_cycles(8);
      send(2, 13, covering + 36'd5);
      wait_cycles(8);
      void'(axi_release_line(entry_address_of(13, fillers[0], 0)));
      wait_read_of(entry_address_of(13, covering, 0));
      wait_cycles(4);
      void'(axi_release_line(entry_address_of(13, fillers[1], 0)));
      wait_cycles(40);
      axi_hold_new = 1'b0;
      axi_release_all();
      wait_quiet();
      wait_walks_done();
      reads = axi_reads_total - reads_before;
      if (reads != WALKERS + 1)
        fail($sformatf("a replay in the block of an open walk: %0d AXI reads, expected %0d", reads, WALKERS + 1));

      // R1 walks end while an invalidation sweep holds back every replay
      configure(12, 1, 3);
      fillers.delete();
      for (int k = 0; k < WALKERS + 6; k++) begin
        fillers.push_back(36'(16 * k + $urandom_range(15)));
        map_page(12, fillers[k], random_ppn(), random_perm());
      end
      axi_hold_new = 1'b1;
      for (int k = 0; k < WALKERS; k++)
        send(k % PORTS, 12, fillers[k]);
      wait_reads_pending(WALKERS);
      for (int k = WALKERS; k < WALKERS + 6; k++)
        send(k % PORTS, 12, fillers[k]);
      wait_cycles(12);
      invalidate_in_background(15);
      wait_cycles(80);
      axi_hold_new = 1'b0;
      axi_release_all();
      wait_flag(FLAG_INVALIDATED, 20000, "R1 invalidation");
      wait_quiet();
    endtask

    // ownerless walks

    task run_ownerless();
      bit [35:0] covering;
      bit [35:0] orphan;
      bit [39:0] covering_line;
      bit [39:0] orphan_line;
      int log_before;

      cycle_limit = 150000;
      axi_latency_min = 2;
      axi_latency_max = 5;

      // second review case 1: a walk whose own entry another walk answered ends in a fault, a bus error or a leaf
      for (int kind = 0; kind < 4; kind++) begin
        configure(kind, 1, 3);
        covering = 36'($urandom_range(15));
        map_fragment(kind, covering, ppn_with_agreement(covering, 28), random_perm(), 5'd9);
        orphan = 36'(16 * $urandom_range(31, 1) + $urandom_range(14));
        covering_line = entry_address_of(kind, covering, 0);
        orphan_line = entry_address_of(kind, orphan, 0);
        axi_hold_new = 1'b1;
        log_before = response_log.size();
        send(0, kind, covering);
        wait_read_of(covering_line);
        send(1, kind, orphan);
        wait_read_of(orphan_line);
        send(2, kind, orphan + 36'd1);
        wait_cycles(10);
        case (kind)
          0: void'(axi_corrupt_pending(orphan_line, 2'b00, 1'b1));
          1: void'(axi_corrupt_pending(orphan_line, 2'b10, 1'b0));
          2: void'(axi_corrupt_pending(orphan_line, 2'b11, 1'b0));
          default: ;
        endcase
        void'(axi_release_line(covering_line));
        wait_cycles(40);
        if (!answered_since(log_before, 1, orphan) || !answered_since(log_before, 2, orphan + 36'd1))
          fail("ownerless: the covering walk did not answer the entries in its range");
        void'(axi_release_line(orphan_line));
        wait_cycles(40);
        axi_hold_new = 1'b0;
        axi_release_all();
        wait_quiet();
        for (int p = 0; p < PORTS; p++)
          send(p, kind, orphan + 36'(p));
        wait_quiet();
        probe_hit(3, kind, orphan, "ownerless: covered page after the orphan walk");
      end

      // one page missed by two ports over many offsets, so that walks overlap the end of another
      configure(4, 1, 3);
      axi_latency_min = 1;
      axi_latency_max = 4;
      for (int offset = 0; offset < 40; offset++) begin
        orphan = 36'(16 * offset + $urandom_range(15));
        map_page(4, orphan, random_ppn(), random_perm());
        send(offset % PORTS, 4, orphan);
        send((offset + 2) % PORTS, 4, orphan, offset / 2);
        send((offset + 3) % PORTS, 4, orphan, offset);
        wait_quiet();
      end
    endtask

    // invalidation

    // Marked walks of contexts with frag_off 1. A marked walk installs nothing and answers the misses attached to
    // it that its leaf covers, with frag_off as it stands when the leaf is selected. Merged misses that a 4 KB
    // leaf leaves out walk again after the sweep.
    task frag_off_marked_walks();
      bit [35:0] owners [$];
      bit [35:0] merged [$];
      bit [35:0] vpn;
      longint reads_before;
      longint reads;
      int log_before;

      // last-level 64 KB fragments, each owner joined by two misses of its block
      configure(5, 1, 3, 1'b1, 1'b1);
      invalidate(5);
      for (int k = 0; k < 4; k++) begin
        vpn = 36'(16 * (4 + k));
        map_fragment(5, vpn, ppn_with_agreement(vpn, 28), random_perm(), 5'd4);
        owners.push_back(vpn + 36'($urandom_range(15)));
        merged.push_back(owners[k] ^ 36'($urandom_range(7, 1)));
        merged.push_back(owners[k] ^ 36'($urandom_range(15, 8)));
      end
      axi_latency_min = 2;
      axi_latency_max = 8;
      axi_hold_new = 1'b1;
      reads_before = axi_reads_by_context[5];
      log_before = response_log.size();
      foreach (owners[k])
        send(k, 5, owners[k]);
      wait_reads_pending(owners.size());
      foreach (merged[k])
        send((k / 2 + 1 + k % 2) % PORTS, 5, merged[k]);
      wait_cycles(30);
      if (axi_pending.size() != owners.size())
        fail($sformatf("marked walks with frag_off: %0d reads in flight, %0d walks expected", axi_pending.size(),
                       owners.size()));
      invalidate_in_background(5);
      wait_cycles(300);
      if (flags[FLAG_INVALIDATED])
        fail("marked walks with frag_off: INVALIDATE acknowledged while its walks waited for their lines");
      axi_hold_new = 1'b0;
      axi_release_all();
      wait_flag(FLAG_INVALIDATED, 20000, "invalidation of marked walks with frag_off");
      wait_quiet();
      wait_walks_done();
      reads = axi_reads_by_context[5] - reads_before;
      if (reads != owners.size() + merged.size())
        fail($sformatf("marked walks with frag_off: %0d reads for %0d pages of 4 KB, each must walk once", reads,
                       owners.size() + merged.size()));
      foreach (owners[k])
        expect_fragment(log_before, 5, owners[k], 1'b1, 0, "marked walk with frag_off");
      foreach (merged[k])
        expect_fragment(log_before, 5, merged[k], 1'b1, 0, "miss merged into a marked walk with frag_off");
      foreach (owners[k])
        probe_walk(k, 5, owners[k], 1, 1, "page answered by a marked walk with frag_off");
      foreach (merged[k])
        probe_hit(k % PORTS, 5, merged[k], "page walked again after the sweep");

      // The write clears frag_off and the INVALIDATE then marks the walks, so every leaf is selected after the
      // write's reg_ack and must take 0. The 64 KB leaves then cover the merged misses, one read a block.
      owners.delete();
      merged.delete();
      for (int k = 0; k < 4; k++) begin
        vpn = 36'(16 * (12 + k));
        map_fragment(5, vpn, ppn_with_agreement(vpn, 28), random_perm(), 5'd4);
        owners.push_back(vpn + 36'($urandom_range(15)));
        merged.push_back(owners[k] ^ 36'($urandom_range(7, 1)));
        merged.push_back(owners[k] ^ 36'($urandom_range(15, 8)));
      end
      axi_hold_new = 1'b1;
      reads_before = axi_reads_by_context[5];
      log_before = response_log.size();
      foreach (owners[k])
        send(k, 5, owners[k]);
      wait_reads_pending(owners.size());
      foreach (merged[k])
        send((k / 2 + 1 + k % 2) % PORTS, 5, merged[k]);
      wait_cycles(30);
      flags[FLAG_INVALIDATED] = 1'b0;
      fork
        begin
          change_frag_off(5, 1'b0);
          flags[FLAG_INVALIDATED] = 1'b1;
        end
      join_none
      wait_cycles(400);
      axi_hold_new = 1'b0;
      axi_release_all();
      wait_flag(FLAG_INVALIDATED, 20000, "frag_off write and invalidation of marked walks");
      wait_quiet();
      wait_walks_done();
      reads = axi_reads_by_context[5] - reads_before;
      if (reads != owners.size())
        fail($sformatf("marked walks after frag_off cleared: %0d reads, the %0d marked walks must answer their blocks",
                       reads, owners.size()));
      foreach (owners[k])
        expect_fragment(log_before, 5, owners[k], 1'b0, 4, "marked walk after frag_off cleared");
      foreach (merged[k])
        expect_fragment(log_before, 5, merged[k], 1'b0, 4, "miss merged into a marked walk after frag_off cleared");
      foreach (owners[k]) begin
        probe_walk(k, 5, owners[k], 1, 1, "block answered by a marked walk after frag_off cleared");
        probe_hit((k + 1) % PORTS, 5, merged[2 * k], "block walked again after the sweep");
      end

      // a root entry marked as leaf covers its 2 MB span under frag_off, so the marked walk answers all three
      configure(6, 2, 0, 1'b1, 1'b1);
      invalidate(6);
      vpn = vpn_at_root(6, 3);
      map_leaf(6, vpn, 0, ppn_with_agreement(vpn, 28), random_perm(), 5'd12);
      owners.delete();
      merged.delete();
      owners.push_back(vpn);
      merged.push_back(vpn ^ 36'($urandom_range(7, 1)));
      merged.push_back(vpn ^ 36'($urandom_range(15, 8)));
      axi_hold_new = 1'b1;
      reads_before = axi_reads_by_context[6];
      log_before = response_log.size();
      send(0, 6, owners[0]);
      wait_reads_pending(1);
      send(1, 6, merged[0]);
      send(2, 6, merged[1]);
      wait_cycles(30);
      invalidate_in_background(6);
      wait_cycles(300);
      axi_hold_new = 1'b0;
      axi_release_all();
      wait_flag(FLAG_INVALIDATED, 20000, "invalidation of a marked directory leaf walk");
      wait_quiet();
      wait_walks_done();
      reads = axi_reads_by_context[6] - reads_before;
      if (reads != 1)
        fail($sformatf("marked directory leaf walk with frag_off: %0d reads, one walk answers its 2 MB", reads));
      expect_fragment(log_before, 6, owners[0], 1'b1, 9, "marked directory leaf walk with frag_off");
      foreach (merged[k])
        expect_fragment(log_before, 6, merged[k], 1'b1, 9, "miss merged into a marked directory leaf walk");
      probe_walk(3, 6, merged[0], 1, 1, "span answered by a marked directory leaf walk");
      probe_hit(0, 6, owners[0], "span walked again after the sweep");
    endtask

    task run_invalidate();
      bit [35:0] pages [$];
      bit [35:0] others [$];
      bit [35:0] vpn;
      bit [35:0] neighbour;
      bit [27:0] old_table;

      cycle_limit = 150000;
      configure(0, 2, 0);
      configure(1, 2, 1);
      for (int k = 0; k < 16; k++) begin
        vpn = vpn_at_root(0, k / 4 + 1);
        vpn[7:0] = 8'(k);
        map_page(0, vpn, random_ppn(), random_perm());
        pages.push_back(vpn);
      end
      for (int k = 0; k < 4; k++) begin
        vpn = vpn_at_root(0, k + 10) & ~36'hf;
        map_fragment(0, vpn, ppn_with_agreement(vpn, 28), random_perm(), 5'd5);
        pages.push_back(vpn + 36'($urandom_range(15)));
      end
      for (int k = 0; k < 2; k++) begin
        vpn = vpn_at_root(0, k + 20);
        map_leaf(0, vpn, 0, random_ppn(), random_perm(), 5'd9);
        pages.push_back(vpn);
      end
      for (int k = 0; k < 12; k++) begin
        vpn = vpn_at_root(1, k + 1);
        vpn[7:0] = 8'(128 + k);
        map_page(1, vpn, random_ppn(), random_perm());
        others.push_back(vpn);
      end
      foreach (pages[k])
        send(k % PORTS, 0, pages[k]);
      foreach (others[k])
        send(k % PORTS, 1, others[k]);
      wait_quiet();

      // the last walk-cache fill before the invalidation belongs to the other context
      neighbour = vpn_at_root(1, 13);
      map_page(1, neighbour, random_ppn(), random_perm());
      probe_twice(0, 1, neighbour, 2, 2, "other context before invalidation");

      // tables changed, then one context invalidated while the other keeps its entries
      stale_tracking = 1'b1;
      foreach (pages[k])
        if (k < 16)
          map_page(0, pages[k], random_ppn(), random_perm());
      for (int k = 0; k < 2; k++)
        write_entry(0, pages[20 + k], 0, leaf_entry(random_ppn(), random_perm(), 5'd9, 1'b0));
      write_entry(0, pages[0], 0, directory_entry(allocate_table(1, 0)));
      for (int k = 0; k < 4; k++)
        map_page(0, pages[k], random_ppn(), random_perm());
      invalidate(0);
      probe_walk(1, 1, neighbour ^ 36'd1, 1, 1, "walk cache of the other context after invalidation");
      probe_walk(2, 0, pages[0], 2, 2, "walk cache of the invalidated context");
      for (int k = 1; k < pages.size(); k++)
        probe_walk(k % PORTS, 0, pages[k], 1, 2, "after invalidation");
      foreach (others[k])
        probe_hit(k % PORTS, 1, others[k], "other context after invalidation");

      // invalidation against walks, fills and merges in flight
      axi_latency_min = 2;
      axi_latency_max = 40;
      clear_traffic();
      foreach (pages[k])
        add_traffic(0, pages[k]);
      foreach (others[k])
        add_traffic(1, others[k]);
      for (int round = 0; round < 3; round++) begin
        traffic_in_background(4'b1111, 3);
        wait_cycles(150);
        foreach (pages[k])
          if (k < 16 && $urandom_range(1))
            map_page(0, pages[k], random_ppn(), random_perm());
        write_entry(0, pages[4 * round], 0, directory_entry(allocate_table(1, 0)));
        for (int k = 0; k < 4; k++)
          map_page(0, pages[4 * round + k], random_ppn(), random_perm());
        invalidate_in_background(0);
        wait_flag(FLAG_INVALIDATED, 20000, "invalidation in traffic");
        wait_cycles(100);
        stop_traffic();
        foreach (pages[k])
          probe_walk(k % PORTS, 0, pages[k], 0, 2, "after invalidation in traffic");
      end

      // a walk marked by an invalidation installs nothing in the TLB, and the acknowledge waits for it
      configure(2, 2, 0);
      vpn = vpn_at_root(2, 5);
      map_page(2, vpn, random_ppn(), random_perm());
      axi_latency_min = 2;
      axi_latency_max = 4;
      axi_hold_new = 1'b1;
      send(0, 2, vpn);
      wait_read_of(entry_address_of(2, vpn, 0));
      void'(axi_release_line(entry_address_of(2, vpn, 0)));
      wait_read_of(entry_address_of(2, vpn, 1));
      map_page(2, vpn, random_ppn(), random_perm());
      invalidate_in_background(2);
      wait_cycles(1500);
      if (flags[FLAG_INVALIDATED])
        fail("invalidation acknowledged while a walk of its context was in flight");
      axi_hold_new = 1'b0;
      axi_release_all();
      wait_flag(FLAG_INVALIDATED, 20000, "invalidation behind a marked walk");
      wait_quiet();
      probe_walk(1, 2, vpn, 1, 2, "page walked by a marked walk");

      // a walk marked by an invalidation installs nothing in the walk cache
      configure(3, 3, 0);
      vpn = vpn_at_root(3, 7);
      neighbour = vpn ^ 36'h200;
      map_page(3, vpn, random_ppn(), random_perm());
      map_page(3, neighbour, random_ppn(), random_perm());
      axi_hold_new = 1'b1;
      send(0, 3, vpn);
      wait_read_of(entry_address_of(3, vpn, 0));
      old_table = table_at_level(3, vpn, 1);
      write_entry(3, vpn, 0, directory_entry(allocate_table(1, 3)));
      map_page(3, vpn, random_ppn(), random_perm());
      map_page(3, neighbour, random_ppn(), random_perm());
      invalidate_in_background(3);
      wait_cycles(700);
      axi_hold_new = 1'b0;
      axi_release_all();
      wait_flag(FLAG_INVALIDATED, 20000, "invalidation behind a marked walk");
      wait_quiet();
      probe_walk(1, 3, neighbour, 1, 3, "walk cache after a marked walk");
      probe_walk(2, 3, vpn, 1, 3, "TLB after a marked walk");

      // R1 every walker busy, misses waiting, and a sweep that outlasts every walk
      configure(4, 1, 3);
      pages.delete();
      for (int k = 0; k < WALKERS + 6; k++) begin
        pages.push_back(36'((k << 7) | (8'h40 + k)));
        map_page(4, pages[k], random_ppn(), random_perm());
      end
      axi_hold_new = 1'b1;
      for (int k = 0; k < WALKERS; k++)
        send(k % PORTS, 4, pages[k]);
      wait_reads_pending(WALKERS);
      for (int k = WALKERS; k < WALKERS + 6; k++)
        send(k % PORTS, 4, pages[k]);
      wait_cycles(12);
      invalidate_in_background(4);
      wait_cycles(80);
      axi_hold_new = 1'b0;
      axi_release_all();
      wait_flag(FLAG_INVALIDATED, 20000, "R1 invalidation");
      wait_quiet();
      for (int k = 0; k < WALKERS; k++)
        probe_walk(k % PORTS, 4, pages[k], 1, 1, "page answered by a marked walk");
      for (int k = WALKERS; k < WALKERS + 6; k++)
        probe_hit(k % PORTS, 4, pages[k], "page walked after the sweep");

      frag_off_marked_walks();
    endtask

    // context change

    // Responses of a context accepted after the given cycle must all come from walks with the given frag_off.
    task expect_frag_off_after(int log_from, int context_id, longint after, bit frag_off, string label);
      translation_t expected;
      int checked;
      checked = 0;
      for (int i = log_from; i < response_log.size(); i++)
        if (response_log[i].context_id == context_id && response_log[i].accepted > after) begin
          checked++;
          expected = translate(shadow_setting(context_id), response_log[i].vpn, frag_off);
          if (response_log[i].result != expected)
            fail($sformatf("%s: context %0d vpn %09h accepted %0d answered %s, frag_off %0d gives %s", label,
                           context_id, response_log[i].vpn, response_log[i].accepted,
                           describe(response_log[i].result), frag_off, describe(expected)));
        end
      if (checked == 0)
        fail($sformatf("%s: no response of context %0d to check", label, context_id));
    endtask

    // Leaves selected before reg_req of the write rises must take the old value, those selected while it crosses
    // either value, and those selected after reg_ack rises the new one. The walk step acts on a leaf in the second
    // cycle after the R transfer of its line. Four lines return before the write and the other twenty one every
    // four cycles from its request on, which puts about eight leaf selections inside the window.
    task leaves_across_write(int context_id, int first_block, bit frag_off, inout int crossing, inout int crossing_new);
      bit [35:0] vpns [$];
      bit [39:0] lines [$];
      bit [35:0] vpn;
      translation_t old_value;
      translation_t new_value;
      translation_t seen;
      realtime requested;
      realtime step_start;
      realtime step_end;
      longint start;
      int log_before;
      int answers;
      int earlier;
      int window;
      int later;

      for (int k = 0; k < WALKERS; k++) begin
        vpn = 36'(16 * (first_block + k) + $urandom_range(15));
        map_fragment(context_id, vpn, ppn_with_agreement(vpn, 28), random_perm(), 5'd4);
        vpns.push_back(vpn);
        lines.push_back(entry_address_of(context_id, vpn, 0));
      end
      axi_hold_new = 1'b1;
      log_before = response_log.size();
      foreach (vpns[k])
        send(k % PORTS, context_id, vpns[k]);
      wait_reads_pending(vpns.size());
      for (int k = 0; k < 4; k++)
        void'(axi_return_line_at(lines[k], cycle + 2 * k));
      wait_cycles(12);
      start = cycle;
      requested = $realtime;
      flags[FLAG_WRITTEN] = 1'b0;
      fork
        begin
          set_frag_off(context_id, frag_off);
          flags[FLAG_WRITTEN] = 1'b1;
        end
      join_none
      for (int k = 4; k < lines.size(); k++)
        void'(axi_return_line_at(lines[k], start + 4 * (k - 4)));
      wait_flag(FLAG_WRITTEN, 2000, "frag_off write across leaf selections");
      axi_hold_new = 1'b0;
      wait_quiet();
      if (reg_req_rose < requested || reg_ack_rose < reg_req_rose)
        fail("frag_off write across leaf selections: reg_req and reg_ack of the write not seen");

      earlier = 0;
      window = 0;
      later = 0;
      foreach (lines[k]) begin
        step_start = axi_return_times[lines[k][39:6]] + period_ns;
        step_end = step_start + period_ns;
        old_value = translate(shadow_setting(context_id), vpns[k], !frag_off);
        new_value = translate(shadow_setting(context_id), vpns[k], frag_off);
        if (old_value == new_value)
          fail($sformatf("the model gives vpn %09h the same answer with either frag_off", vpns[k]));
        answers = 0;
        for (int i = log_before; i < response_log.size(); i++)
          if (response_log[i].context_id == context_id && response_log[i].vpn == vpns[k]) begin
            answers++;
            seen = response_log[i].result;
          end
        if (answers != 1) begin
          fail($sformatf("frag_off write across leaf selections: vpn %09h answered %0d times", vpns[k], answers));
          continue;
        end
        if (step_end < reg_req_rose) begin
          earlier++;
          if (seen != old_value)
            fail($sformatf("leaf of vpn %09h selected before reg_req rose answered %s, the old frag_off gives %s",
                           vpns[k], describe(seen), describe(old_value)));
        end else if (step_start > reg_ack_rose) begin
          later++;
          if (seen != new_value)
            fail($sformatf("leaf of vpn %09h selected after reg_ack rose answered %s, the new frag_off gives %s",
                           vpns[k], describe(seen), describe(new_value)));
        end else begin
          window++;
          if (seen == new_value)
            crossing_new++;
          else if (seen != old_value)
            fail($sformatf("leaf of vpn %09h selected while the write crossed answered %s, frag_off %0d gives %s %s",
                           vpns[k], describe(seen), frag_off, describe(new_value),
                           $sformatf("and frag_off %0d gives %s", !frag_off, describe(old_value))));
        end
      end
      crossing += window;
      $display("frag_off write of %0d: leaves selected %0d before reg_req rose, %0d while it crossed, %0d after %s",
               frag_off, earlier, window, later, "reg_ack rose");
      if (earlier == 0 || window < 4 || later == 0)
        fail("frag_off write: the leaf selections did not straddle the write");
    endtask

    // A context with frag_off 1 is disabled while its walks wait for their lines. A walk whose line is captured
    // before reg_req of the write rises must answer from its table with frag_off 1, one captured after reg_ack
    // rises must fault, and one captured in between may do either. The lines return as in leaves_across_write.
    task walks_across_disable(int context_id, int first_block);
      bit [35:0] vpns [$];
      bit [39:0] lines [$];
      bit [35:0] vpn;
      context_config_t enabled;
      translation_t table_value;
      translation_t seen;
      realtime captured;
      longint start;
      int log_before;
      int answers;
      int earlier;
      int window;
      int window_faults;
      int later;

      configure(context_id, 1, 3, 1'b1, 1'b1);
      invalidate(context_id);
      for (int k = 0; k < WALKERS; k++) begin
        vpn = 36'(16 * (first_block + k) + $urandom_range(15));
        map_fragment(context_id, vpn, ppn_with_agreement(vpn, 28), random_perm(), 5'd4);
        vpns.push_back(vpn);
        lines.push_back(entry_address_of(context_id, vpn, 0));
      end
      axi_hold_new = 1'b1;
      log_before = response_log.size();
      foreach (vpns[k])
        send(k % PORTS, context_id, vpns[k]);
      wait_reads_pending(vpns.size());
      for (int k = 0; k < 4; k++)
        void'(axi_return_line_at(lines[k], cycle + 2 * k));
      wait_cycles(12);
      start = cycle;
      flags[FLAG_WRITTEN] = 1'b0;
      fork
        begin
          set_enable(context_id, 1'b0);
          flags[FLAG_WRITTEN] = 1'b1;
        end
      join_none
      for (int k = 4; k < lines.size(); k++)
        void'(axi_return_line_at(lines[k], start + 4 * (k - 4)));
      wait_flag(FLAG_WRITTEN, 2000, "disable across line captures");
      axi_hold_new = 1'b0;
      wait_quiet();
      enabled = shadow_setting(context_id);
      enabled.enable = 1'b1;

      earlier = 0;
      window = 0;
      window_faults = 0;
      later = 0;
      foreach (lines[k]) begin
        captured = axi_return_times[lines[k][39:6]];
        table_value = translate(enabled, vpns[k], 1'b1);
        answers = 0;
        for (int i = log_before; i < response_log.size(); i++)
          if (response_log[i].context_id == context_id && response_log[i].vpn == vpns[k]) begin
            answers++;
            seen = response_log[i].result;
          end
        if (answers != 1) begin
          fail($sformatf("disable across line captures: vpn %09h answered %0d times", vpns[k], answers));
          continue;
        end
        if (captured + period_ns < reg_req_rose) begin
          earlier++;
          if (seen != table_value)
            fail($sformatf("vpn %09h, line captured before reg_req rose, answered %s, frag_off 1 gives %s", vpns[k],
                           describe(seen), describe(table_value)));
        end else if (captured > reg_ack_rose) begin
          later++;
          if (seen.status != STATUS_FAULT)
            fail($sformatf("vpn %09h, line captured after reg_ack rose, answered %s, not a translation fault",
                           vpns[k], describe(seen)));
        end else begin
          window++;
          if (seen.status == STATUS_FAULT)
            window_faults++;
          else if (seen != table_value)
            fail($sformatf("vpn %09h, line captured while the disable crossed, answered %s, frag_off 1 gives %s",
                           vpns[k], describe(seen), describe(table_value)));
        end
      end
      $display("disable with frag_off 1: lines captured %0d before reg_req rose, %0d while it crossed (%0d faults), %s",
               earlier, window, window_faults, $sformatf("%0d after reg_ack rose", later));
      if (earlier == 0 || window == 0 || later == 0)
        fail("disable with frag_off 1: the line captures did not straddle the write");
    endtask

    task frag_off_changes();
      bit [35:0] vpns [$];
      bit [35:0] vpn;
      bit [35:0] other;
      int fields [4] = '{4, 6, 9, 11};
      longint after;
      int log_before;
      int crossing;
      int crossing_new;

      // entries already in the TLB keep the old value until the context is invalidated
      configure(11, 1, 3);
      vpn = 36'(16 * 3);
      map_fragment(11, vpn, ppn_with_agreement(vpn, 28), random_perm(), 5'd4);
      probe_walk(0, 11, vpn, 1, 1, "64 KB fragment before the frag_off write");
      set_frag_off(11, 1'b1);
      other = vpn + 36'($urandom_range(15, 1));
      log_before = response_log.size();
      probe_hit(1, 11, other, "64 KB entry after the frag_off write");
      expect_fragment(log_before, 11, other, 1'b0, 4, "64 KB entry after the frag_off write");
      invalidate(11);
      log_before = response_log.size();
      probe_walk(2, 11, other, 1, 1, "64 KB fragment after the invalidation");
      expect_fragment(log_before, 11, other, 1'b1, 0, "64 KB fragment after the invalidation");

      // walks in flight read frag_off when they select their leaf, so they take a value written meanwhile
      for (int k = 0; k < 8; k++) begin
        vpn = 36'(16 * (16 + k) + $urandom_range(15));
        map_fragment(11, vpn, ppn_with_agreement(vpn, 28), random_perm(), 5'd4);
        vpns.push_back(vpn);
      end
      axi_hold_new = 1'b1;
      log_before = response_log.size();
      foreach (vpns[k])
        send(k % PORTS, 11, vpns[k]);
      wait_reads_pending(vpns.size());
      set_frag_off(11, 1'b0);
      axi_hold_new = 1'b0;
      axi_release_all();
      wait_quiet();
      foreach (vpns[k])
        expect_fragment(log_before, 11, vpns[k], 1'b0, 4, "walk in flight across the frag_off write");

      // a write that sets frag_off, then one that clears it, each across leaf selections
      crossing = 0;
      crossing_new = 0;
      leaves_across_write(11, 64, 1'b1, crossing, crossing_new);
      leaves_across_write(11, 96, 1'b0, crossing, crossing_new);
      $display("frag_off writes: %0d leaves selected while a write crossed, %0d of them with the new value",
               crossing, crossing_new);

      // the software sequence with traffic: CTX_CONFIG, then INVALIDATE
      configure(12, 2, 1);
      clear_traffic();
      foreach (fields[f]) begin
        vpn = vpn_at_root(12, f + 1);
        map_fragment(12, vpn, ppn_with_agreement(vpn, 28), random_perm(), 5'(fields[f]));
        add_traffic(12, vpn);
        add_traffic(12, vpn ^ 36'($urandom_range(15, 1)));
      end
      vpn = vpn_at_root(12, 8);
      map_leaf(12, vpn, 0, ppn_with_agreement(vpn, 28), random_perm(), 5'd13);
      add_traffic(12, vpn);
      add_traffic(12, vpn ^ 36'($urandom_range(1023, 1)));
      for (int step = 0; step < 2; step++) begin
        traffic_in_background(4'b1111, 2);
        wait_cycles(300);
        set_frag_off(12, !frag_off_of(12));
        invalidate(12);
        after = cycle;
        log_before = response_log.size();
        wait_cycles(300);
        stop_traffic();
        expect_frag_off_after(log_before, 12, after, frag_off_of(12), "traffic after frag_off and INVALIDATE");
      end
    endtask

    task run_context_change();
      bit [15:0] bad_addresses [$];
      bit [35:0] pages [$];
      bit [35:0] vpn;
      bit [27:0] new_base;
      bit [27:0] saved_base;
      bit [31:0] saved_config;
      int log_before;
      int blocked;

      cycle_limit = 150000;

      // every register reads back what was written, and bad accesses change nothing
      for (int c = 0; c < 16; c++) begin
        write_base(c, random_ppn());
        write_config(c, 1'($urandom), $urandom_range(4, 1), $urandom_range(3), 1'($urandom));
      end
      for (int c = 0; c < 16; c++)
        check_context_registers(c);
      register_expect(ADDRESS_ID, {16'h4850, 8'(QUEUE_ENTRIES), 8'(WALKERS)});
      register_expect(ADDRESS_INVALIDATE, 32'd0);
      bad_addresses = '{16'h0001, 16'h0002, 16'h0003, 16'h0006, 16'h0008, 16'h000c, 16'h0010, 16'h00fc, 16'h0101,
                        16'h0102, 16'h0107, 16'h0108, 16'h010c, 16'h01f8, 16'h01fc, 16'h0200, 16'h0204, 16'h0300,
                        16'h1104, 16'h8100, 16'hfffc};
      foreach (bad_addresses[k]) begin
        register_expect_error(1'b0, bad_addresses[k], 32'd0);
        register_expect_error(1'b1, bad_addresses[k], $urandom);
      end
      register_expect_error(1'b1, ADDRESS_ID, $urandom);
      register_expect(ADDRESS_ID, {16'h4850, 8'(QUEUE_ENTRIES), 8'(WALKERS)});
      for (int c = 0; c < 16; c++)
        check_context_registers(c);

      // the other order of writes, config before base
      for (int c = 15; c >= 0; c--) begin
        write_config(c, 1'($urandom), $urandom_range(4, 1), $urandom_range(3), 1'($urandom));
        new_base = (random_ppn() & ~28'h331) | (28'(~shadow_config[c]) & 28'h331);
        write_base(c, new_base);
      end
      for (int c = 0; c < 16; c++)
        check_context_registers(c);
      for (int c = 0; c < 16; c++)
        write_config(c, 1'b0, 1, 0);

      // second review case 4: a disabled context faults although the TLB holds its translation
      configure(1, 2, 0);
      for (int k = 0; k < 4; k++) begin
        pages.push_back(vpn_at_root(1, k + 1));
        map_page(1, pages[k], random_ppn(), random_perm());
        probe_twice(k, 1, pages[k], 2, 2, "before disable");
      end
      set_enable(1, 1'b0);
      foreach (pages[k])
        probe_fault(k, 1, pages[k], "disabled context");
      set_enable(1, 1'b1);
      foreach (pages[k])
        probe_walk(k, 1, pages[k], 0, 2, "enabled again");

      // a walk in flight when its context is disabled ends with a fault, on each walker in turn
      configure(8, 2, 0);
      configure(9, 2, 0);
      for (int busy = 0; busy < WALKERS; busy++) begin
        axi_hold_new = 1'b1;
        for (int k = 0; k < busy; k++) begin
          vpn = 36'(16 * (32 * busy + k) + 8);
          map_page(9, vpn, random_ppn(), random_perm());
          send(k % PORTS, 9, vpn);
        end
        wait_reads_pending(busy);
        vpn = vpn_at_root(8, busy + 1);
        map_page(8, vpn, random_ppn(), random_perm());
        log_before = response_log.size();
        send(busy % PORTS, 8, vpn);
        wait_reads_pending(busy + 1);
        set_enable(8, 1'b0);
        void'(axi_release_line(entry_address_of(8, vpn, 0)));
        wait_cycles(20);
        axi_hold_new = 1'b0;
        axi_release_all();
        wait_quiet();
        for (int i = log_before; i < response_log.size(); i++)
          if (response_log[i].context_id == 8 && response_log[i].result.status != STATUS_FAULT)
            fail($sformatf("walker %0d: a walk of a context disabled while it ran answered %s", busy,
                           describe(response_log[i].result)));
        set_enable(8, 1'b1);
      end

      // A walk that waits to read when its context is disabled ends without its read, on each walker in turn.
      // arready stays low, so two walks of context 10 fill the address stage and the AR register.
      configure(10, 1, 3);
      for (int busy = 0; busy < WALKERS; busy++) begin
        blocked = (busy >= 2) ? busy - 2 : busy + 1;
        axi_hold_context = 10;
        for (int k = 0; k < blocked; k++)
          send(k % PORTS, 10, 36'(16 * k));
        wait_reads_pending(blocked);
        axi_arready_pct = 0;
        wait_cycles(2);
        for (int k = blocked; k < blocked + 2; k++)
          send(k % PORTS, 10, 36'(16 * k));
        wait_cycles(30);
        if (busy < 2) begin
          void'(axi_release_id(5'(busy)));
          while (outstanding_of_context(10) > blocked + 1)
            wait_cycles(1);
        end
        vpn = vpn_at_root(8, busy + 64);
        map_page(8, vpn, random_ppn(), random_perm());
        log_before = response_log.size();
        send(busy % PORTS, 8, vpn);
        wait_cycles(20);
        set_enable(8, 1'b0);
        for (int waited = 0; waited < 40 && !answered_since(log_before, busy % PORTS, vpn); waited++)
          wait_cycles(1);
        if (!answered_since(log_before, busy % PORTS, vpn))
          fail($sformatf("walker %0d: a walk waiting to read did not end when its context was disabled", busy));
        for (int i = log_before; i < response_log.size(); i++)
          if (response_log[i].context_id == 8 && response_log[i].result.status != STATUS_FAULT)
            fail($sformatf("walker %0d: a walk waiting to read when its context was disabled answered %s", busy,
                           describe(response_log[i].result)));
        axi_arready_pct = 80;
        axi_release_context(10);
        wait_quiet();
        set_enable(8, 1'b1);
      end

      // Walks that wait for a walk-cache probe when their context is disabled end without it. Misses of depth 4
      // ask up to three probes each, more than one a cycle, so probes queue while the disable lands.
      configure(13, 4, 0);
      for (int attempt = 0; attempt < 4; attempt++) begin
        pages.delete();
        for (int k = 0; k < WALKERS; k++) begin
          pages.push_back(vpn_at_root(13, WALKERS * attempt + k + 1));
          map_page(13, pages[k], random_ppn(), random_perm());
        end
        flags[FLAG_WRITTEN] = 1'b0;
        fork
          begin
            set_enable(13, 1'b0);
            flags[FLAG_WRITTEN] = 1'b1;
          end
        join_none
        wait_cycles(8 * attempt);
        foreach (pages[k])
          send(k % PORTS, 13, pages[k]);
        wait_flag(FLAG_WRITTEN, 2000, "disable during walk-cache probes");
        wait_quiet();
        set_enable(13, 1'b1);
      end

      // R9 disable, write, invalidate, enable with traffic on the context
      configure(2, 2, 0);
      pages.delete();
      for (int k = 0; k < 12; k++) begin
        vpn = vpn_at_root(2, k % 6 + 1) & 36'h0_3fff;
        pages.push_back(vpn);
        map_page(2, vpn, random_ppn(), random_perm());
      end
      vpn = vpn_at_root(2, 9) & ~36'hf;
      map_fragment(2, vpn, ppn_with_agreement(vpn, 28), random_perm(), 5'd4);
      pages.push_back(vpn + 36'd3);
      saved_base = shadow_base[2];
      saved_config = shadow_config[2];
      shadow_base[2] = allocate_table(1, 2);
      shadow_config[2] = config_value(1'b1, 3, 1);
      new_base = shadow_base[2];
      foreach (pages[k])
        map_page(2, pages[k], random_ppn(), random_perm());
      shadow_base[2] = saved_base;
      shadow_config[2] = saved_config;
      clear_traffic();
      foreach (pages[k])
        add_traffic(2, pages[k]);
      add_traffic(1, pages[0]);
      traffic_in_background(4'b0111, 2);
      wait_cycles(300);
      set_enable(2, 1'b0);
      write_base(2, new_base);
      write_config(2, 1'b0, 3, 1);
      invalidate(2);
      set_enable(2, 1'b1);
      wait_cycles(600);
      stop_traffic();
      foreach (pages[k])
        probe_twice(k % PORTS, 2, pages[k], 0, 3, "after the context change");
      check_context_registers(2);

      frag_off_changes();
      walks_across_disable(14, 32);
    endtask

    // faults

    task run_faults();
      bit [35:0] vpn;
      int index;

      cycle_limit = 150000;
      axi_okay_exclusive_pct = 50;
      configure(0, 4, 0);

      // a translation fault at each level, and a repeat that walks again
      for (int level = 0; level < 4; level++) begin
        vpn = vpn_at_root(0, level + 1);
        if (level > 0)
          void'(table_at_level(0, vpn, level));
        if (level == 2)
          write_entry(0, vpn, level, {$urandom, $urandom} & ~64'd1);
        probe_walk(level, 0, vpn, level + 1, level + 1, $sformatf("fault at level %0d", level));
        probe_walk(level, 0, vpn, 1, level + 1, $sformatf("fault at level %0d again", level));
      end

      // bus errors at each level, SLVERR and DECERR
      index = 16;
      for (int level = 0; level < 4; level++)
        for (int response = 2; response < 4; response++) begin
          vpn = vpn_at_root(0, index);
          index += 8;
          map_page(0, vpn, random_ppn(), random_perm());
          set_line_error(entry_address_of(0, vpn, level), 2'(response));
          probe_walk(level % PORTS, 0, vpn, level + 1, level + 1, $sformatf("bus error at level %0d", level));
          probe_walk((level + 1) % PORTS, 0, vpn, 1, level + 1, $sformatf("bus error at level %0d again", level));
        end

      // misses merged behind a walk that ends in a bus error
      vpn = vpn_at_root(0, 200) & ~36'hf;
      for (int k = 0; k < 4; k++)
        map_page(0, vpn + 36'(k), random_ppn(), random_perm());
      set_line_error(entry_address_of(0, vpn, 3), 2'b10);
      for (int k = 0; k < 8; k++)
        send(k % PORTS, 0, vpn + 36'(k % 6));
      wait_quiet();

      // a leaf without permissions is answered and never installed
      for (int k = 0; k < 3; k++) begin
        vpn = vpn_at_root(0, 210 + k);
        if (k < 2)
          map_page(0, vpn, random_ppn(), 3'd0);
        else
          map_leaf(0, vpn, 1, random_ppn(), 3'd0, 5'd0);
        probe_twice(k, 0, vpn, 1, 4, "leaf without permissions");
      end

      // faults without a walk: vpns beyond the root of every shallower context, and disabled contexts
      for (int depth = 1; depth <= 3; depth++)
        for (int size = 0; size < 4; size++) begin
          index = 4 * (depth - 1) + size + 1;
          configure(index, depth, size);
          vpn = random_vpn(index);
          map_page(index, vpn, random_ppn(), random_perm());
          probe_twice(index % PORTS, index, vpn, depth, depth, "in range");
          for (int k = 0; k < 3; k++)
            probe_fault(k, index, random_vpn(index) | (range_mask(index) + 36'd1) << k, "beyond the root");
          probe_fault(3, index, {4'($urandom), $urandom} | 36'h8_0000_0000, "top bit set");
        end
      configure(13, 2, 0, 1'b0);
      vpn = vpn_at_root(13, 3);
      map_page(13, vpn, random_ppn(), random_perm());
      probe_fault(0, 13, vpn, "configured but disabled context");
      for (int k = 0; k < 4; k++)
        probe_fault(k, 15, {4'($urandom), $urandom}, "never enabled context");

      // everything again at once
      for (int k = 0; k < 40; k++)
        send(k % PORTS, $urandom_range(15), random_vpn(0) & 36'h0_ffff_ffff, $urandom_range(2));
      wait_quiet();
    endtask

    // core reset

    task run_core_reset();
      bit [35:0] pages [$];
      bit [35:0] first_pages [PORTS];
      bit [35:0] vpn;
      int log_before;
      bit [27:0] base;
      bit [27:0] value;
      bit [31:0] readback;
      bit found;
      longint first;
      longint edges;

      cycle_limit = 150000;
      configure(0, 2, 0);
      base = shadow_base[0];
      for (int k = 0; k < 24; k++) begin
        vpn = vpn_at_root(0, k / 4 + 1);
        vpn[7:0] = 8'(k);
        map_page(0, vpn, random_ppn(), random_perm());
        pages.push_back(vpn);
      end
      for (int k = 0; k < 4; k++) begin
        vpn = vpn_at_root(0, k + 10) & ~36'hf;
        map_fragment(0, vpn, ppn_with_agreement(vpn, 28), random_perm(), 5'd4);
        pages.push_back(vpn + 36'($urandom_range(15)));
      end
      for (int p = 0; p < PORTS; p++) begin
        vpn = vpn_at_root(0, p + 14) & ~36'hf;
        map_fragment(0, vpn, ppn_with_agreement(vpn, 28), random_perm(), 5'd4);
        first_pages[p] = vpn + 36'($urandom_range(15));
      end
      for (int k = 0; k < 12; k++)
        send(k % PORTS, 0, pages[k]);
      set_frag_off(1, 1'b1);
      check_context_registers(1);
      wait_quiet();

      // R6 core reset alone in mid-traffic, the through-bus checked in every cycle, with frag_off set meanwhile
      clear_traffic();
      foreach (pages[k])
        add_traffic(0, pages[k]);
      axi_latency_min = 2;
      axi_latency_max = 30;
      traffic_in_background(4'b1111, 2);
      wait_cycles(100);
      set_frag_off(0, 1'b1);
      wait_cycles(100);
      traffic_stop = 1'b1;
      assert_core_reset();

      // R15 register access while the core is in reset completes afterwards
      value = random_ppn();
      flags[FLAG_WRITTEN] = 1'b0;
      fork
        begin
          write_base(3, value);
          flags[FLAG_WRITTEN] = 1'b1;
        end
      join_none
      wait_cycles(40);
      stale_tracking = 1'b1;
      write_entry(0, pages[0], 0, directory_entry(allocate_table(1, 0)));
      for (int k = 0; k < 4; k++)
        map_page(0, pages[k], random_ppn(), random_perm());
      if (flags[FLAG_WRITTEN])
        fail("R15: register write acknowledged while the core was in reset");
      release_core_reset();
      log_before = response_log.size();

      // An L1 access and an AXI response in the first cycle after the reset ends. The 64 KB pages behind them are
      // among the first walks after the clear, which must take frag_off 0.
      axi_latency_min = 0;
      axi_latency_max = 0;
      for (int p = 0; p < PORTS; p++) begin
        send(p, 0, pages[p + 4]);
        send(p, 0, first_pages[p]);
      end
      wait_flag(FLAG_WRITTEN, 20000, "R15 register write");
      reconfigure_same(0, base, 2, 0);
      wait_clear();
      wait_quiet();
      foreach (first_pages[p])
        expect_fragment(log_before, 0, first_pages[p], 1'b0, 4, "first walks after the core reset");
      for (int p = 0; p < PORTS; p++) begin
        found = 1'b0;
        first = -1;
        foreach (response_log[i])
          if (response_log[i].port == p && response_log[i].accepted > release_cycle &&
              (!found || response_log[i].accepted < first)) begin
            found = 1'b1;
            first = response_log[i].accepted;
          end
        if (!found)
          fail($sformatf("port %0d took no request after the reset", p));
        else if (first != ready_at[p])
          fail($sformatf("port %0d took its first request %0d cycles after the reset, ready came at %0d", p,
                         first - release_cycle, ready_at[p] - release_cycle));
      end
      register_expect(base_address(3), {4'd0, value});
      for (int c = 0; c < 16; c++)
        if (c != 3 && c != 0)
          check_context_registers(c);
      if (frag_off_of(1))
        fail("the bench kept frag_off of context 1 across the core reset");

      // the reset cleared the TLB and the walk cache
      foreach (pages[k])
        if (k < 4 || k >= 8)
          probe_walk(k % PORTS, 0, pages[k], 1, 2, "after core reset");
        else
          probe_walk(k % PORTS, 0, pages[k], 0, 2, "sent in the first cycle after core reset");

      // reset with a register write on its way, and a reset during the clear
      axi_latency_min = 2;
      axi_latency_max = 20;
      value = random_ppn();
      flags[FLAG_WRITTEN] = 1'b0;
      fork
        begin
          write_base(4, value);
          flags[FLAG_WRITTEN] = 1'b1;
        end
      join_none
      wait_cycles(3);
      core_reset(6);
      wait_cycles(100);
      core_reset(2);
      wait_flag(FLAG_WRITTEN, 20000, "register write across a core reset");
      wait_clear();
      register_read(base_address(4), readback);
      if (readback != {4'd0, value} && readback != 32'd0)
        fail($sformatf("R15: base after a reset during its write reads %08h", readback));
      reconfigure_same(0, base, 2, 0);
      traffic_in_background(4'b1111, 1);
      wait_cycles(400);
      stop_traffic();

      // A read still waiting when the core is reset returns the reset value, also where its answer is already
      // crossing. The reset falls about 12 ns after the cfg edge that takes the request.
      write_config(7, 1'b1, 3, 2);
      flags[FLAG_WRITTEN] = 1'b0;
      edges = cfg_posedges;
      while (cfg_posedges == edges)
        #0.1;
      fork
        begin
          register_read(config_address(7), readback);
          flags[FLAG_WRITTEN] = 1'b1;
        end
      join_none
      while (cfg_posedges < edges + 3)
        #0.1;
      #12;
      assert_core_reset();
      wait_flag(FLAG_WRITTEN, 100, "read across a core reset");
      if (readback != 32'd0)
        fail($sformatf("R15: a read of CONFIG(7) across a core reset returned %08h", readback));
      release_core_reset();
      wait_clear();

      frag_off_core_resets();
    endtask

    // frag_off across core resets

    bit [27:0] reset_bases [2];
    int        repeats_as_written;
    int        repeats_acknowledged_in_reset;
    int        repeats_lost;

    // The first walks of context 5 after the clear, one a port from the pages sent as the reset ended, and a page
    // beside each. Under frag_off the beside page walks, else it hits the 64 KB entry.
    task first_walks_after_reset(int log_from, bit [35:0] first [PORTS], bit frag_off, string label);
      bit [35:0] other;
      int log_before;
      foreach (first[p]) begin
        expect_fragment(log_from, 5, first[p], frag_off, frag_off ? 0 : 4, label);
        other = first[p] ^ 36'($urandom_range(15, 1));
        log_before = response_log.size();
        if (frag_off)
          probe_walk(p, 5, other, 1, 1, {label, ", page beside it"});
        else
          probe_hit(p, 5, other, {label, ", page beside it"});
        expect_fragment(log_before, 5, other, frag_off, frag_off ? 0 : 4, {label, ", page beside it"});
      end
    endtask

    // A CTX_CONFIG(5) write that sets frag_off meets a core reset that falls on walks of contexts 5 and 6 with
    // frag_off 1. The reset falls at one point, timed from the cfg edge that takes reg_req (E0):
    //   0  before the request, which waits for the core to leave reset
    //   1  1.5 to 5.5 ns after E0, as the core side performs the write, so that it runs again after the reset
    //   2  8 to 18 ns after E0, when the core side has performed the write and its done is crossing back
    // The write must read back as written, or as reset where its reg_ack rose by the second cfg edge after the core
    // side was reset, and the first walks of context 5 after the clear must follow the value read back. Context 6,
    // not written, must read 0.
    task config_write_across_reset(int point, int cut, bit [35:0] first_blocks [PORTS]);
      bit [35:0] first [PORTS];
      bit [31:0] value;
      bit [31:0] readback;
      realtime sampled;
      realtime fall;
      realtime released;
      realtime acknowledged;
      longint edges;
      int log_before;
      string result;
      string label;

      reconfigure_same(5, reset_bases[0], 1, 3, 1'b1);
      reconfigure_same(6, reset_bases[1], 1, 3, 1'b1);
      axi_hold_new = 1'b1;
      for (int p = 0; p < PORTS; p++) begin
        send(p, 5, 36'(16 * p + $urandom_range(15)));
        send(p, 6, 36'(16 * p + $urandom_range(15)));
      end
      wait_reads_pending(2 * PORTS);

      value = config_value(1'b1, 1, 3, 1'b1);
      flags[FLAG_WRITTEN] = 1'b0;
      if (point == 0) begin
        assert_core_reset();
        fall = $realtime;
      end
      @(cfg_edge);
      edges = cfg_posedges;
      fork
        begin
          write_config(5, 1'b1, 1, 3, 1'b1);
          flags[FLAG_WRITTEN] = 1'b1;
        end
      join_none
      while (cfg_posedges < edges + 2)
        @(cfg_edge);
      sampled = $realtime;
      if (point > 0) begin
        assert_core_reset((point == 1) ? 1.5 + 4.0 * $urandom_range(100) / 100.0 :
                                         8.0 + 10.0 * $urandom_range(100) / 100.0);
        fall = $realtime;
      end
      axi_hold_new = 1'b0;
      wait_cycles(40);
      release_core_reset();
      released = $realtime;

      // the first walks wait for ready at the end of the clear, by when base and config are written
      log_before = response_log.size();
      for (int p = 0; p < PORTS; p++) begin
        first[p] = first_blocks[p] + 36'($urandom_range(15));
        send(p, 5, first[p]);
      end
      wait_flag(FLAG_WRITTEN, 2000, "CTX_CONFIG(5) write across a core reset");
      acknowledged = reg_ack_rose;
      register_read(config_address(5), readback);
      if (acknowledged < released)
        result = $sformatf("reg_ack in the reset %.1f ns after E0", acknowledged - sampled);
      else
        result = $sformatf("reg_ack %.1f ns after E0", acknowledged - sampled);
      $display("core reset %.1f ns after E0 of a CTX_CONFIG(5) write of %08h (point %0d): %s, reads %08h",
               fall - sampled, value, point, result, readback);
      if (acknowledged < released)
        repeats_acknowledged_in_reset++;
      label = $sformatf("first walks after a core reset at point %0d", point);
      // the core side is reset at the third core edge after the fall, and a done already sampled acknowledges
      // the write at the second cfg edge after that
      if (readback == value) begin
        repeats_as_written++;
      end else if (readback == 32'd0 && acknowledged > fall && acknowledged - fall <= 3.0 * period_ns + 20.01) begin
        repeats_lost++;
        shadow_config[5] = readback;
        begin_config(5, shadow_setting(5), cycle);
        begin_frag_off(5, 1'b0, cycle);
        end_config(5, cycle);
        end_frag_off(5, cycle);
      end else begin
        fail($sformatf("CTX_CONFIG(5) reads %08h after its write of %08h met a core reset %.1f ns after E0",
                       readback, value, fall - sampled));
      end
      write_base(5, reset_bases[0]);
      if (core_phase == CORE_RUNNING)
        fail("the register accesses after the core reset outlasted the clear");
      wait_clear();
      wait_quiet();

      // a lost write is made again, and the walks sent again
      if (readback != value) begin
        write_config(5, 1'b1, 1, 3, 1'b1);
        log_before = response_log.size();
        foreach (first[p])
          send(p, 5, first[p]);
        wait_quiet();
        label = {label, ", written again"};
      end
      first_walks_after_reset(log_before, first, 1'b1, label);

      // context 6 is enabled again with its frag_off as read
      register_read(config_address(6), readback);
      if (readback != 32'd0)
        fail($sformatf("CTX_CONFIG(6) reads %08h after a core reset that fell on its walks", readback));
      reconfigure_same(6, reset_bases[1], 1, 3, readback[1]);
      walks_follow_config(6, 36'(16 * (8 + cut)), {label, ", context 6"});
    endtask

    task frag_off_core_resets();
      bit [35:0] first_blocks [PORTS];
      bit [35:0] vpn;
      int cut;

      repeats_as_written = 0;
      repeats_acknowledged_in_reset = 0;
      repeats_lost = 0;
      configure(5, 1, 3, 1'b1, 1'b1);
      configure(6, 1, 3, 1'b1, 1'b1);
      reset_bases[0] = shadow_base[5];
      reset_bases[1] = shadow_base[6];
      for (int k = 0; k < 2 * PORTS; k++) begin
        vpn = 36'(16 * k);
        map_fragment(5, vpn, ppn_with_agreement(vpn, 28), random_perm(), 5'd4);
        map_fragment(6, vpn, ppn_with_agreement(vpn, 28), random_perm(), 5'd4);
        if (k >= PORTS)
          first_blocks[k - PORTS] = vpn;
      end

      cut = 0;
      for (int point = 0; point < 3; point++)
        for (int k = 0; k < 3; k++) begin
          config_write_across_reset(point, cut, first_blocks);
          cut++;
        end
      $display("CTX_CONFIG writes across a core reset: %0d read as written, %0d acknowledged in the reset, %0d lost in it",
               repeats_as_written, repeats_acknowledged_in_reset, repeats_lost);
    endtask

    // core reset at the ports

    bit [27:0] pulse_base;

    // These phases follow other phases of their run, so each starts from quiet ports, a subordinate as after
    // reset and a context with a new root table and nothing cached.
    task fresh_context(int context_id, int depth, int size);
      wait_quiet();
      wait_walks_done();
      axi_defaults();
      configure(context_id, depth, size);
      invalidate(context_id);
    endtask

    // context 0 of depth 1 and size 3, enabled again after each core reset with the same table
    task enable_pulse_context();
      reconfigure_same(0, pulse_base, 1, 3);
    endtask

    function int reads_accepted_after(realtime from, ref axi_accept_t seen [$]);
      seen.delete();
      foreach (axi_accepts[i])
        if (axi_accepts[i].time_accepted > from)
          seen.push_back(axi_accepts[i]);
      return seen.size();
    endfunction

    function string describe_reads(axi_accept_t reads [$]);
      string text;
      text = "";
      foreach (reads[i])
        text = {text, $sformatf(" ARID %0d %010h in cycle %0d", reads[i].id, reads[i].address, reads[i].accepted)};
      return text;
    endfunction

    task wait_ar_waiting(string label, int limit = 400);
      int waited;
      waited = 0;
      while (!axi_ar_waiting && waited < limit) begin
        @(core_edge);
        waited++;
      end
      if (!axi_ar_waiting)
        fail($sformatf("%s: no AR waiting for arready", label));
    endtask

    // axi_arvalid as sampled at the first four core edges after the fall must be low, whatever the pulse
    task expect_arvalid_low_after_fall(string label);
      string text;
      bit high;
      while (fall_samples_taken < 4)
        @(core_edge);
      text = "";
      high = 1'b0;
      for (int k = 0; k < 4; k++) begin
        text = {text, arvalid_after_fall[k] ? "1" : "0"};
        high |= arvalid_after_fall[k];
      end
      $display("%s: axi_arvalid at edges 1 to 4 after the fall of core_rst_n: %s", label, text);
      if (high)
        fail($sformatf("%s: axi_arvalid at edges 1 to 4 after the fall of core_rst_n is %s, expected 0000", label,
                       text));
    endtask

    // No AR is accepted from the fall until the first L1 request after the clear.
    task expect_no_reads_from_fall(string label);
      axi_accept_t seen [$];
      if (reads_accepted_after(core_fall_time, seen) != 0)
        fail($sformatf("%s: %0d AR accepted between the fall of core_rst_n and the end of the clear:%s", label,
                       seen.size(), describe_reads(seen)));
    endtask

    // Hits stream on ports 1 to 3 and a miss of port 0 holds its AR on the bus, so that l1_N_req_ready,
    // l1_N_rsp_valid, axi_arvalid and axi_rready are all high as core_rst_n falls at the point given.
    task pulse_with_ports_busy(bit [35:0] hits [$], bit [35:0] miss, real before_edge_ns, real low_ns, string label);
      int log_before;
      clear_traffic();
      foreach (hits[k])
        add_traffic(0, hits[k]);
      traffic_in_background(4'b1110, 0);
      wait_cycles(20);
      axi_arready_pct = 0;
      wait_cycles(2);
      send(0, 0, miss);
      wait_ar_waiting(label);
      wait_cycles($urandom_range(6));
      traffic_stop = 1'b1;
      core_reset_pulse(before_edge_ns, low_ns);
      $display("[%0d] %s: core_rst_n fell %.3f ns before a core edge and rose %.3f ns later", cycle, label,
               before_edge_ns, low_ns);
      axi_arready_pct = 80;
      expect_arvalid_low_after_fall(label);
      fork
        enable_pulse_context();
      join_none
      wait_clear();
      expect_no_reads_from_fall(label);
      wait_walks_done();
      wait_quiet();

      // the block walks again after the clear, and the TLB starts empty
      log_before = response_log.size();
      probe_walk(0, 0, miss, 1, 1, {label, ", the cut miss again"});
      probe_walk(1, 0, hits[0], 1, 1, {label, ", a page that hit before"});
    endtask

    // Every handshake output is high as core_rst_n falls, at points around an edge and with pulses from 20 cycles
    // down to ones that end before the next edge, in either half of the cycle.
    task run_reset_ports();
      bit [35:0] hits [$];
      bit [35:0] miss;
      real before_edge [$];
      real low [$];
      string label;

      $display("[%0d] phase reset_ports", cycle);
      cycle_limit = cycle + 60000;
      fresh_context(0, 1, 3);
      pulse_base = shadow_base[0];
      for (int k = 0; k < 12; k++) begin
        hits.push_back(36'(16 * (k + 1) + $urandom_range(15)));
        map_page(0, hits[k], random_ppn(), random_perm());
      end
      before_edge = '{0.300, 0.300, 0.300, 0.300, 0.300, 0.900, 0.050, 1.100, 0.600, 0.400};
      low = '{20 * period_ns, 2 * period_ns, period_ns, 0.588, 0.310, 0.300, period_ns + 0.100, 0.050, 0.400, 0.200};
      for (int k = 0; k < 4; k++) begin
        before_edge.push_back(0.020 + (period_ns - 0.040) * $urandom_range(1000) / 1000.0);
        low.push_back(0.020 + 3.0 * period_ns * $urandom_range(1000) / 1000.0);
      end

      foreach (before_edge[k]) begin
        miss = 36'(16 * (40 + k) + $urandom_range(15));
        map_page(0, miss, random_ppn(), random_perm());
        foreach (hits[h])
          send(h % PORTS, 0, hits[h]);
        wait_quiet();
        label = $sformatf("core reset %0d", k);
        pulse_with_ports_busy(hits, miss, before_edge[k], low[k], label);
      end
    endtask

    // A pulse shorter than one cycle across the edge, with the AXI subordinate reset along with the core and holding
    // arready high from the rise. No AR may be accepted from the fall, and a read with the ARID of the cut read must
    // later return its own line, which a held older read of that ID would precede.
    task run_reset_pulse_read();
      bit [35:0] first;
      bit [35:0] second;
      bit [4:0] cut_id;
      int log_before;

      $display("[%0d] phase reset_pulse_read", cycle);
      cycle_limit = cycle + 40000;
      fresh_context(0, 1, 3);
      pulse_base = shadow_base[0];
      for (int trial = 0; trial < 4; trial++) begin
        // the same word of another line, so that the cut read's line would give a valid wrong translation
        first = 36'(16 * (8 * trial + 1) + $urandom_range(15));
        second = first + 36'd64;
        map_page(0, first, random_ppn(), random_perm());
        map_page(0, second, random_ppn(), random_perm());

        axi_arready_pct = 0;
        wait_cycles(2);
        send(0, 0, first);
        wait_ar_waiting("short pulse");
        cut_id = axi_ar_waiting_id;
        wait_cycles(20);

        // the subordinate holds any read it takes, so that a stale one would return first on its ID
        axi_hold_new = 1'b1;
        axi_ready_at_release = 1'b1;
        axi_arready_pct = 100;
        core_reset_pulse(0.300 - 0.050 * trial, 0.310);
        axi_ready_at_release = 1'b0;
        expect_arvalid_low_after_fall("short pulse");
        fork
          enable_pulse_context();
        join_none
        wait_clear();
        expect_no_reads_from_fall("short pulse");

        log_before = response_log.size();
        send(0, 0, second);
        wait_read_of(entry_address_of(0, second, 0));
        foreach (axi_pending[i])
          if (axi_pending[i].address[39:6] == entry_address_of(0, second, 0) >> 6 && axi_pending[i].id != cut_id)
            fail($sformatf("short pulse: the read after the clear has ARID %0d, not the ARID %0d of the cut read",
                           axi_pending[i].id, cut_id));
        axi_hold_new = 1'b0;
        axi_release_all();
        wait_answer(log_before, 0, second, 2000);
        wait_walks_done();
        wait_quiet();
        axi_arready_pct = 80;
      end
    endtask

    // A pulse of about 588 ps across one edge, and L1 requesters that raise requests in the first cycle after the
    // rise. Each request must see ready low, be transferred when ready rises after the clear, and be answered once.
    task run_reset_pulse_request();
      bit [35:0] pages [PORTS];
      real before_edge [$];
      int log_before;
      int answers;
      longint accepted;

      $display("[%0d] phase reset_pulse_request", cycle);
      cycle_limit = cycle + 40000;
      fresh_context(0, 1, 3);
      pulse_base = shadow_base[0];
      before_edge = '{0.294, 0.100, 0.488, 0.020 + 0.540 * $urandom_range(1000) / 1000.0};
      foreach (before_edge[trial]) begin
        for (int p = 0; p < PORTS; p++) begin
          pages[p] = 36'(16 * (PORTS * trial + p + 1) + $urandom_range(15));
          map_page(0, pages[p], random_ppn(), random_perm());
        end
        flags[FLAG_WRITTEN] = 1'b0;
        core_reset_pulse(before_edge[trial], 0.588);
        log_before = response_log.size();
        for (int p = 0; p < PORTS; p++)
          send(p, 0, pages[p]);
        fork
          begin
            enable_pulse_context();
            flags[FLAG_WRITTEN] = 1'b1;
          end
        join_none
        wait_clear();
        if (!flags[FLAG_WRITTEN])
          fail("588 ps pulse: context 0 not enabled again before the clear ended");
        for (int p = 0; p < PORTS; p++)
          wait_answer(log_before, p, pages[p], 2000);
        wait_quiet(2000);

        for (int p = 0; p < PORTS; p++) begin
          answers = 0;
          accepted = -1;
          for (int i = log_before; i < response_log.size(); i++)
            if (response_log[i].port == p && response_log[i].vpn == pages[p]) begin
              answers++;
              accepted = response_log[i].accepted;
              if (response_log[i].result.status != STATUS_OK)
                fail($sformatf("588 ps pulse: port %0d vpn %09h answered %s, not a translation", p, pages[p],
                               describe(response_log[i].result)));
            end
          if (answers != 1)
            fail($sformatf("588 ps pulse: port %0d vpn %09h answered %0d times", p, pages[p], answers));
          else if (accepted != ready_at[p] || accepted - release_cycle <= CLEAR_MIN)
            fail($sformatf("588 ps pulse: port %0d took its request %0d cycles after the rise, ready came at %0d", p,
                           accepted - release_cycle, ready_at[p] - release_cycle));
        end
        $display("588 ps pulse %.3f ns before an edge: the requests raised after the rise were taken %0d cycles later",
                 before_edge[trial], ready_at[0] - release_cycle);
      end
    endtask

    // disable against staged reads and probes

    // Contexts 2 and 3 of depth 1 and size 3. Reads of context 3, whose leaves carry no permissions and install
    // nothing, are held on some walkers, arready is low, and three misses of context 2 leave one AR on the bus, one
    // read in the AR issue stage and one walker waiting to read. Once the write of CTX_CONFIG(2) with enable 0 is
    // acknowledged, only the AR on the bus may be accepted, and every request of context 2 ends with a translation
    // fault.
    task run_disable_staged_read();
      bit [35:0] misses [3];
      bit [35:0] held_pages [$];
      axi_accept_t seen [$];
      bit [39:0] on_bus;
      realtime acknowledged;
      realtime sent;
      int log_before;
      int held;
      int block;
      int answers;

      $display("[%0d] phase disable_staged_read", cycle);
      cycle_limit = cycle + 100000;
      fresh_context(2, 1, 3);
      fresh_context(3, 1, 3);
      block = 0;
      for (int trial = 0; trial <= WALKERS - 3; trial++) begin
        held = (trial == 0) ? 16 : trial - 1;
        held_pages.delete();
        for (int k = 0; k < held; k++) begin
          held_pages.push_back(36'(16 * block + $urandom_range(15)));
          map_page(3, held_pages[k], random_ppn(), 3'd0);
          block = (block + 1) % 256;
        end
        for (int k = 0; k < 3; k++) begin
          misses[k] = 36'(16 * block + $urandom_range(15));
          map_page(2, misses[k], random_ppn(), random_perm());
          block = (block + 1) % 256;
        end

        axi_hold_context = 3;
        foreach (held_pages[k])
          send(k % PORTS, 3, held_pages[k]);
        wait_reads_pending(held);
        axi_arready_pct = 0;
        wait_cycles(2);
        log_before = response_log.size();
        sent = $realtime;
        for (int p = 0; p < 3; p++)
          send(p, 2, misses[p]);
        wait_cycles(20);
        if (!axi_ar_waiting || context_of_address(axi_ar_waiting_address) != 2)
          fail($sformatf("%0d held reads: no AR of context 2 waits on the bus", held));

        set_enable(2, 1'b0);
        acknowledged = reg_ack_rose;
        on_bus = axi_ar_waiting_address;
        if (!axi_ar_waiting || reads_accepted_after(sent, seen) != 0)
          fail($sformatf("%0d held reads: the AR of context 2 left the bus with arready low:%s", held,
                         describe_reads(seen)));
        axi_arready_pct = 100;
        wait_cycles(40);
        axi_arready_pct = 80;
        axi_release_context(3);
        wait_quiet();

        void'(reads_accepted_after(acknowledged, seen));
        answers = 0;
        foreach (seen[i])
          if (context_of_address(seen[i].address) == 2) begin
            answers++;
            if (seen[i].address != on_bus)
              fail($sformatf("%0d held reads: ARID %0d %010h of context 2 accepted in cycle %0d, after reg_ack of %s",
                             held, seen[i].id, seen[i].address, seen[i].accepted,
                             $sformatf("CTX_CONFIG(2) with enable 0, where only the AR on the bus (%010h) may follow",
                                       on_bus)));
          end
        if (answers == 0)
          fail($sformatf("%0d held reads: the AR on the bus (%010h) was never accepted", held, on_bus));
        $display("%0d held reads of context 3: %0d reads of context 2 accepted after reg_ack of the disable", held,
                 answers);
        for (int i = log_before; i < response_log.size(); i++)
          if (response_log[i].context_id == 2 && response_log[i].result.status != STATUS_FAULT)
            fail($sformatf("%0d held reads: vpn %09h of disabled context 2 answered %s", held, response_log[i].vpn,
                           describe(response_log[i].result)));
        foreach (misses[p])
          if (!answered_since(log_before, p, misses[p]))
            fail($sformatf("%0d held reads: port %0d vpn %09h of context 2 not answered", held, p, misses[p]));
        set_enable(2, 1'b1);
      end
    endtask

    // Walks of context 13 (depth 4) probe the walk cache on every level while the held root lines of walks of
    // context 12 return one a cycle and their walks fill the walk cache level by level, so that a granted probe of
    // context 13 waits in the request stage behind fills as the enable of context 13 falls. No probe of a disabled
    // context may reach the walk-cache macros. Only a checker bound into the block sees that, and at the ports
    // every request of context 13 must still be answered.
    task run_disable_probe();
      bit [35:0] probed [$];
      bit [35:0] filling [$];
      int root;
      int log_before;

      $display("[%0d] phase disable_probe", cycle);
      cycle_limit = cycle + 100000;
      fresh_context(13, 4, 0);
      fresh_context(12, 4, 0);
      axi_latency_min = 0;
      axi_latency_max = 1;
      axi_arready_pct = 100;
      root = 1;
      for (int attempt = 0; attempt < 24; attempt++) begin
        probed.delete();
        filling.delete();
        for (int k = 0; k < 12; k++) begin
          probed.push_back(vpn_at_root(13, root));
          filling.push_back(vpn_at_root(12, root));
          map_page(13, probed[k], random_ppn(), random_perm());
          map_page(12, filling[k], random_ppn(), random_perm());
          root++;
        end
        axi_hold_context = 12;
        foreach (filling[k])
          send(k % PORTS, 12, filling[k]);
        wait_reads_pending(filling.size());

        // the enable falls about 20 cycles after the write starts
        log_before = response_log.size();
        foreach (probed[k])
          send(k % PORTS, 13, probed[k]);
        wait_cycles(attempt % 12);
        flags[FLAG_WRITTEN] = 1'b0;
        fork
          begin
            set_enable(13, 1'b0);
            flags[FLAG_WRITTEN] = 1'b1;
          end
        join_none
        wait_cycles(8 + 2 * (attempt / 12));
        axi_release_context(12);
        wait_flag(FLAG_WRITTEN, 2000, "disable during walk-cache probes and fills");
        wait_quiet();
        foreach (probed[k])
          if (!answered_since(log_before, k % PORTS, probed[k]))
            fail($sformatf("disable during probes: port %0d vpn %09h of context 13 not answered", k % PORTS,
                           probed[k]));
        set_enable(13, 1'b1);
      end
    endtask

    // cfg reset

    // CTX_CONFIG writes cut by a cfg reset

    int cuts_as_written;
    int cuts_as_before;
    int cuts_acknowledged;

    // An invalidation cut by a cfg reset holds the core side while its marked walk of context 1 waits for a read,
    // so that a request raised after the reset reaches the core side but is not taken there.
    task hold_core_side(bit [35:0] vpn);
      map_page(1, vpn, random_ppn(), random_perm());
      axi_hold_context = 1;
      send(0, 1, vpn);
      wait_read_of(entry_address_of(1, vpn, 0));
      fork
        invalidate(1);
      join_none
      wait_cycles(100);
      assert_cfg_reset();
      repeat (3) @(cfg_edge);
      release_cfg_reset();
    endtask

    // A fresh 64 KB fragment must be walked with frag_off as the context holds it: without frag_off a page beside
    // it hits the 64 KB entry, with frag_off it walks.
    task walks_follow_config(int context_id, bit [35:0] vpn, string label);
      context_config_t setting;
      bit [35:0] other;
      bit frag_off;
      int log_before;
      setting = shadow_setting(context_id);
      frag_off = frag_off_of(context_id);
      map_fragment(context_id, vpn, ppn_with_agreement(vpn, 28), random_perm(), 5'd4);
      other = vpn ^ 36'($urandom_range(15, 1));
      log_before = response_log.size();
      probe_walk(0, context_id, vpn, 1, setting.depth, label);
      if (frag_off)
        probe_walk(1, context_id, other, 1, setting.depth, {label, ", page beside it"});
      else
        probe_hit(1, context_id, other, {label, ", page beside it"});
      expect_fragment(log_before, context_id, vpn, frag_off, frag_off ? 0 : 4, label);
      expect_fragment(log_before, context_id, other, frag_off, frag_off ? 0 : 4, {label, ", page beside it"});
    endtask

    // The reset falls at one point of the handshake, timed from the cfg edge that takes reg_req (E0):
    //   0  the core side is held by the cut invalidation and has not taken the write
    //   1  the request crosses to the core side, which performs the write about 3 ns after E0
    //   2  the core side has answered, and done crosses back before E1
    //   3  done is in the cfg side's synchronizer, so reg_ack may still rise at E3 with the requester in reset
    // CTX_CONFIG must then read as before or as written in every field, and the bench and the model take the
    // value read back.
    task cut_config_write(int context_id, bit [31:0] value, int point, bit [35:0] held_vpn);
      bit [31:0] previous;
      bit [31:0] readback;
      realtime requested;
      realtime sampled;
      realtime fall;
      real delay_ns;
      longint edges;

      previous = shadow_config[context_id];
      if (point == 0)
        hold_core_side(held_vpn);
      shadow_config[context_id] = value;
      begin_config(context_id, shadow_setting(context_id), cycle);
      begin_frag_off(context_id, value[1], cycle);

      // reg_req rises at the cfg edge after this one, and the edge after that takes it
      @(cfg_edge);
      edges = cfg_posedges;
      requested = $realtime;
      fork
        register_write(config_address(context_id), value | ($urandom & ~32'h0000_0333));
      join_none
      while (cfg_posedges < edges + 2)
        @(cfg_edge);
      sampled = $realtime;
      case (point)
        0: delay_ns = 20.5 + 3.0 * $urandom_range(100) / 100.0;
        1: delay_ns = 0.3 + 3.0 * $urandom_range(100) / 100.0;
        2: delay_ns = 5.5 + 3.5 * $urandom_range(100) / 100.0;
        default: delay_ns = 11.0 + 17.0 * $urandom_range(100) / 100.0;
      endcase
      assert_cfg_reset(delay_ns);
      fall = $realtime;
      if (reg_req_rose <= requested || sampled - reg_req_rose < 9.99 || sampled - reg_req_rose > 10.01)
        fail($sformatf("cut CTX_CONFIG(%0d) write: reg_req rose at %.3f ns, one cfg cycle before %.3f ns expected",
                       context_id, reg_req_rose, sampled));
      repeat (3) @(cfg_edge);
      release_cfg_reset();

      // a fall before E1 resets the cfg side at E3, so reg_ack rises after it at point 3 alone
      if (reg_ack_rose > fall) begin
        cuts_acknowledged++;
        if (point < 3)
          fail($sformatf("reg_ack rose %.3f ns after a cfg reset that fell %.3f ns after E0", reg_ack_rose - fall,
                         fall - sampled));
      end

      if (point == 0) begin
        flags[FLAG_WRITTEN] = 1'b0;
        fork
          begin
            register_read(config_address(context_id), readback);
            flags[FLAG_WRITTEN] = 1'b1;
          end
        join_none
        wait_cycles(200);
        if (flags[FLAG_WRITTEN])
          fail("CTX_CONFIG read acknowledged while the cut invalidation still held the core side");
        axi_release_context(1);
        wait_flag(FLAG_WRITTEN, 20000, "CTX_CONFIG read after a cut write");
        wait_quiet();
      end else begin
        register_read(config_address(context_id), readback);
      end

      if (readback == value)
        cuts_as_written++;
      else if (readback == previous)
        cuts_as_before++;
      else
        fail($sformatf("CTX_CONFIG(%0d) reads %08h after a write cut by a cfg reset, %08h before and %08h written",
                       context_id, readback, previous, value));
      $display("cfg reset %.1f ns after E0 of a CTX_CONFIG(%0d) write of %08h over %08h (point %0d): reads %08h",
               fall - sampled, context_id, value, previous, point, readback);

      shadow_config[context_id] = readback & 32'h0000_0333;
      begin_config(context_id, shadow_setting(context_id), cycle);
      begin_frag_off(context_id, shadow_config[context_id][1], cycle);
      end_config(context_id, cycle);
      end_frag_off(context_id, cycle);
    endtask

    // Context 7 stays enabled and only frag_off changes, so its walks after the read-back follow the cut write
    // alone. Context 8 is disabled and the write changes depth and size with frag_off, so that the read-back shows
    // whether the fields were taken together; it then gets a root table for what it reads and is enabled to walk.
    task config_write_cuts();
      context_config_t setting;
      bit [31:0] value;
      int block;

      cuts_as_written = 0;
      cuts_as_before = 0;
      cuts_acknowledged = 0;
      configure(7, 1, 3);
      configure(8, 1, 3, 1'b0);
      block = 0;
      for (int point = 0; point < 4; point++)
        for (int target = 1; target >= 0; target--) begin
          if (frag_off_of(7) == target)
            set_frag_off(7, !target);
          setting = shadow_setting(7);
          value = config_value(1'b1, setting.depth, setting.size, target);
          cut_config_write(7, value, point, 36'(16 * (200 + 2 * block) + $urandom_range(15)));
          walks_follow_config(7, 36'(16 * (block + 16)), "CTX_CONFIG(7) as read back after a cut write");

          if (frag_off_of(8) == target)
            set_frag_off(8, !target);
          setting = shadow_setting(8);
          value = (setting.depth == 1) ? config_value(1'b0, 2, 0, target) : config_value(1'b0, 1, 3, target);
          cut_config_write(8, value, point, 36'(16 * (201 + 2 * block) + $urandom_range(15)));
          setting = shadow_setting(8);
          write_base(8, allocate_table(table_pages(setting, 0), 8));
          invalidate(8);
          set_enable(8, 1'b1);
          walks_follow_config(8, vpn_at_root(8, block + 1) & ~36'hf, "CTX_CONFIG(8) as read back after a cut write");
          set_enable(8, 1'b0);
          block++;
        end
      $display("CTX_CONFIG writes cut by a cfg reset: %0d read as written, %0d as before, %0d with reg_ack %s",
               cuts_as_written, cuts_as_before, cuts_acknowledged, "after the fall");
    endtask

    task run_cfg_reset();
      bit [35:0] pages [$];
      bit [35:0] fragment_pages [$];
      bit [35:0] held;
      int log_before;
      bit [35:0] vpn;
      bit [27:0] value;
      longint start_count;
      bit [31:0] readback;
      bit error;
      bit completed;

      cycle_limit = 150000;
      configure(0, 2, 0);
      configure(1, 1, 3);
      for (int k = 0; k < 24; k++) begin
        vpn = vpn_at_root(0, k / 4 + 1);
        vpn[7:0] = 8'(k);
        map_page(0, vpn, random_ppn(), random_perm());
        pages.push_back(vpn);
      end
      held = 36'($urandom_range(4095));
      map_page(1, held, random_ppn(), random_perm());

      // context 2 keeps frag_off through every cfg reset below
      configure(2, 1, 3, 1'b1, 1'b1);
      invalidate(2);
      for (int k = 0; k < 4; k++) begin
        vpn = 36'(16 * (4 + k) + $urandom_range(15));
        map_fragment(2, vpn, ppn_with_agreement(vpn, 28), random_perm(), 5'd4);
        fragment_pages.push_back(vpn);
      end

      clear_traffic();
      foreach (pages[k])
        add_traffic(0, pages[k]);
      foreach (fragment_pages[k])
        add_traffic(2, fragment_pages[k]);
      axi_latency_min = 2;
      axi_latency_max = 20;
      traffic_in_background(4'b1110, 2);

      // R5 cfg reset in the middle of an invalidation, then a write in the first cycle after it
      axi_hold_context = 1;
      send(0, 1, held);
      wait_read_of(entry_address_of(1, held, 0));
      fork
        invalidate(1);
      join_none
      wait_cycles(150);
      start_count = handshakes[1] + handshakes[2] + handshakes[3];
      assert_cfg_reset();
      repeat (3) @(cfg_edge);
      release_cfg_reset();
      value = random_ppn();
      flags[FLAG_WRITTEN] = 1'b0;
      fork
        begin
          write_base(5, value);
          flags[FLAG_WRITTEN] = 1'b1;
        end
      join_none
      wait_cycles(400);
      if (flags[FLAG_WRITTEN])
        fail("R5: write acknowledged while the interrupted invalidation still waited for its walk");
      if (handshakes[1] + handshakes[2] + handshakes[3] == start_count)
        fail("L1 traffic stopped during the cfg reset");
      axi_release_context(1);
      wait_flag(FLAG_WRITTEN, 20000, "R5 write after the cfg reset");
      register_expect(base_address(5), {4'd0, value});
      check_context_registers(0);

      // cfg reset during a read, then a read in the first cycle after it
      fork
        begin
          register_access(1'b0, config_address(0), 32'd0, readback, error, completed);
        end
      join_none
      repeat (2) @(cfg_edge);
      assert_cfg_reset();
      repeat (2) @(cfg_edge);
      release_cfg_reset();
      check_context_registers(0);
      check_context_registers(5);
      check_context_registers(2);

      // cfg reset while idle
      repeat (5) @(cfg_edge);
      assert_cfg_reset();
      repeat (4) @(cfg_edge);
      release_cfg_reset();
      write_base(6, random_ppn());
      check_context_registers(6);

      // cfg reset while idle, then a read of CTX_CONFIG in the first cycle after it
      repeat (3) @(cfg_edge);
      assert_cfg_reset();
      repeat (3) @(cfg_edge);
      release_cfg_reset();
      register_expect(config_address(2), shadow_config[2]);
      stop_traffic();
      foreach (pages[k])
        if (k < 8)
          probe_twice(k % PORTS, 0, pages[k], 0, 2, "after the cfg resets");

      // the walks of context 2 still install 4 KB pages alone
      foreach (fragment_pages[k]) begin
        log_before = response_log.size();
        probe_twice(k % PORTS, 2, fragment_pages[k], 0, 1, "frag_off after the cfg resets");
        probe_walk((k + 1) % PORTS, 2, fragment_pages[k] ^ 36'($urandom_range(15, 1)), 1, 1,
                   "frag_off after the cfg resets, page beside it");
        expect_fragment(log_before, 2, fragment_pages[k], 1'b1, 0, "frag_off after the cfg resets");
      end

      config_write_cuts();
    endtask

    // random

    task run_random();
      item_t items [$];
      bit used [bit [39:0]];
      int field;
      int count;
      item_t item;
      context_config_t setting;
      bit [35:0] vpn;
      int contexts;
      int event_kind;

      cycle_limit = 150000;
      contexts = 6;
      for (int c = 0; c < contexts; c++) begin
        configure(c, $urandom_range(4, 1), $urandom_range(3), 1'b1, 1'($urandom));
        setting = shadow_setting(c);
        count = (range_mask(c) >= 36'hfff) ? 24 : int'((range_mask(c) + 36'd1) / 64);
        for (int k = 0; k < count; k++) begin
          item.context_id = c;
          item.kind = $urandom_range(9);
          field = $urandom_range((range_mask(c) >= 36'hffff) ? 8 : (range_mask(c) >= 36'hfff) ? 6 : 4, 1);
          vpn = fresh_block(c, (item.kind == 4) ? field : 4, used);
          case (item.kind)
            0, 1, 2, 3: map_page(c, vpn, random_ppn(), random_perm());
            4: map_fragment(c, vpn, ppn_with_agreement(vpn, $urandom_range(28)), random_perm(), 5'(field));
            5: if (setting.depth > 1)
              map_leaf(c, vpn, $urandom_range(setting.depth - 2), random_ppn(), random_perm(), 5'($urandom_range(31)));
            6: map_page(c, vpn, random_ppn(), 3'd0);
            7: begin
              map_page(c, vpn, random_ppn(), random_perm());
              set_line_error(entry_address_of(c, vpn, setting.depth - 1), 2'($urandom_range(3, 2)));
            end
            8: vpn = vpn | ~range_mask(c);
            default: ;
          endcase
          item.vpn = vpn;
          items.push_back(item);
          if (verbose)
            $display("item context %0d depth %0d size %0d kind %0d vpn %09h", c, setting.depth, setting.size, item.kind,
                     vpn);
        end
      end
      configure(contexts, 2, 0, 1'b0);
      item.context_id = contexts;
      item.vpn = vpn_at_root(contexts, 1);
      item.kind = 0;
      map_page(contexts, item.vpn, random_ppn(), random_perm());
      items.push_back(item);

      stale_tracking = 1'b1;
      for (int round = 0; round < 30; round++) begin
        axi_latency_min = $urandom_range(4);
        axi_latency_max = axi_latency_min + $urandom_range(40);
        axi_arready_pct = $urandom_range(100, 40);
        for (int k = 0; k < 120; k++) begin
          item = items[$urandom_range(items.size() - 1)];
          send($urandom_range(PORTS - 1), item.context_id, item.vpn ^ 36'($urandom_range(3) == 0 ? $urandom_range(3) : 0),
               $urandom_range(3));
        end
        wait_cycles($urandom_range(200, 50));
        event_kind = $urandom_range(6);
        item = items[$urandom_range(items.size() - 1)];
        case (event_kind)
          0: if (item.kind < 4)
            map_page(item.context_id, item.vpn, random_ppn(), random_perm());
          1: invalidate(item.context_id);
          2: begin
            set_enable(item.context_id, 1'b0);
            invalidate(item.context_id);
            set_enable(item.context_id, 1'b1);
          end
          3: begin
            if (item.kind < 4)
              map_page(item.context_id, item.vpn, random_ppn(), random_perm());
            invalidate(item.context_id);
          end
          4: change_frag_off(item.context_id, !frag_off_of(item.context_id));
          5: set_frag_off(item.context_id, !frag_off_of(item.context_id));
          default: ;
        endcase
        if (round % 4 == 3)
          wait_quiet();
      end
      wait_quiet();
    endtask

    task run(string test);
      power_on_reset();
      case (test)
        "workload":       run_workload();
        "walks":          run_walks();
        "fragments":      run_fragments();
        "merge":          run_merge();
        "replay_race":    run_replay_race();
        "ownerless":      run_ownerless();
        "invalidate":     run_invalidate();
        "context_change": begin
          run_context_change();
          run_disable_staged_read();
          run_disable_probe();
        end
        "faults":         run_faults();
        "core_reset": begin
          run_core_reset();
          run_reset_ports();
          run_reset_pulse_read();
          run_reset_pulse_request();
        end
        "cfg_reset":      run_cfg_reset();
        "random":         run_random();
        "reset_ports":    run_reset_ports();
        "reset_pulse_read": run_reset_pulse_read();
        "reset_pulse_request": run_reset_pulse_request();
        "disable_staged_read": run_disable_staged_read();
        "disable_probe":  run_disable_probe();
        default:          fail($sformatf("unknown run %s", test));
      endcase
      finish_run();
    endtask

  endclass

endpackage
