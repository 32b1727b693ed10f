Design review
=============

Each row of the table below is a failing case that was worked through the specification by hand before design work, with the fix made to the specification and the test or run that covers it. R1 to R15 come from the first review and S1 to S4 from a second one, and nothing was run for either when the cases were raised.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 32 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - Waiting misses were woken only by the end of a walk. Walks that ended during an invalidation sweep, when no replay can be granted, left their misses waiting for ever, and the invalidation acknowledge, which waits for them, never came. Two walk ends during one replay also lost a wake-up.
     - serious
     - Standing replay rule. Whenever a walker is free and an entry is waiting, the oldest waiting entry is replayed and the walker is held for it. A younger miss takes no walker while an older one waits.
     - ``+test=replay_race``, ``+test=invalidate``. The protocol model (make model) finds the deadlock when the old wake-up rule is restored, and passes with the replay rule.
   * - R2
     - A replayed miss was also answered by a walk that ended while the replay was in the pipeline. The replay then started a second walk, and the tag was answered twice, the second time after the L1 had reused it.
     - serious
     - A replay carries its queue index and allocates no entry. It is dropped at the fourth edge if its entry was answered in the meantime.
     - ``+test=replay_race``. The protocol model (make model) finds a second answer when the replay is not dropped, and passes with the fix.
   * - R3
     - A directory entry marked as leaf (a 2 MB page at the root of a depth-2 table) was installed in the 4 KB class with the entry's PPN unchanged, so all pages of the region mapped to its first frame. Range answers took the leaf's PPN unchanged, and a leaf could enter the walk cache and be used as a table pointer.
     - serious
     - The page's PPN is the leaf's PPN with the bits below the span replaced by the VPN's. A directory leaf's fragment is at least its span. Leaves never enter the walk cache.
     - ``+test=walks``, ``+test=merge``
   * - R4
     - A miss allocated at the edge at which its matching walk ended was merged into that walk after its answers had been chosen, and was never answered.
     - serious
     - A walk closes to merges at the edge that selects its last entry from the captured line, one edge after the capture and before its answers are chosen.
     - ``+test=merge``. The protocol model (make model) finds an unanswered miss when merges stay open to the walk end, and passes with the fix.
   * - R5
     - After a cfg reset that interrupted an invalidation, a request raised in the first cfg_clk cycle received the acknowledge of the interrupted operation, and its write was never done.
     - serious
     - The core side notes a request that drops while it is busy, finishes without an acknowledge and returns to idle. A cfg reset lasts at least two cfg_clk cycles.
     - ``+test=cfg_reset``
   * - R6
     - core_rst_n cleared both through-bus stages, so the neighbour's words were lost during and after a core reset, and the neighbour cannot hold off.
     - serious
     - The through-bus stages have no reset, and the bus keeps its two-cycle latency through a core reset.
     - ``+test=core_reset``
   * - R7
     - The hit path counted four edges after the accepting edge, which the ports see as five cycles, so the spare cycle that the specification claimed did not exist.
     - serious
     - Four register stages (ingress, macro read, way register, response), with arbitration and set-index formation in the cycle before the macro read. Latency is counted from the handshake cycle to the rsp_valid cycle, as for the through-bus.
     - ``+test=workload`` (FIGURE hit_latency_cycles, held to at most 5 by sign-off, 4 expected)
   * - R8
     - The 4 KB word had no free bit, so fragments of 8 to 32 KB were returned as 4 KB on every response.
     - serious
     - An entry is valid when its permissions are not all zero. The freed bit flags a small fragment, which is encoded in the PPN's low bits that an aligned fragment does not need.
     - ``+test=fragments``
   * - R9
     - A context changed by two register writes could be walked between them with a mixed base and depth, which returned an arbitrary translation.
     - serious
     - Software changes a context by disabling it, writing it, invalidating it and enabling it. A walk of a disabled context faults at once. The sequence is in the interface specification.
     - ``+test=context_change``
   * - R10
     - One port's misses filled the shared queue and stopped hits on all four ports, down to about 6% of a lookup a cycle at a memory latency of 200 cycles.
     - moderate
     - Each port holds at most 2 x WALKERS / 4 queue entries, counting its lookups in the pipeline, and is not granted at that share.
     - ``+test=merge`` (one port missing while three hit)
   * - R11
     - Misses to neighbouring pages of one 64 KB fragment each started a walk, giving 64 reads where 4 suffice.
     - moderate
     - A miss whose context and 64 KB block match an open walk waits on that walk, and is answered by it when covered.
     - ``+test=merge`` (AXI read count)
   * - R12
     - A single leaf could answer many queued misses of one port at once, so a completion waited longer than the specification claimed.
     - moderate
     - Answered misses are marked done and sent one a cycle in cycles without a hit on their port, and the port is granted nothing while it has done entries. The drain bound is given in the interface specification.
     - ``+test=merge`` (done-entry drain)
   * - R13
     - The south band held about 69% of the registers and the wide compares at 68% local density, against 28% in the north band.
     - moderate
     - Band heights set at RTL freeze from each unit's synthesized area: the south band takes 70.4 um of the 131.76 um core, the macro band 42 um above it and the north band the 15.4 um above that.
     - Band heights from the synthesized unit areas (Band heights from the synthesized unit areas): the floorplan check reads 45.8% fill in the south band and 41.1% in the north band at placement (46.5% and 41.6% with the earlier heights, since the placer spreads each band's logic), and global route leaves no gcell edge over the adjusted capacity. The floorplan check in CI holds the two bands within 10 points of each other.
   * - R14
     - A lockup latch between cfg_clk and core_clk flops in one chain could not be timed, because the two clocks stay asynchronous in shift mode.
     - moderate
     - Chain 15 holds the cfg_clk flops alone, and chains 0 to 14 hold the core_clk flops.
     - Scan shift simulation through every chain of the routed netlist (make checks), which passed on the layout of the first whole sign-off run.
   * - R15
     - A core reset while the cfg side waits for an acknowledge makes the core run the pending write or invalidation again once it leaves reset.
     - moderate
     - None in the block. A rerun write takes effect and a rerun invalidation sweeps again. A CTX_CONFIG write performed after the reset can enable a context whose base the reset cleared, so software brings each context into use after a core reset with the sequence of disable, write, invalidate and enable. The interface specification (Core reset alone) gives which accesses run again.
     - ``+test=core_reset``
   * - S1
     - A walk whose own queue entry had already been answered by another walk's range answer later ended in a translation fault or a bus error, and sent a second response for the answered tag.
     - serious
     - Such a walk is ownerless. On a fault or a bus error it sends no response and only returns its merged waiters to waiting. On a leaf it installs and answers the entries in range as usual.
     - ``+test=ownerless``
   * - S2
     - The reset synchronizer's output fell as soon as core_rst_n or cfg_rst_n fell and reached the synchronous reset of the logic with no clock edge to be timed against, so registers could enter reset in different cycles.
     - moderate
     - Two plain flops without reset follow the synchronizer. The logic sees the reset assert two edges after the input falls and release four edges after it rises.
     - ``+test=core_reset``, ``+test=cfg_reset``. The sign-off crossings check passed on the routed netlist of the first whole sign-off run.
   * - S3
     - A last-level table larger than 4 KB (S of 1 to 3) at a base that is not a multiple of its size was read at the wrong line, because the index's upper bits were placed into the table PPN without a carry.
     - serious
     - The entry address is the table PPN times 4096 plus 8 times the index, with full carry into the PPN.
     - ``+test=walks`` (tables on odd pages)
   * - S4
     - A context that software had disabled for a change still hit in the TLB and returned its old translation until the invalidation, so disabling it did not stop translation.
     - moderate
     - The lookup checks the context's enable. A lookup of a disabled context gets a translation fault whatever the TLB holds, and is never merged or queued.
     - ``+test=context_change``

Plan review of release 1.3
--------------------------

The plan of release 1.3, which adds frag_off to CTX_CONFIG and builds the changed block as a functional ECO on the routed release 1.2 database, was reviewed before any layout work. The reviewer read the specification, the interface specification, the RTL with its change, the flow and the release 1.2 record. Each row is a case in which the plan as first written would have failed, with the fix made to the plan and the test or run that is to cover it. None of these tests or runs had been made when the findings were raised. The last column gives what each showed in the release run of df9b00b.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 32 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - E1
     - The testbench's CTX_CONFIG write ORs random ones into every bit that the register map left unlisted, as the map allowed. On the changed RTL bit 1 is frag_off, so about half of the contexts would ignore their fragment fields, and the reference model and the read-back check would fail before any frag_off run started. Software that writes ones to unlisted bits would change behaviour in the same way.
     - serious
     - The changed testbench keeps bit 1 out of its random bits, tracks frag_off for each context and checks it on read-back. The register map and the integration note say that bit 1 is no longer ignored on writes.
     - The sign-off command's bench check on each configuration: every run of the changed testbench on the changed RTL, with random ones kept in the other unlisted bits, and the base testbench on the frozen RTL.
   * - E2
     - The plan sampled frag_off at the lookup, with base, depth and size. That adds a bit to the context registers of the lookup check and of every walker, which are clocked behind other clock gates, and renumbers about 800 register bits. The layout patch finds its logic cones by register name, so it would miss them, and equivalence would fail on the clocks of the new flops.
     - serious
     - frag_off stays in the register core, and the walk step reads the value of the walk's context when it takes the leaf. A walk whose leaf is selected while the write crosses may use either value, and every walk whose leaf is selected after reg_ack uses the new one.
     - Runs of the changed testbench that write frag_off while walks of the context are in flight and while the write is crossing. The sign-off command's equiv check of the patched layout's netlist against the synthesized netlist of the changed RTL.
   * - E3
     - Stitching each new flop into the chain that passes nearest puts 5 to 8 of them into the few short chains beside the register core, against the plan's own bound of 2 added flops a chain. The nearest chain there can be chain 15, which must hold the cfg_clk registers alone.
     - serious
     - The new flops are stitched by place into chains 0 to 14 only. Chain balance is judged by the specification's bound of 10% between the lengths of chains 0 to 14 (Scan).
     - The floorplan and scan rules check on the changed layout (``make eco-check-floorplan``), and the scan shift simulation through every chain (``make eco-check-checks``).
   * - E4
     - The plan kept placement frozen, which allows no cell of the start database to be moved or removed. The fill step removes the start database's fillers and places them again, a resized cell that does not fit where it stands is moved, and the router reroutes nets that the patch did not touch, also after it stops on pin access. A goal for rerouted nets taken from the patch's net count fails for the same reason.
     - serious
     - Fillers are taken out only where new cells go, and the others go back under their own names. Cells are resized only in place. The goals hold moved cells at 0 and bound the rerouted nets by a trial route, with the reason written beside the bound. The frozen check compares no filler and accepts as exceptions only start cells that it sees change, so the removed cells of the old cones and the new clock sinks stand there, and the new cells, the repair's cells and the fillers taken out are counted in the generated exception file's notes.
     - The sign-off command's frozen check on the changed layout, with its figures and goals.
   * - E5
     - Release 1.2 meets hold at FF by 8.5 ps in its release run. The ECO route moves wires near the patch, and each context clock gate gains a sink, so a path outside the patch can lose that margin. Repair confined to the patch, with hold reported only on paths through it, would neither fix such a miss nor show it.
     - serious
     - After the ECO route the whole block is timed at SS and FF in both modes. Every end short of its margin is repaired wherever it lies, the repair cells are counted in the goals, and the worst paths of the whole block are reported before and after.
     - The ECO stage's timing report of the whole block, and the sign-off command's slack check on the changed layout.

Plan review of release 1.4
--------------------------

The plan of release 1.4 takes the frag_off change into the RTL and the bench, holds the bench fixed for the release, sets the hold delay of each input port instead of each port class, places spare cells for later metal-only changes, makes a second attempt at the layer table, and lays out and signs off the whole block again. It was reviewed before any layout work against the specification, the flow reference, the release 1.2 and 1.3 records, the Makefile, the ECO files and the sign-off configurations. Each row is a case in which the plan as first written would have failed, with the fix made to the plan and the test or run that is to cover it. None of these tests or runs had been made when the findings were raised. The last column gives what each showed in the release run of df9b00b.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 32 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - F1
     - Spare flops with their clock pins tied and kept out of the chains break the flow and its checks. The scan stitch sorts every scan flop by its clock and stops on one with none. Added after stitching, they are scan flops on no chain, which fails the floorplan and scan rules check and the scan shift simulation. A register clock pin with no clock fails the sign-off command's constraint check, which CI's early run on the placed DEF makes.
     - serious
     - Spare flops are clocked by core_clk from a nearby leaf of the tree, with D tied, and stitched by place into chains 0 to 14 within the 10% balance, or flops are left out of the mix and the release record says which changes then need new base layers. The mix is tried at placement (placement, the floorplan and scan rules check, the scan shift simulation, equivalence and the early sign-off run) before it is fixed.
     - CI's early sign-off run and floorplan check on the placed DEF; the scan shift and four-state simulations and the sign-off command on the final layout. The 82 spare flops are on core_clk leaves in chains 0 to 14 (746 or 747 flops each, chain 15 of 84), and on the release layout of df9b00b the scan shift and four-state simulations, the floorplan check and the sign-off command pass with them (Release 1.4, Spare cells).
   * - F2
     - A new layer table judged on layer R and C alone can lose global-route correlation without showing it. The one refit of release 1.2 took the global-route misses from 1 to 49 of 200, and every stage reads the table, so making synthesis independent of it does not keep the layout still.
     - serious
     - The new table is taken only if global-route slack on the same three builds is no worse than the closure table's 1 of 200 endpoints beyond 25 ps. Otherwise the closure table stays and the attempt is recorded.
     - rc-layers-final and rc-check on the release build and two more builds of the same flow. The candidate missed global-route slack on its three builds (5, 2 and 15 of 200) and was not taken. The closure table passes rc-layers-final on the release build and three more, and global-route slack misses on 2 of 200 on the release build (Release 1.4, Layer table, second attempt, and Judgement on three builds).
   * - F3
     - With the bench locked at the rolled-in files, a sign-off run of release 1.2 or 1.3 at its own commit compares today's locked bench, whose files differ, and fails its lock check. A promise that those releases sign off again from their commits would be false.
     - serious
     - The README's release table says that each earlier release's layout rebuilds byte for byte from its commit, that its verdict is the recorded one, and that a sign-off run of it today fails the lock check on the bench.
     - The release table in the README against the release records.
   * - F4
     - The frag_off faults patch files under build/eco/src, which the base bench never reads and an empty clone does not have, so moved as they were they crash or plant nothing and the faults check fails. make ci and make signoff would also apply the ECO patches again to sources that already carry them, which patch refuses.
     - serious
     - The roll-in commit retargets the faults to rtl/ (tests/cases/faults) and puts them in the base sign-off configuration. The ECO source copy, the changed design's bench and eco-signoff leave make ci and make signoff. The ECO stages stay as the flow's ECO path and take the base database and the change as parameters (Hohoe-PTW flow, Functional ECO).
     - make ci on a clean clone; the faults check of the base configuration. The faults check passed 12 of 12 in the release run of df9b00b from an empty clone.
   * - F5
     - A bound on all hold cells below release 1.2's 2,950 falls inside the build-to-build spread. The scan-input row alone moved from 679 to 1,434 cells over builds B to F of one flow, and three of five builds were above 2,950.
     - serious
     - The bound is on the rows that the change moves, the input-port rows of make hold-buffers (1,713 on release 1.2), with each row and the total reported beside release 1.2's. A port left more than 10 ps above its margin is named in the record with its reason.
     - make port-hold-cells in make signoff, which fails at 1,713 input-port cells or more and has a failing case, and make port-slack, which gives each port more than 10 ps above its margin its reason. On release 1.7 the input-port rows hold 1,415 cells against 1,713, and the 353 ports above the band are named with their reasons in runs/release_1_7_ports.tsv (Release 1.7, Release run). Release 1.6 held 2,036 and failed the check.
