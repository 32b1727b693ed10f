--- a/tb/hohoe_axi_memory.sv
+++ b/tb/hohoe_axi_memory.sv
@@ -157,6 +157,7 @@ module hohoe_axi_memory #(
         foreach (axi_pending[i])
           if (axi_pending[i].presented) begin
             axi_return_cycles[axi_pending[i].address[39:6]] = cycle;
+            axi_return_times[axi_pending[i].address[39:6]] = $realtime;
             axi_pending.delete(i);
             break;
           end
--- a/tb/hohoe_bench_pkg.sv
+++ b/tb/hohoe_bench_pkg.sv
@@ -120,8 +120,8 @@ package hohoe_bench_pkg;
       return 16'h0104 + 16'(16 * context_id);
     endfunction
 
-    function bit [31:0] config_value(bit enable, int depth, int size);
-      return {22'd0, 2'(size), 2'd0, 2'(depth - 1), 3'd0, enable};
+    function bit [31:0] config_value(bit enable, int depth, int size, bit frag_off = 1'b0);
+      return {22'd0, 2'(size), 2'd0, 2'(depth - 1), 2'd0, frag_off, enable};
     endfunction
 
     // a register write reaches the model at its request and leaves the old setting at its acknowledge
@@ -138,25 +138,44 @@ package hohoe_bench_pkg;
       end_config(context_id, cycle);
     endtask
 
-    task write_config(int context_id, bit enable, int depth, int size);
+    task write_config(int context_id, bit enable, int depth, int size, bit frag_off = 1'b0);
       bit [31:0] junk;
       int resets;
       resets = core_reset_count;
-      junk = $urandom & ~32'h0000_0331;
-      shadow_config[context_id] = config_value(enable, depth, size);
+      junk = $urandom & ~32'h0000_0333;
+      shadow_config[context_id] = config_value(enable, depth, size, frag_off);
       begin_config(context_id, shadow_setting(context_id), cycle);
-      register_write(config_address(context_id), config_value(enable, depth, size) | junk);
+      begin_frag_off(context_id, frag_off, cycle);
+      register_write(config_address(context_id), config_value(enable, depth, size, frag_off) | junk);
       if (core_reset_count != resets) begin
-        shadow_config[context_id] = config_value(enable, depth, size);
+        shadow_config[context_id] = config_value(enable, depth, size, frag_off);
         begin_config(context_id, shadow_setting(context_id), release_cycle);
+        begin_frag_off(context_id, frag_off, release_cycle);
       end
       end_config(context_id, cycle);
+      end_frag_off(context_id, cycle);
     endtask
 
+    function bit frag_off_of(int context_id);
+      return shadow_config[context_id][1];
+    endfunction
+
     task set_enable(int context_id, bit enable);
       context_config_t setting;
       setting = shadow_setting(context_id);
-      write_config(context_id, enable, setting.depth, setting.size);
+      write_config(context_id, enable, setting.depth, setting.size, frag_off_of(context_id));
+    endtask
+
+    task set_frag_off(int context_id, bit frag_off);
+      context_config_t setting;
+      setting = shadow_setting(context_id);
+      write_config(context_id, setting.enable, setting.depth, setting.size, frag_off);
+    endtask
+
+    // the software sequence: the write, then an invalidation that clears what the old value installed
+    task change_frag_off(int context_id, bit frag_off);
+      set_frag_off(context_id, frag_off);
+      invalidate(context_id);
     endtask
 
     task check_context_registers(int context_id);
@@ -165,13 +184,13 @@ package hohoe_bench_pkg;
     endtask
 
     // new root table, base and config
-    task configure(int context_id, int depth, int size, bit enable = 1'b1);
+    task configure(int context_id, int depth, int size, bit enable = 1'b1, bit frag_off = 1'b0);
       context_config_t setting;
       setting = '0;
       setting.depth = 3'(depth);
       setting.size = 2'(size);
       write_base(context_id, allocate_table(table_pages(setting, 0), context_id));
-      write_config(context_id, enable, depth, size);
+      write_config(context_id, enable, depth, size, frag_off);
     endtask
 
     task invalidate(int context_id);
@@ -366,9 +385,30 @@ package hohoe_bench_pkg;
     endtask
 
     function translation_t expected_now(int context_id, bit [35:0] vpn);
-      return translate(shadow_setting(context_id), vpn);
+      return translate(shadow_setting(context_id), vpn, frag_off_of(context_id));
     endfunction
 
+    // Every answer since the log mark to the page must carry the fragment given, and the rest of a walk with that
+    // frag_off. The scoreboard accepts an old frag_off until an invalidation, so runs that know better check here.
+    task expect_fragment(int log_from, int context_id, bit [35:0] vpn, bit frag_off, int fragment, string label);
+      translation_t expected;
+      int count;
+      expected = translate(shadow_setting(context_id), vpn, frag_off);
+      if (expected.status != STATUS_OK || expected.frag != 5'(fragment))
+        fail($sformatf("%s: the model gives %s for context %0d vpn %09h with frag_off %0d, expected fragment %0d",
+                       label, describe(expected), context_id, vpn, frag_off, fragment));
+      count = 0;
+      for (int i = log_from; i < response_log.size(); i++)
+        if (response_log[i].context_id == context_id && response_log[i].vpn == vpn) begin
+          count++;
+          if (response_log[i].result != expected)
+            fail($sformatf("%s: context %0d vpn %09h answered %s, frag_off %0d gives %s", label, context_id, vpn,
+                           describe(response_log[i].result), frag_off, describe(expected)));
+        end
+      if (count == 0)
+        fail($sformatf("%s: context %0d vpn %09h not answered", label, context_id, vpn));
+    endtask
+
     // a cached translation must hit in the hit latency without a read
     task probe_hit(int port, int context_id, bit [35:0] vpn, string label);
       longint reads;
@@ -489,9 +529,14 @@ package hohoe_bench_pkg;
       wait_cycles(2);
     endtask
 
-    task assert_cfg_reset();
-      @(cfg_edge);
-      #(1.0 + 3.0 * $urandom_range(100) / 100.0);
+    // at a random point of the cfg cycle, or after the delay given from now
+    task assert_cfg_reset(real delay_ns = -1.0);
+      if (delay_ns < 0.0) begin
+        @(cfg_edge);
+        #(1.0 + 3.0 * $urandom_range(100) / 100.0);
+      end else begin
+        #(delay_ns);
+      end
       cfg_reset_drive = 1'b1;
       cfg_assert_edge = cfg_edges;
       cfg_phase = CORE_ASSERTED;
@@ -612,9 +657,9 @@ package hohoe_bench_pkg;
       traffic_contexts.push_back(context_id);
     endfunction
 
-    task reconfigure_same(int context_id, bit [27:0] base, int depth, int size);
+    task reconfigure_same(int context_id, bit [27:0] base, int depth, int size, bit frag_off = 1'b0);
       write_base(context_id, base);
-      write_config(context_id, 1'b1, depth, size);
+      write_config(context_id, 1'b1, depth, size, frag_off);
     endtask
 
     task finish_run();
--- a/tb/hohoe_ptw_tb.sv
+++ b/tb/hohoe_ptw_tb.sv
@@ -387,6 +387,13 @@ module hohoe_ptw_tb;
     -> cfg_edge;
   end
 
+  // handshake edges at the pins, against which runs time leaf selections and cfg resets
+  always @(posedge reg_req)
+    reg_req_rose = $realtime;
+
+  always @(posedge reg_ack)
+    reg_ack_rose = $realtime;
+
   // the run
 
   hohoe_runs bench;
--- a/tb/hohoe_runs_pkg.sv
+++ b/tb/hohoe_runs_pkg.sv
@@ -457,6 +457,178 @@ package hohoe_runs_pkg;
 
     // fragments
 
+    // Leaves of every class with and without frag_off. Context 3 takes frag_off and the contexts one bit away from
+    // it do not, and context 14 the other way round, so that a walk that reads another context's bit is seen.
+    task frag_off_classes();
+      int fields [5] = '{2, 4, 6, 9, 12};
+      int neighbours [4] = '{6, 10, 12, 15};
+      int contexts [2] = '{3, 14};
+      bit [35:0] vpn;
+      bit [35:0] other;
+      bit frag_off;
+      int context_id;
+      int fragment;
+      int index;
+      int log_before;
+
+      configure(3, 2, 0, 1'b1, 1'b1);
+      configure(14, 2, 0);
+      foreach (neighbours[n])
+        set_frag_off(neighbours[n], 1'b1);
+      invalidate(3);
+
+      index = 1;
+      foreach (contexts[n]) begin
+        context_id = contexts[n];
+        frag_off = frag_off_of(context_id);
+
+        // last-level leaves of 4 KB, 64 KB and 2 MB fragments
+        foreach (fields[f]) begin
+          vpn = vpn_at_root(context_id, index);
+          index++;
+          map_fragment(context_id, vpn, ppn_with_agreement(vpn, 28), random_perm(), 5'(fields[f]));
+          fragment = frag_off ? 0 : fields[f];
+          log_before = response_log.size();
+          probe_twice(f % PORTS, context_id, vpn, 2, 2, $sformatf("frag_off %0d, fragment field %0d", frag_off,
+                                                                  fields[f]));
+          expect_fragment(log_before, context_id, vpn, frag_off, fragment, "frag_off leaf");
+
+          other = vpn ^ 36'((fields[f] < 4) ? $urandom_range(3, 1) : $urandom_range(15, 1));
+          log_before = response_log.size();
+          if (frag_off || fields[f] < 4)
+            probe_walk((f + 1) % PORTS, context_id, other, 1, 2, "frag_off leaf, page beside it");
+          else
+            probe_hit((f + 1) % PORTS, context_id, other, "leaf without frag_off, page in its 64 KB block");
+          expect_fragment(log_before, context_id, other, frag_off, fragment, "frag_off leaf, page beside it");
+
+          if (fields[f] >= 9) begin
+            other = vpn ^ (36'd1 << $urandom_range(8, 4));
+            log_before = response_log.size();
+            if (frag_off)
+              probe_walk((f + 2) % PORTS, context_id, other, 1, 2, "frag_off leaf, page in its 2 MB block");
+            else
+              probe_hit((f + 2) % PORTS, context_id, other, "leaf without frag_off, page in its 2 MB block");
+            expect_fragment(log_before, context_id, other, frag_off, fragment, "frag_off leaf, page in its 2 MB block");
+          end
+        end
+
+        // a root entry marked as leaf answers with its 2 MB span under frag_off, else with its 16 MB fragment
+        vpn = vpn_at_root(context_id, index);
+        index++;
+        map_leaf(context_id, vpn, 0, ppn_with_agreement(vpn, 28), random_perm(), 5'd12);
+        fragment = frag_off ? 9 : 12;
+        log_before = response_log.size();
+        probe_twice(n, context_id, vpn, 1, 1, $sformatf("directory leaf with frag_off %0d", frag_off));
+        other = vpn ^ 36'($urandom_range(511, 1));
+        probe_hit(n + 1, context_id, other, $sformatf("directory leaf with frag_off %0d, its 2 MB block", frag_off));
+        expect_fragment(log_before, context_id, vpn, frag_off, fragment, "frag_off directory leaf");
+        expect_fragment(log_before, context_id, other, frag_off, fragment, "frag_off directory leaf");
+      end
+
+      frag_off_spans();
+    endtask
+
+    // the answers to a page in the span of a directory leaf carry the VPN below the span and the leaf's PPN above it
+    task expect_leaf_ppn(int log_from, int context_id, bit [35:0] vpn, bit [27:0] ppn, int span, string label);
+      bit [27:0] low_mask;
+      low_mask = (span >= 28) ? 28'hfff_ffff : 28'((28'd1 << span) - 28'd1);
+      for (int i = log_from; i < response_log.size(); i++)
+        if (response_log[i].context_id == context_id && response_log[i].vpn == vpn &&
+            response_log[i].result.ppn != ((ppn & ~low_mask) | (vpn[27:0] & low_mask)))
+          fail($sformatf("%s: context %0d vpn %09h answered ppn %07h, the leaf gives %07h above bit %0d", label,
+                         context_id, vpn, response_log[i].result.ppn, ppn, span));
+    endtask
+
+    // Leaves at every level of size-0 tables of depth 4 (context 3) and depth 3 (context 14), so at spans 27, 18, 9
+    // and 0, each with fragment fields above its span, first with the contexts' frag_off and then with it changed.
+    // The fragment is the span under frag_off and otherwise the field, cut to 27 and to the PPN's agreement.
+    task frag_off_spans();
+      int fields [4][2] = '{'{16, 24}, '{13, 20}, '{21, 31}, '{28, 31}};
+      int contexts [2] = '{3, 14};
+      int depths [2] = '{4, 3};
+      context_config_t setting;
+      bit [35:0] vpn;
+      bit [35:0] other;
+      bit [35:0] pages [$];
+      bit [27:0] ppn;
+      bit frag_off;
+      string label;
+      int context_id;
+      int span;
+      int field;
+      int agreement;
+      int fragment;
+      int class_bits;
+      int index;
+      int port;
+      int log_before;
+
+      foreach (contexts[n]) begin
+        configure(contexts[n], depths[n], 0, 1'b1, frag_off_of(contexts[n]));
+        invalidate(contexts[n]);
+      end
+      index = 1;
+      for (int pass = 0; pass < 2; pass++) begin
+        foreach (contexts[n]) begin
+          context_id = contexts[n];
+          frag_off = frag_off_of(context_id);
+          setting = shadow_setting(context_id);
+          for (int level = 0; level < setting.depth; level++) begin
+            span = level_span(setting, level);
+            for (int f = 0; f < 2; f++) begin
+              field = fields[span / 9][f];
+              label = $sformatf("leaf of span %0d, fragment field %0d, frag_off %0d", span, field, frag_off);
+              vpn = vpn_at_root(context_id, index);
+              port = index % PORTS;
+              index++;
+              agreement = (f == 0) ? 28 : $urandom_range(27, span);
+              ppn = ppn_with_agreement(vpn, agreement);
+              if (level == setting.depth - 1)
+                map_fragment(context_id, vpn, ppn, random_perm(), 5'(field));
+              else
+                map_leaf(context_id, vpn, level, ppn, random_perm(), 5'(field));
+              fragment = frag_off ? span : (field > 27) ? 27 : field;
+              if (!frag_off && agreement < fragment)
+                fragment = agreement;
+              class_bits = (fragment >= 9) ? 9 : (fragment >= 4) ? 4 : 0;
+
+              log_before = response_log.size();
+              probe_twice(port, context_id, vpn, level + 1, level + 1, label);
+              pages.delete();
+              pages.push_back(vpn);
+
+              // a page of the class block hits, and a page beyond it walks
+              if (class_bits > 0) begin
+                other = vpn ^ 36'($urandom_range((1 << class_bits) - 1, 1));
+                probe_hit((port + 2) % PORTS, context_id, other, {label, ", its class block"});
+                pages.push_back(other);
+              end
+              if (level == setting.depth - 1 && class_bits < 9) begin
+                other = vpn ^ (36'd1 << $urandom_range(8, class_bits));
+                probe_walk((port + 3) % PORTS, context_id, other, 1, 1, {label, ", beyond its class block"});
+                pages.push_back(other);
+              end
+              if (span > 9) begin
+                other = vpn ^ (36'd1 << $urandom_range(span - 1, 9));
+                probe_walk((port + 3) % PORTS, context_id, other, 1, 1, {label, ", beyond its 2 MB block"});
+                pages.push_back(other);
+              end
+
+              foreach (pages[k]) begin
+                expect_fragment(log_before, context_id, pages[k], frag_off,
+                                (level == setting.depth - 1 && k > 0 && frag_off) ? 0 : fragment, label);
+                if (level < setting.depth - 1)
+                  expect_leaf_ppn(log_before, context_id, pages[k], ppn, span, label);
+              end
+            end
+          end
+        end
+        if (pass == 0)
+          foreach (contexts[n])
+            change_frag_off(contexts[n], !frag_off_of(contexts[n]));
+      end
+    endtask
+
     task run_fragments();
       bit [35:0] vpn;
       bit [35:0] other;
@@ -533,10 +705,64 @@ package hohoe_runs_pkg;
       wait_quiet();
       for (int k = 0; k < 8; k++)
         probe_hit(k % PORTS, 0, vpn + 36'(k), "small fragment");
+
+      frag_off_classes();
     endtask
 
     // merge
 
+    // Misses from the other pages of a 64 KB block merge into its open walk. With frag_off the walk installs the
+    // owner's 4 KB page alone, so the others return to waiting and walk again, one walk a page. Without it, the
+    // one walk answers all of them.
+    task frag_off_merge();
+      bit [35:0] vpn;
+      longint reads_before;
+      longint reads;
+      int log_before;
+      int answers;
+      bit frag_off;
+
+      configure(10, 1, 3, 1'b1, 1'b1);
+      invalidate(10);
+      axi_latency_min = 2;
+      axi_latency_max = 12;
+      for (int pass = 0; pass < 2; pass++) begin
+        frag_off = frag_off_of(10);
+        vpn = 36'(16 * (5 + 4 * pass));
+        map_fragment(10, vpn, ppn_with_agreement(vpn, 28), random_perm(), 5'd4);
+        axi_hold_new = 1'b1;
+        reads_before = axi_reads_total;
+        log_before = response_log.size();
+        send(pass, 10, vpn);
+        wait_reads_pending(1);
+        for (int k = 1; k < 16; k++)
+          send((pass + k) % PORTS, 10, vpn + 36'(k));
+        send((pass + 1) % PORTS, 10, vpn);
+        wait_cycles(40);
+        if (axi_pending.size() != 1)
+          fail($sformatf("frag_off %0d: %0d reads in flight while one walk of the block was open", frag_off,
+                         axi_pending.size()));
+        axi_hold_new = 1'b0;
+        axi_release_all();
+        wait_quiet();
+        wait_walks_done();
+        reads = axi_reads_total - reads_before;
+        if (reads != (frag_off ? 16 : 1))
+          fail($sformatf("frag_off %0d: 17 misses to the 16 pages of a 64 KB fragment made %0d AXI reads, expected %0d",
+                         frag_off, reads, frag_off ? 16 : 1));
+        answers = 0;
+        for (int i = log_before; i < response_log.size(); i++)
+          if (response_log[i].context_id == 10)
+            answers++;
+        if (answers != 17)
+          fail($sformatf("frag_off %0d: 17 misses to one 64 KB block received %0d answers", frag_off, answers));
+        for (int k = 0; k < 16; k++)
+          expect_fragment(log_before, 10, vpn + 36'(k), frag_off, frag_off ? 0 : 4, "misses merged into one walk");
+        if (pass == 0)
+          change_frag_off(10, 1'b0);
+      end
+    endtask
+
     task run_merge();
       bit [35:0] vpn;
       bit [35:0] base;
@@ -821,10 +1047,84 @@ package hohoe_runs_pkg;
       end
       if (count != PORT_SHARE || last - first > PORT_SHARE + 1)
         fail($sformatf("R12: %0d answers of one walk spread over %0d cycles", count, last - first + 1));
+
+      frag_off_merge();
     endtask
 
     // replay race
 
+    // Every queue slot of every port owns a walk whose leaf has no permissions, so that only the walk's own range
+    // answer can end the miss. Each answer must reach its port within 17 cycles of the R transfer of its line.
+    task own_walk_answers();
+      bit [35:0] pages [$];
+      bit [39:0] line;
+      longint latency;
+      longint worst;
+      int log_before;
+
+      worst = 0;
+      configure(15, 1, 3);
+      for (int port = 0; port < PORTS; port++) begin
+        pages.delete();
+        for (int k = 0; k < PORT_SHARE; k++) begin
+          pages.push_back(36'(16 * (PORT_SHARE * port + k) + $urandom_range(15)));
+          map_page(15, pages[k], random_ppn(), 3'd0);
+        end
+        axi_hold_new = 1'b1;
+        log_before = response_log.size();
+        foreach (pages[k])
+          send(port, 15, pages[k]);
+        wait_reads_pending(PORT_SHARE);
+        axi_hold_new = 1'b0;
+        axi_release_all();
+        wait_quiet(2000);
+        for (int i = log_before; i < response_log.size(); i++) begin
+          line = entry_address_of(15, response_log[i].vpn, 0);
+          latency = response_log[i].answered - axi_return_cycles[line[39:6]];
+          if (latency > 17)
+            fail($sformatf("port %0d vpn %09h answered %0d cycles after the R transfer of its line", port,
+                           response_log[i].vpn, latency));
+          if (latency > worst)
+            worst = latency;
+        end
+      end
+      $display("answered misses of a full port share: at most %0d cycles after the R transfer", worst);
+    endtask
+
+    // Each walker in turn ends the last of 24 walks, and then all 24 walkers must start walks at once again. ARID
+    // names the walker of each read.
+    task last_walker_free();
+      bit [35:0] pages [WALKERS];
+      int ending;
+
+      for (int k = 0; k < WALKERS; k++) begin
+        pages[k] = 36'(16 * (100 + k) + $urandom_range(15));
+        map_page(15, pages[k], random_ppn(), 3'd0);
+      end
+      ending = 0;
+      while (ending <= WALKERS) begin
+        // set on every pass, because the Verilator 5.046 build lost a hold set once before the loop
+        axi_hold_context = 15;
+        for (int k = 0; k < WALKERS; k++)
+          send(k % PORTS, 15, pages[k]);
+        wait_reads_pending(WALKERS);
+        if (ending < WALKERS && axi_pending.size() == WALKERS) begin
+          for (int id = 0; id < WALKERS; id++)
+            if (id != ending)
+              void'(axi_release_id(5'(id)));
+          while (outstanding_of_context(15) > 1)
+            wait_cycles(1);
+          void'(axi_release_id(5'(ending)));
+          wait_quiet();
+          ending++;
+        end else begin
+          ending = WALKERS + 1;
+        end
+      end
+      axi_release_context(15);
+      wait_quiet();
+    endtask
+
     task run_replay_race();
       bit [35:0] covering;
       bit [35:0] racing;
@@ -901,6 +1201,9 @@ package hohoe_runs_pkg;
         invalidate(14);
       end
 
+      own_walk_answers();
+      last_walker_free();
+
       // a replayed miss joins the open walk of its 64 KB block and is answered by it
       configure(13, 1, 3);
       covering = 36'(16 * $urandom_range(15, 1));
@@ -1178,6 +1481,200 @@ package hohoe_runs_pkg;
 
     // context change
 
+    // Responses of a context accepted after the given cycle must all come from walks with the given frag_off.
+    task expect_frag_off_after(int log_from, int context_id, longint after, bit frag_off, string label);
+      translation_t expected;
+      int checked;
+      checked = 0;
+      for (int i = log_from; i < response_log.size(); i++)
+        if (response_log[i].context_id == context_id && response_log[i].accepted > after) begin
+          checked++;
+          expected = translate(shadow_setting(context_id), response_log[i].vpn, frag_off);
+          if (response_log[i].result != expected)
+            fail($sformatf("%s: context %0d vpn %09h accepted %0d answered %s, frag_off %0d gives %s", label,
+                           context_id, response_log[i].vpn, response_log[i].accepted,
+                           describe(response_log[i].result), frag_off, describe(expected)));
+        end
+      if (checked == 0)
+        fail($sformatf("%s: no response of context %0d to check", label, context_id));
+    endtask
+
+    // Leaves selected before reg_req of the write rises must take the old value, those selected while it crosses
+    // either value, and those selected after reg_ack rises the new one. The walk step acts on a leaf in the second
+    // cycle after the R transfer of its line. Four lines return before the write and the other twenty one every
+    // four cycles from its request on, which puts about eight leaf selections inside the window.
+    task leaves_across_write(int context_id, int first_block, bit frag_off, inout int crossing, inout int crossing_new);
+      bit [35:0] vpns [$];
+      bit [39:0] lines [$];
+      bit [35:0] vpn;
+      translation_t old_value;
+      translation_t new_value;
+      translation_t seen;
+      realtime requested;
+      realtime step_start;
+      realtime step_end;
+      longint start;
+      int log_before;
+      int answers;
+      int earlier;
+      int window;
+      int later;
+
+      for (int k = 0; k < WALKERS; k++) begin
+        vpn = 36'(16 * (first_block + k) + $urandom_range(15));
+        map_fragment(context_id, vpn, ppn_with_agreement(vpn, 28), random_perm(), 5'd4);
+        vpns.push_back(vpn);
+        lines.push_back(entry_address_of(context_id, vpn, 0));
+      end
+      axi_hold_new = 1'b1;
+      log_before = response_log.size();
+      foreach (vpns[k])
+        send(k % PORTS, context_id, vpns[k]);
+      wait_reads_pending(vpns.size());
+      for (int k = 0; k < 4; k++)
+        void'(axi_return_line_at(lines[k], cycle + 2 * k));
+      wait_cycles(12);
+      start = cycle;
+      requested = $realtime;
+      flags[FLAG_WRITTEN] = 1'b0;
+      fork
+        begin
+          set_frag_off(context_id, frag_off);
+          flags[FLAG_WRITTEN] = 1'b1;
+        end
+      join_none
+      for (int k = 4; k < lines.size(); k++)
+        void'(axi_return_line_at(lines[k], start + 4 * (k - 4)));
+      wait_flag(FLAG_WRITTEN, 2000, "frag_off write across leaf selections");
+      axi_hold_new = 1'b0;
+      wait_quiet();
+      if (reg_req_rose < requested || reg_ack_rose < reg_req_rose)
+        fail("frag_off write across leaf selections: reg_req and reg_ack of the write not seen");
+
+      earlier = 0;
+      window = 0;
+      later = 0;
+      foreach (lines[k]) begin
+        step_start = axi_return_times[lines[k][39:6]] + period_ns;
+        step_end = step_start + period_ns;
+        old_value = translate(shadow_setting(context_id), vpns[k], !frag_off);
+        new_value = translate(shadow_setting(context_id), vpns[k], frag_off);
+        if (old_value == new_value)
+          fail($sformatf("the model gives vpn %09h the same answer with either frag_off", vpns[k]));
+        answers = 0;
+        for (int i = log_before; i < response_log.size(); i++)
+          if (response_log[i].context_id == context_id && response_log[i].vpn == vpns[k]) begin
+            answers++;
+            seen = response_log[i].result;
+          end
+        if (answers != 1) begin
+          fail($sformatf("frag_off write across leaf selections: vpn %09h answered %0d times", vpns[k], answers));
+          continue;
+        end
+        if (step_end < reg_req_rose) begin
+          earlier++;
+          if (seen != old_value)
+            fail($sformatf("leaf of vpn %09h selected before reg_req rose answered %s, the old frag_off gives %s",
+                           vpns[k], describe(seen), describe(old_value)));
+        end else if (step_start > reg_ack_rose) begin
+          later++;
+          if (seen != new_value)
+            fail($sformatf("leaf of vpn %09h selected after reg_ack rose answered %s, the new frag_off gives %s",
+                           vpns[k], describe(seen), describe(new_value)));
+        end else begin
+          window++;
+          if (seen == new_value)
+            crossing_new++;
+          else if (seen != old_value)
+            fail($sformatf("leaf of vpn %09h selected while the write crossed answered %s, frag_off %0d gives %s %s",
+                           vpns[k], describe(seen), frag_off, describe(new_value),
+                           $sformatf("and frag_off %0d gives %s", !frag_off, describe(old_value))));
+        end
+      end
+      crossing += window;
+      $display("frag_off write of %0d: leaves selected %0d before reg_req rose, %0d while it crossed, %0d after %s",
+               frag_off, earlier, window, later, "reg_ack rose");
+      if (earlier == 0 || window < 4 || later == 0)
+        fail("frag_off write: the leaf selections did not straddle the write");
+    endtask
+
+    task frag_off_changes();
+      bit [35:0] vpns [$];
+      bit [35:0] vpn;
+      bit [35:0] other;
+      int fields [4] = '{4, 6, 9, 11};
+      longint after;
+      int log_before;
+      int crossing;
+      int crossing_new;
+
+      // entries already in the TLB keep the old value until the context is invalidated
+      configure(11, 1, 3);
+      vpn = 36'(16 * 3);
+      map_fragment(11, vpn, ppn_with_agreement(vpn, 28), random_perm(), 5'd4);
+      probe_walk(0, 11, vpn, 1, 1, "64 KB fragment before the frag_off write");
+      set_frag_off(11, 1'b1);
+      other = vpn + 36'($urandom_range(15, 1));
+      log_before = response_log.size();
+      probe_hit(1, 11, other, "64 KB entry after the frag_off write");
+      expect_fragment(log_before, 11, other, 1'b0, 4, "64 KB entry after the frag_off write");
+      invalidate(11);
+      log_before = response_log.size();
+      probe_walk(2, 11, other, 1, 1, "64 KB fragment after the invalidation");
+      expect_fragment(log_before, 11, other, 1'b1, 0, "64 KB fragment after the invalidation");
+
+      // walks in flight read frag_off when they select their leaf, so they take a value written meanwhile
+      for (int k = 0; k < 8; k++) begin
+        vpn = 36'(16 * (16 + k) + $urandom_range(15));
+        map_fragment(11, vpn, ppn_with_agreement(vpn, 28), random_perm(), 5'd4);
+        vpns.push_back(vpn);
+      end
+      axi_hold_new = 1'b1;
+      log_before = response_log.size();
+      foreach (vpns[k])
+        send(k % PORTS, 11, vpns[k]);
+      wait_reads_pending(vpns.size());
+      set_frag_off(11, 1'b0);
+      axi_hold_new = 1'b0;
+      axi_release_all();
+      wait_quiet();
+      foreach (vpns[k])
+        expect_fragment(log_before, 11, vpns[k], 1'b0, 4, "walk in flight across the frag_off write");
+
+      // a write that sets frag_off, then one that clears it, each across leaf selections
+      crossing = 0;
+      crossing_new = 0;
+      leaves_across_write(11, 64, 1'b1, crossing, crossing_new);
+      leaves_across_write(11, 96, 1'b0, crossing, crossing_new);
+      $display("frag_off writes: %0d leaves selected while a write crossed, %0d of them with the new value",
+               crossing, crossing_new);
+
+      // the software sequence with traffic: CTX_CONFIG, then INVALIDATE
+      configure(12, 2, 1);
+      clear_traffic();
+      foreach (fields[f]) begin
+        vpn = vpn_at_root(12, f + 1);
+        map_fragment(12, vpn, ppn_with_agreement(vpn, 28), random_perm(), 5'(fields[f]));
+        add_traffic(12, vpn);
+        add_traffic(12, vpn ^ 36'($urandom_range(15, 1)));
+      end
+      vpn = vpn_at_root(12, 8);
+      map_leaf(12, vpn, 0, ppn_with_agreement(vpn, 28), random_perm(), 5'd13);
+      add_traffic(12, vpn);
+      add_traffic(12, vpn ^ 36'($urandom_range(1023, 1)));
+      for (int step = 0; step < 2; step++) begin
+        traffic_in_background(4'b1111, 2);
+        wait_cycles(300);
+        set_frag_off(12, !frag_off_of(12));
+        invalidate(12);
+        after = cycle;
+        log_before = response_log.size();
+        wait_cycles(300);
+        stop_traffic();
+        expect_frag_off_after(log_before, 12, after, frag_off_of(12), "traffic after frag_off and INVALIDATE");
+      end
+    endtask
+
     task run_context_change();
       bit [15:0] bad_addresses [$];
       bit [35:0] pages [$];
@@ -1193,7 +1690,7 @@ package hohoe_runs_pkg;
       // every register reads back what was written, and bad accesses change nothing
       for (int c = 0; c < 16; c++) begin
         write_base(c, random_ppn());
-        write_config(c, 1'($urandom), $urandom_range(4, 1), $urandom_range(3));
+        write_config(c, 1'($urandom), $urandom_range(4, 1), $urandom_range(3), 1'($urandom));
       end
       for (int c = 0; c < 16; c++)
         check_context_registers(c);
@@ -1213,7 +1710,7 @@ package hohoe_runs_pkg;
 
       // the other order of writes, config before base
       for (int c = 15; c >= 0; c--) begin
-        write_config(c, 1'($urandom), $urandom_range(4, 1), $urandom_range(3));
+        write_config(c, 1'($urandom), $urandom_range(4, 1), $urandom_range(3), 1'($urandom));
         new_base = (random_ppn() & ~28'h331) | (28'(~shadow_config[c]) & 28'h331);
         write_base(c, new_base);
       end
@@ -1304,6 +1801,30 @@ package hohoe_runs_pkg;
         set_enable(8, 1'b1);
       end
 
+      // Walks that wait for a walk-cache probe when their context is disabled end without it. Misses of depth 4
+      // ask up to three probes each, more than one a cycle, so probes queue while the disable lands.
+      configure(13, 4, 0);
+      for (int attempt = 0; attempt < 4; attempt++) begin
+        pages.delete();
+        for (int k = 0; k < WALKERS; k++) begin
+          pages.push_back(vpn_at_root(13, WALKERS * attempt + k + 1));
+          map_page(13, pages[k], random_ppn(), random_perm());
+        end
+        flags[FLAG_WRITTEN] = 1'b0;
+        fork
+          begin
+            set_enable(13, 1'b0);
+            flags[FLAG_WRITTEN] = 1'b1;
+          end
+        join_none
+        wait_cycles(8 * attempt);
+        foreach (pages[k])
+          send(k % PORTS, 13, pages[k]);
+        wait_flag(FLAG_WRITTEN, 2000, "disable during walk-cache probes");
+        wait_quiet();
+        set_enable(13, 1'b1);
+      end
+
       // R9 disable, write, invalidate, enable with traffic on the context
       configure(2, 2, 0);
       pages.delete();
@@ -1340,6 +1861,8 @@ package hohoe_runs_pkg;
       foreach (pages[k])
         probe_twice(k % PORTS, 2, pages[k], 0, 3, "after the context change");
       check_context_registers(2);
+
+      frag_off_changes();
     endtask
 
     // faults
@@ -1423,11 +1946,14 @@ package hohoe_runs_pkg;
 
     task run_core_reset();
       bit [35:0] pages [$];
+      bit [35:0] first_pages [PORTS];
       bit [35:0] vpn;
+      int log_before;
       bit [27:0] base;
       bit [27:0] value;
       bit [31:0] readback;
       bit found;
+      longint first;
       longint edges;
 
       cycle_limit = 150000;
@@ -1444,18 +1970,27 @@ package hohoe_runs_pkg;
         map_fragment(0, vpn, ppn_with_agreement(vpn, 28), random_perm(), 5'd4);
         pages.push_back(vpn + 36'($urandom_range(15)));
       end
+      for (int p = 0; p < PORTS; p++) begin
+        vpn = vpn_at_root(0, p + 14) & ~36'hf;
+        map_fragment(0, vpn, ppn_with_agreement(vpn, 28), random_perm(), 5'd4);
+        first_pages[p] = vpn + 36'($urandom_range(15));
+      end
       for (int k = 0; k < 12; k++)
         send(k % PORTS, 0, pages[k]);
+      set_frag_off(1, 1'b1);
+      check_context_registers(1);
       wait_quiet();
 
-      // R6 core reset alone in mid-traffic, the through-bus checked in every cycle
+      // R6 core reset alone in mid-traffic, the through-bus checked in every cycle, with frag_off set meanwhile
       clear_traffic();
       foreach (pages[k])
         add_traffic(0, pages[k]);
       axi_latency_min = 2;
       axi_latency_max = 30;
       traffic_in_background(4'b1111, 2);
-      wait_cycles(200);
+      wait_cycles(100);
+      set_frag_off(0, 1'b1);
+      wait_cycles(100);
       traffic_stop = 1'b1;
       assert_core_reset();
 
@@ -1476,32 +2011,43 @@ package hohoe_runs_pkg;
       if (flags[FLAG_WRITTEN])
         fail("R15: register write acknowledged while the core was in reset");
       release_core_reset();
+      log_before = response_log.size();
 
-      // an L1 access and an AXI response in the first cycle after the reset ends
+      // An L1 access and an AXI response in the first cycle after the reset ends. The 64 KB pages behind them are
+      // among the first walks after the clear, which must take frag_off 0.
       axi_latency_min = 0;
       axi_latency_max = 0;
-      for (int p = 0; p < PORTS; p++)
+      for (int p = 0; p < PORTS; p++) begin
         send(p, 0, pages[p + 4]);
+        send(p, 0, first_pages[p]);
+      end
       wait_flag(FLAG_WRITTEN, 20000, "R15 register write");
       reconfigure_same(0, base, 2, 0);
       wait_clear();
       wait_quiet();
+      foreach (first_pages[p])
+        expect_fragment(log_before, 0, first_pages[p], 1'b0, 4, "first walks after the core reset");
       for (int p = 0; p < PORTS; p++) begin
         found = 1'b0;
+        first = -1;
         foreach (response_log[i])
-          if (!found && response_log[i].port == p && response_log[i].accepted > release_cycle) begin
+          if (response_log[i].port == p && response_log[i].accepted > release_cycle &&
+              (!found || response_log[i].accepted < first)) begin
             found = 1'b1;
-            if (response_log[i].accepted != ready_at[p])
-              fail($sformatf("port %0d took its first request %0d cycles after the reset, ready came at %0d", p,
-                             response_log[i].accepted - release_cycle, ready_at[p] - release_cycle));
+            first = response_log[i].accepted;
           end
         if (!found)
           fail($sformatf("port %0d took no request after the reset", p));
+        else if (first != ready_at[p])
+          fail($sformatf("port %0d took its first request %0d cycles after the reset, ready came at %0d", p,
+                         first - release_cycle, ready_at[p] - release_cycle));
       end
       register_expect(base_address(3), {4'd0, value});
       for (int c = 0; c < 16; c++)
         if (c != 3 && c != 0)
           check_context_registers(c);
+      if (frag_off_of(1))
+        fail("the bench kept frag_off of context 1 across the core reset");
 
       // the reset cleared the TLB and the walk cache
       foreach (pages[k])
@@ -1561,9 +2107,184 @@ package hohoe_runs_pkg;
 
     // cfg reset
 
+    // CTX_CONFIG writes cut by a cfg reset
+
+    int cuts_as_written;
+    int cuts_as_before;
+    int cuts_acknowledged;
+
+    // An invalidation cut by a cfg reset holds the core side while its marked walk of context 1 waits for a read,
+    // so that a request raised after the reset reaches the core side but is not taken there.
+    task hold_core_side(bit [35:0] vpn);
+      map_page(1, vpn, random_ppn(), random_perm());
+      axi_hold_context = 1;
+      send(0, 1, vpn);
+      wait_read_of(entry_address_of(1, vpn, 0));
+      fork
+        invalidate(1);
+      join_none
+      wait_cycles(100);
+      assert_cfg_reset();
+      repeat (3) @(cfg_edge);
+      release_cfg_reset();
+    endtask
+
+    // A fresh 64 KB fragment must be walked with frag_off as the context holds it: without frag_off a page beside
+    // it hits the 64 KB entry, with frag_off it walks.
+    task walks_follow_config(int context_id, bit [35:0] vpn, string label);
+      context_config_t setting;
+      bit [35:0] other;
+      bit frag_off;
+      int log_before;
+      setting = shadow_setting(context_id);
+      frag_off = frag_off_of(context_id);
+      map_fragment(context_id, vpn, ppn_with_agreement(vpn, 28), random_perm(), 5'd4);
+      other = vpn ^ 36'($urandom_range(15, 1));
+      log_before = response_log.size();
+      probe_walk(0, context_id, vpn, 1, setting.depth, label);
+      if (frag_off)
+        probe_walk(1, context_id, other, 1, setting.depth, {label, ", page beside it"});
+      else
+        probe_hit(1, context_id, other, {label, ", page beside it"});
+      expect_fragment(log_before, context_id, vpn, frag_off, frag_off ? 0 : 4, label);
+      expect_fragment(log_before, context_id, other, frag_off, frag_off ? 0 : 4, {label, ", page beside it"});
+    endtask
+
+    // The reset falls at one point of the handshake, timed from the cfg edge that takes reg_req (E0):
+    //   0  the core side is held by the cut invalidation and has not taken the write
+    //   1  the request crosses to the core side, which performs the write about 3 ns after E0
+    //   2  the core side has answered, and done crosses back before E1
+    //   3  done is in the cfg side's synchronizer, so reg_ack may still rise at E3 with the requester in reset
+    // CTX_CONFIG must then read as before or as written in every field, and the bench and the model take the
+    // value read back.
+    task cut_config_write(int context_id, bit [31:0] value, int point, bit [35:0] held_vpn);
+      bit [31:0] previous;
+      bit [31:0] readback;
+      realtime requested;
+      realtime sampled;
+      realtime fall;
+      real delay_ns;
+      longint edges;
+
+      previous = shadow_config[context_id];
+      if (point == 0)
+        hold_core_side(held_vpn);
+      shadow_config[context_id] = value;
+      begin_config(context_id, shadow_setting(context_id), cycle);
+      begin_frag_off(context_id, value[1], cycle);
+
+      // reg_req rises at the cfg edge after this one, and the edge after that takes it
+      @(cfg_edge);
+      edges = cfg_posedges;
+      requested = $realtime;
+      fork
+        register_write(config_address(context_id), value | ($urandom & ~32'h0000_0333));
+      join_none
+      while (cfg_posedges < edges + 2)
+        @(cfg_edge);
+      sampled = $realtime;
+      case (point)
+        0: delay_ns = 20.5 + 3.0 * $urandom_range(100) / 100.0;
+        1: delay_ns = 0.3 + 3.0 * $urandom_range(100) / 100.0;
+        2: delay_ns = 5.5 + 3.5 * $urandom_range(100) / 100.0;
+        default: delay_ns = 11.0 + 17.0 * $urandom_range(100) / 100.0;
+      endcase
+      assert_cfg_reset(delay_ns);
+      fall = $realtime;
+      if (reg_req_rose <= requested || sampled - reg_req_rose < 9.99 || sampled - reg_req_rose > 10.01)
+        fail($sformatf("cut CTX_CONFIG(%0d) write: reg_req rose at %.3f ns, one cfg cycle before %.3f ns expected",
+                       context_id, reg_req_rose, sampled));
+      repeat (3) @(cfg_edge);
+      release_cfg_reset();
+
+      // a fall before E1 resets the cfg side at E3, so reg_ack rises after it at point 3 alone
+      if (reg_ack_rose > fall) begin
+        cuts_acknowledged++;
+        if (point < 3)
+          fail($sformatf("reg_ack rose %.3f ns after a cfg reset that fell %.3f ns after E0", reg_ack_rose - fall,
+                         fall - sampled));
+      end
+
+      if (point == 0) begin
+        flags[FLAG_WRITTEN] = 1'b0;
+        fork
+          begin
+            register_read(config_address(context_id), readback);
+            flags[FLAG_WRITTEN] = 1'b1;
+          end
+        join_none
+        wait_cycles(200);
+        if (flags[FLAG_WRITTEN])
+          fail("CTX_CONFIG read acknowledged while the cut invalidation still held the core side");
+        axi_release_context(1);
+        wait_flag(FLAG_WRITTEN, 20000, "CTX_CONFIG read after a cut write");
+        wait_quiet();
+      end else begin
+        register_read(config_address(context_id), readback);
+      end
+
+      if (readback == value)
+        cuts_as_written++;
+      else if (readback == previous)
+        cuts_as_before++;
+      else
+        fail($sformatf("CTX_CONFIG(%0d) reads %08h after a write cut by a cfg reset, %08h before and %08h written",
+                       context_id, readback, previous, value));
+      $display("cfg reset %.1f ns after E0 of a CTX_CONFIG(%0d) write of %08h over %08h (point %0d): reads %08h",
+               fall - sampled, context_id, value, previous, point, readback);
+
+      shadow_config[context_id] = readback & 32'h0000_0333;
+      begin_config(context_id, shadow_setting(context_id), cycle);
+      begin_frag_off(context_id, shadow_config[context_id][1], cycle);
+      end_config(context_id, cycle);
+      end_frag_off(context_id, cycle);
+    endtask
+
+    // Context 7 stays enabled and only frag_off changes, so its walks after the read-back follow the cut write
+    // alone. Context 8 is disabled and the write changes depth and size with frag_off, so that the read-back shows
+    // whether the fields were taken together; it then gets a root table for what it reads and is enabled to walk.
+    task config_write_cuts();
+      context_config_t setting;
+      bit [31:0] value;
+      int block;
+
+      cuts_as_written = 0;
+      cuts_as_before = 0;
+      cuts_acknowledged = 0;
+      configure(7, 1, 3);
+      configure(8, 1, 3, 1'b0);
+      block = 0;
+      for (int point = 0; point < 4; point++)
+        for (int target = 1; target >= 0; target--) begin
+          if (frag_off_of(7) == target)
+            set_frag_off(7, !target);
+          setting = shadow_setting(7);
+          value = config_value(1'b1, setting.depth, setting.size, target);
+          cut_config_write(7, value, point, 36'(16 * (200 + 2 * block) + $urandom_range(15)));
+          walks_follow_config(7, 36'(16 * (block + 16)), "CTX_CONFIG(7) as read back after a cut write");
+
+          if (frag_off_of(8) == target)
+            set_frag_off(8, !target);
+          setting = shadow_setting(8);
+          value = (setting.depth == 1) ? config_value(1'b0, 2, 0, target) : config_value(1'b0, 1, 3, target);
+          cut_config_write(8, value, point, 36'(16 * (201 + 2 * block) + $urandom_range(15)));
+          setting = shadow_setting(8);
+          write_base(8, allocate_table(table_pages(setting, 0), 8));
+          invalidate(8);
+          set_enable(8, 1'b1);
+          walks_follow_config(8, vpn_at_root(8, block + 1) & ~36'hf, "CTX_CONFIG(8) as read back after a cut write");
+          set_enable(8, 1'b0);
+          block++;
+        end
+      $display("CTX_CONFIG writes cut by a cfg reset: %0d read as written, %0d as before, %0d with reg_ack %s",
+               cuts_as_written, cuts_as_before, cuts_acknowledged, "after the fall");
+    endtask
+
     task run_cfg_reset();
       bit [35:0] pages [$];
+      bit [35:0] fragment_pages [$];
       bit [35:0] held;
+      int log_before;
       bit [35:0] vpn;
       bit [27:0] value;
       longint start_count;
@@ -1582,9 +2303,21 @@ package hohoe_runs_pkg;
       end
       held = 36'($urandom_range(4095));
       map_page(1, held, random_ppn(), random_perm());
+
+      // context 2 keeps frag_off through every cfg reset below
+      configure(2, 1, 3, 1'b1, 1'b1);
+      invalidate(2);
+      for (int k = 0; k < 4; k++) begin
+        vpn = 36'(16 * (4 + k) + $urandom_range(15));
+        map_fragment(2, vpn, ppn_with_agreement(vpn, 28), random_perm(), 5'd4);
+        fragment_pages.push_back(vpn);
+      end
+
       clear_traffic();
       foreach (pages[k])
         add_traffic(0, pages[k]);
+      foreach (fragment_pages[k])
+        add_traffic(2, fragment_pages[k]);
       axi_latency_min = 2;
       axi_latency_max = 20;
       traffic_in_background(4'b1110, 2);
@@ -1631,6 +2364,7 @@ package hohoe_runs_pkg;
       release_cfg_reset();
       check_context_registers(0);
       check_context_registers(5);
+      check_context_registers(2);
 
       // cfg reset while idle
       repeat (5) @(cfg_edge);
@@ -1639,10 +2373,28 @@ package hohoe_runs_pkg;
       release_cfg_reset();
       write_base(6, random_ppn());
       check_context_registers(6);
+
+      // cfg reset while idle, then a read of CTX_CONFIG in the first cycle after it
+      repeat (3) @(cfg_edge);
+      assert_cfg_reset();
+      repeat (3) @(cfg_edge);
+      release_cfg_reset();
+      register_expect(config_address(2), shadow_config[2]);
       stop_traffic();
       foreach (pages[k])
         if (k < 8)
           probe_twice(k % PORTS, 0, pages[k], 0, 2, "after the cfg resets");
+
+      // the walks of context 2 still install 4 KB pages alone
+      foreach (fragment_pages[k]) begin
+        log_before = response_log.size();
+        probe_twice(k % PORTS, 2, fragment_pages[k], 0, 1, "frag_off after the cfg resets");
+        probe_walk((k + 1) % PORTS, 2, fragment_pages[k] ^ 36'($urandom_range(15, 1)), 1, 1,
+                   "frag_off after the cfg resets, page beside it");
+        expect_fragment(log_before, 2, fragment_pages[k], 1'b1, 0, "frag_off after the cfg resets");
+      end
+
+      config_write_cuts();
     endtask
 
     // random
@@ -1661,7 +2413,7 @@ package hohoe_runs_pkg;
       cycle_limit = 150000;
       contexts = 6;
       for (int c = 0; c < contexts; c++) begin
-        configure(c, $urandom_range(4, 1), $urandom_range(3));
+        configure(c, $urandom_range(4, 1), $urandom_range(3), 1'b1, 1'($urandom));
         setting = shadow_setting(c);
         count = (range_mask(c) >= 36'hfff) ? 24 : int'((range_mask(c) + 36'd1) / 64);
         for (int k = 0; k < count; k++) begin
@@ -1707,7 +2459,7 @@ package hohoe_runs_pkg;
                $urandom_range(3));
         end
         wait_cycles($urandom_range(200, 50));
-        event_kind = $urandom_range(4);
+        event_kind = $urandom_range(6);
         item = items[$urandom_range(items.size() - 1)];
         case (event_kind)
           0: if (item.kind < 4)
@@ -1723,6 +2475,8 @@ package hohoe_runs_pkg;
               map_page(item.context_id, item.vpn, random_ppn(), random_perm());
             invalidate(item.context_id);
           end
+          4: change_frag_off(item.context_id, !frag_off_of(item.context_id));
+          5: set_frag_off(item.context_id, !frag_off_of(item.context_id));
           default: ;
         endcase
         if (round % 4 == 3)
--- a/tb/hohoe_tb_pkg.sv
+++ b/tb/hohoe_tb_pkg.sv
@@ -98,6 +98,8 @@ package hohoe_tb_pkg;
   bit        register_active;
   bit        register_busy;
   bit        register_abort;
+  realtime   reg_req_rose;
+  realtime   reg_ack_rose;
 
   // through-bus checker results
   int     bus_latency;
@@ -146,6 +148,7 @@ package hohoe_tb_pkg;
   longint        axi_reads_by_context [16];
   longint        axi_request_cycles [$];
   longint        axi_return_cycles [bit [33:0]];
+  realtime       axi_return_times [bit [33:0]];
 
   function automatic void axi_defaults();
     axi_pending.delete();
