Release 1.3
===========

Release 1.3 adds frag_off, bit 1 of CTX_CONFIG(C), with which software makes the walker take the fragment
field of a context's leaves as 0, for page tables whose fragment fields it cannot trust (the
specification, revision 1.3). The change came after the layout of
release 1.2 was closed, and is made as a functional ECO on its routed database: the changed logic is
patched into the block and placed and routed incrementally, with every other cell, wire, pin and clock sink
held. The RTL of release 1.2 stays frozen. The change is eco/frag_off_rtl.patch and the bench's is
eco/frag_off_bench.patch, which ``make eco-src`` applies to a copy in build/eco/src, so that the base and
the changed design both build from one checkout. The reference model takes frag_off in place, and with no
write of the bit every context keeps 0, so the base bench passes on the base RTL as before.

Every figure below comes from commit 1615110 with release 1.2's layout rebuilt in the main build folder at
four threads (final.def as released). The whole ``make signoff`` of commit ebab460 from an empty clone gave
the same layouts and recorded sign-off figures (The whole sign-off from an empty clone). Slack figures of
the ECO stages are the router's own OpenRCX extraction (``make eco-timing``, the stages' logs), not the
sign-off command's.

The bench
---------

The base bench ORs random ones into the unlisted bits of each CTX_CONFIG write. The changed bench leaves
bit 1 out of them, keeps frag_off in its copy of the registers and checks it on read-back (E1 of the plan
review). The frag_off cases are folded into the existing twelve runs, since the sign-off command allows no
more.

.. list-table::
   :header-rows: 1

   * - run
     - frag_off cases
   * - fragments
     - last-level leaves with fields 2, 4, 6, 9 and 12, with frag_off 1 on context 3 and 0 on context 14;
       pages beside each leaf in its 64 KB and 2 MB blocks walk with frag_off 1 and hit without it; a root
       entry marked as leaf with field 12 answers fragment 9 with frag_off 1 and 12 without; every context
       one bit away from 3 and 14 holds the opposite value, so a read of the wrong context's bit is seen
   * - merge
     - 17 misses to one 64 KB block behind one held line: with frag_off 1, 16 reads and 17 answers of
       fragment 0; after the write and INVALIDATE with frag_off 0, one read
   * - context_change
     - read-back of random values on all 16 contexts; a 64 KB entry made before a write still hits until
       INVALIDATE; 8 walks in flight across a write; 20 held lines released around a write (in the run, 4
       leaves selected before it, 11 while it crossed, 8 of them with the new value, and 5 after reg_ack,
       each group required); the software sequence with traffic, in both directions
   * - core_reset
     - frag_off set on two contexts in mid-traffic; after the reset it reads 0, and 64 KB pages sent in the
       first cycle after the reset answer fragment 4
   * - cfg_reset
     - frag_off 1 kept through four cfg resets; a read of CTX_CONFIG in the first cfg_clk cycle after the
       reset shows 1, and the context's walks still install 4 KB entries
   * - random
     - a random frag_off at the start, and writes with and without a following INVALIDATE
   * - replay_race
     - directed cases for three mutants of release 1.2 that its bench caught only through the random run,
       whose draw the frag_off cases change (every queue slot of every port owns a walk whose leaf has no
       permissions, and each walker in turn ends the last of 24 walks)

The sign-off command's function checks on the changed design (its configuration
signoff/hohoe_ptw_frag_off.toml) gave 99.13% of lines and 98.86% of branches, mutants 30 of 30 and 19 of
20 (the survivor is 102 of release 1.2, which ``make walker-check`` covers), and all twelve runs in 11.7 s.
Eleven one-bit faults of the changed logic (eco/faults/, the configuration's faults) each fail the bench:
frag_off's reset lost, stuck at 0 or 1, taken from the enable bit or never written, read-back stuck at 0
or 1, and the walk step reading bit 0 or bit 3 of the context wrong, ignoring frag_off or inverting it. The
base bench on the base RTL passes as before (99.12% lines, 98.85% branches). The changed bench fails on the
release 1.2 RTL in the fragments, merge, context_change, cfg_reset and random runs.

The patch
---------

The changed RTL goes through the same synthesis script and settings (46,479 cells against 46,311).
Structurally almost every register's cone differs between the two netlists, because synthesis maps the
whole design anew. The change adds registers and reads them, and with the new registers tied to their
reset value the changed design is the base, so a register of the base changes only where its cone reaches a
new register. ``make eco-cones`` (scripts/eco_cones.py) finds the patch from the two netlists that way,
before any layout work:

.. list-table::
   :header-rows: 1

   * - item
     - count
   * - new registers (u_reg_core.context_slot[C].frag_off)
     - 16
   * - registers with a new cone (u_reg_core.done_rdata[1], u_walk_step.leaf_frag_limit[4:0])
     - 6
   * - cells in the cones of those 22 registers
     - 223 (19.7 um2), from 79 leaf nets
   * - of them already in the database, the same function of the same nets
     - 50
   * - copied
     - 173
   * - buffers that keep the new loads off nets of the base that they load three times or more
     - 20
   * - cells of the old cones removed, once they drove nothing
     - 33

Equivalence of the patched layout with the changed netlist (the sign-off command's equiv check) shows
that no other register changed. Two earlier versions of the patch stage fixed how the copy loads the base.
The first, not committed, copied every cone cell and loaded
u_walk_step.leaf_frag_limit[3], the start of release 1.2's worst setup path, with a second inverter of its
output beside the base's own. Its clock-to-output at SS rose from 119.7 ps to 130.0 ps, and the block's
worst setup slack from 135.8 ps to 121.9 ps. Sharing the base's cells took that load away. In the
second (the layout of commit 30beae9, on which the first sign-off run below was made) the copied decode of
the register address loaded held_address[4] to [7] up to 13 times each, and the register port's crossing
paths (the set_max_delay group) lost 102 ps in the shift mode's timing (259.5 to 157.6 ps). The isolating
buffers brought that group back to 234.6 ps.

Each new register is clocked from the clock net of a register of the base that shares its clock gate in
the changed netlist (context_slot[C].size[0]), so the context's existing gate gains a sink and no clock
gate is added.

Scan chains
-----------

The new flops are made as their scan twins (SDFHx1) and go, each in front of the nearest flop of chains 0
to 14, with no chain taking more than two (E3 of the plan review). Chain 15, the cfg_clk chain, takes
none.

.. list-table::
   :header-rows: 1

   * - chains
     - release 1.2
     - release 1.3
   * - 0
     - 739
     - 741
   * - 1 to 7
     - 740
     - 742
   * - 8 to 14
     - 740
     - 740
   * - 15 (cfg_clk)
     - 84
     - 84

The farthest stitch is 57.2 um from the flop's context slot (context_slot[9] into chain 7). The floorplan
and scan rules check passes on the changed layout (``make eco-check-floorplan``, 8,337 checks), and the
scan shift simulation shifts all 16 chains at 100 MHz (11,199 scan flops).

Placement and route
-------------------

The placement stage takes every filler out, places the new cells near the pins that they connect to with
every start cell locked, and puts back each filler that no new cell overlaps, under its own name. The
whole-block repair does the same for its delay cells. 277 fillers and 4 more of the repair went where new
cells are, and the finish stage fills the 385 gaps beside them (cells named frag_off_eco_fill_*). The
legalizer moved 50 of the 209 new cells more than 12 rows, the farthest 10.3 um. The incremental route
rerouted the 359 nets of the new cells and of the pins that the patch and the stitching changed, with no
violation left.

The stages' key lines (build/eco/layout/eco_*.log)::

    eco patch: 22 registers, 223 cells, 79 leaf nets in the patch
    eco patch: 50 cells of the cones are already in the database, 173 copied
    eco patch: 16 new registers, 6 registers with a new cone, 173 cells added, 33 cells of the old cones removed
    eco scan: chains after, 741 742 742 742 742 742 742 742 740 740 740 740 740 740 740 84 flops
    eco: 209 new cells placed, 277 fillers removed where they go, 84722 put back
    eco route: 359 nets routed, 0 routing violations, 0 nets without wires
    eco repair: release 1.2 times at 135.8 ps setup, 10.0 ps hold; the setup aim is 135.8 ps
    eco repair: before, whole block setup 64.9 ps at ss, hold 3.4 ps at ff; through the patch setup 64.9 ps, hold 3.4 ps
    eco repair: round 1, 4 cells added, 0 routing violations, setup 135.8 ps, hold 10.0 ps, 0 ends short of the hold margin, 0 electrical violations
    eco finish: 385 fillers in the gaps beside new cells

Whole-block timing
------------------

After the route the repair stage times the whole block at SS and FF (E5 of the plan review), with the
flow's constraints, which leave scan_en free, so the shift paths are in them. It times release 1.2's final
database the same way first and aims at its worst setup slack. It repairs with start cells held, then gives
a start cell on a short path the next drive strength where that fits in place, and puts one delay cell on
each end short of its hold margin, wherever it is.

.. list-table::
   :header-rows: 1

   * - figure (router's extraction)
     - release 1.2
     - release 1.3, before repair
     - release 1.3
   * - func, setup at SS, whole block
     - +135.8
     - +64.9
     - +135.8
   * - func, hold at FF, whole block
     - +10.0
     - +3.4
     - +10.0
   * - func, through the patch, setup at SS / hold at FF
     - -
     - +64.9 / +3.4
     - +172.1 / +13.4
   * - shift, setup at SS (the crossing group binds)
     - +259.5
     - -
     - +234.6
   * - shift, hold at FF
     - +10.0
     - -
     - +10.0

No multicycle or false path was added for frag_off, and the constraints are release 1.2's. The stages that
time (the repair, release 1.2's timing for its aims and ``make eco-timing``) source the flow's timing hook,
so each gate input is timed on its own arc, as sign-off does. The repair added 4 delay cells, gave u_walk_step.ctx[0] an SDFHx2 in place (+10.7 ps on the new path into
leaf_frag_limit[0]) and upsized four of the patch's own cells. The worst setup path at SS is release 1.2's
own, l1_3_req_valid to g_ingress[3].u_ingress.spare[1], at +135.8 ps in both.

Sign-off of the changed block
-----------------------------

signoff/hohoe_ptw_frag_off.toml includes the same locked limits file, names the changed design
(eco/design.json, the copies in build/eco/src), its synthesized netlist as files.synth and the changed
block's final DEF and GDS. Its [frozen] section (signoff/hohoe_ptw_frag_off.frozen.toml, written by
``make eco-frozen`` from the stages' records) starts from release 1.2's final.def and keeps ports, pins,
pin order, outline, placement and clock tree. The check accepts as exceptions only start cells that it sees
change, so the 33 removed cells of the old cones and the 16 new clock sinks stand there. New cells are no
change of placement or of the clock tree, fillers are not compared, and an exception that matches no change
fails the check, so the 193 cone and buffer cells, the 4 delay cells and the 281 fillers taken out are
counted in that file's notes instead, with the records that name them. The change's own goals were set
before the run, from the patch count and a trial round of the route (455 nets rerouted on the first
layout of commit 30beae9).

The command's run on the changed block of commit 1615110, with ``--record``, from a copy of the build
folder's final files, 45 minutes at 8 jobs::

    PASS  frozen       7 of 7 items passed, 263 s
            note: placement: frozen.except allows 33 changes
            note: clock_tree: frozen.except allows 16 changes
    PASS  equiv        6 of 6 items passed, 303 s
    PASS  slack        42 of 42 items passed, 332 s
    PASS  bench        16 of 16 items passed, 789 s
    PASS  gatesim      24 of 24 items passed, 1527 s
    PASS  mutants      2 of 2 items passed, 1735 s
    PASS  goals        11 of 11 items passed, 0 s
    SIGNOFF PASS hohoe_ptw-frag_off: 30 passed; not applicable: antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - release 1.3
   * - cells added
     - at most 249 (209 of the patch, 40 for the repair)
     - 213
   * - cells removed
     - at most 33
     - 33
   * - cells moved
     - 0
     - 0
   * - cells resized
     - at most 4, in place
     - 1 (u_walk_step.ctx[0], SDFHx1 to SDFHx2)
   * - nets rerouted
     - at most 600
     - 460

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - release 1.2
     - release 1.3
   * - setup at SS, TT, FF (func)
     - +143.0, +260.1, +317.6 ps
     - +141.8, +261.3, +317.6 ps
   * - worst setup path at SS
     - u_walk_step.leaf_frag_limit[3] to u_fill.fill_word[8]
     - u_walk_step.leaf_frag_limit[2] to u_fill.fill_word[8]
   * - hold at FF, TT, SS
     - +8.5, +16.3, +26.5 ps
     - +8.6, +16.3, +26.5 ps
   * - worst hold path at FF
     - u_miss_queue.replay_request[27] to u_miss_queue.g_entry[17].u_entry.request[17] (SI)
     - g_walker[4].u_walker.walk_context[30] to g_walker[21].u_walker.walk_context[30] (SI)
   * - setup at SS, shift (the register port's crossing, held_address[7] to done_rdata[0])
     - +281.1 ps
     - +256.8 ps
   * - port skew (core_clk, SS), clock slew
     - 21.1 ps, 46.0 ps
     - 21.2 ps, 46.0 ps
   * - IR drop, VDD and VSS
     - 1.45%, 1.20%
     - 1.45%, 1.20%
   * - power, workload at TT
     - 51.6 mW
     - 51.6 mW (51.55)
   * - cells placed, utilization
     - 57,559, 53.6%
     - 57,739, 53.7%
   * - coverage, lines and branches
     - 99.1%, 98.9%
     - 99.13%, 98.86%

``signoff run --release`` on the same files, with its own --out, 68 minutes at 6 jobs beside the other runs::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hohoe_ptw-frag_off: 31 passed; not applicable: antenna, rebuilt, levels

The change gives back 1.2 ps of setup slack at SS. The worst path starts at leaf_frag_limit[2], whose output
now also drives one cell of the patch's copied cone, and the router's timing reads it, and release 1.2's
worst path, at +135.8 ps. The first sign-off run, on the layout of commit 30beae9 (before the isolating
buffers), passed the 22 checks of the logic, timing, layout and deck groups with setup +139.1 ps and hold
+8.3 ps at FF, then on a new scan link of the patch (context_slot[5].frag_off into
u_core_reset_sync.settle_stage[0]).

Own checks of the changed layout
--------------------------------

``make eco-checks`` runs the project's checks of a final layout on build/eco/layout with the base's
targets (``make eco-check-NAME``). Run on the layout of commit 1615110:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - eco-check-floorplan
     - passed, 8,337 checks, chains 0 to 14 of 740 to 742 flops and chain 15 of 84
   * - scan shift simulation
     - passed, 16 chains at 100 MHz, 11,199 scan flops
   * - four-state simulation
     - passed, 12 control outputs known after both resets
   * - Vt mix, outline
     - passed, SLVT 6.4% of 57,739 cells; ratio 1.481, 53.7%
   * - failing cases of those four
     - each failed as it must
   * - drc-rest
     - passed, the flow's deck on the 224 windows that the changed block's sign-off drew none of (a run of
       the command's drc check alone on the build folder, whose report names the GDS it read, drew the same
       56): 102,871 markers in the 14 rules that no sign-off run judges, no other marker; its failing case
       (a 10 nm M2 wire in c05r09) failed there alone
   * - drc-latchup and its failing case
     - passed, no marker over the whole die; the case without taps failed inside its box alone
   * - rc-layers-final
     - **failed**, M7 capacitance -5.06% (0.1447 against 0.1524 fF/um on 27,924 um); every other layer
       within 3.98%, so ``rc_layers`` carries over in signoff/pending
   * - views, views-check and its failing case
     - passed, 29 items; the abstract is byte for byte release 1.2's
   * - views-timing and its failing case
     - passed, all 17,262 comparisons within 0.899 ps

The views of the changed block (``make eco-check-views``, in build/eco/views) keep every port and pin.
Its LEF abstract is byte for byte release 1.2's, and its three timing models are written anew, with the
same pins. The integration note says what changed at the registers (Hohoe-PTW integration).

Release 1.2 from the same checkout
----------------------------------

``make eco-layout`` on an empty clone of commit 1615110, at four threads, synthesized both designs, rebuilt
release 1.2's layout byte for byte (final.def sha256 a73dc71d, final.gds and final.v equal too), ran the
ECO stages and wrote the changed block byte for byte as the sign-off run above read it (final.def sha256
f8c46c2e), and its frozen exceptions equal the committed ones. It took about twelve minutes.

The whole sign-off from an empty clone
--------------------------------------

``make signoff SIGNOFF_ARGS=--record DRC_REST_JOBS=12`` ran on an empty clone of commit ebab460, at four
threads and eight sign-off jobs, from 01:38 to 05:12. It synthesized both designs, rebuilt
release 1.2's layout byte for byte (final.def sha256 a73dc71d, final.gds 4c937c92), ran the sign-off
command and the base's own checks on it, and then ``make eco-signoff``: the ECO stages wrote the changed
block byte for byte as signed off before (final.def sha256 f8c46c2e), with the committed frozen exceptions
equal, and the sign-off command and the own checks ran on it. Both ``--record`` runs rewrote
runs/signoff.csv with the figures that it already held::

    SIGNOFF PASS hohoe_ptw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  frozen       7 of 7 items passed, 358 s
    PASS  faults       11 of 11 items passed, 593 s
    PASS  goals        11 of 11 items passed, 0 s
    figures: ... setup_slack_ns=0.1418 hold_slack_ns=0.008642 ...
    SIGNOFF PASS hohoe_ptw-frag_off: 30 passed; not applicable: antenna, rebuilt, levels, record
    eco-checks: 12 passed, 1 failed
      eco-check-rc-layers-final
    signoff: 23 passed, 3 failed
      make --no-print-directory rc-check
      make --no-print-directory rc-layers-final
      make --no-print-directory eco-signoff

.. list-table::
   :header-rows: 1

   * - part
     - result
   * - release 1.2 layout
     - byte for byte, final.def sha256 a73dc71d
   * - sign-off command, release 1.2
     - SIGNOFF PASS, 28 checks, setup +143.0 ps at SS, hold +8.5 ps at FF, 51.55 mW
   * - own checks of release 1.2 and their failing cases
     - 22 of 24 passed; rc-check and rc-layers-final failed
   * - changed block's layout
     - byte for byte, final.def sha256 f8c46c2e
   * - sign-off command, changed block
     - SIGNOFF PASS, 30 checks, setup +141.8 ps at SS, hold +8.6 ps at FF, frozen check and goals passed,
       11 of 11 planted faults caught, equivalence with the changed RTL's netlist
   * - own checks of the changed block (``make eco-checks``)
     - 12 of 13 passed (floorplan rules, views, and scan shift, four-state, Vt mix, outline, drc-rest,
       drc-latchup, views-check and views-timing, each with its failing case); rc-layers-final failed, so
       the step counts as failed

The three failures are the rows of signoff/pending. ``rc-check`` fails on its layer table (M7 -5.0%) and on
global-route slack (1 endpoint beyond 25 ps), and ``rc-layers-final`` on M7 -5.0% on the release 1.2 layout
and -5.1% on the changed block, so ``make signoff`` exits with an error by design. The sign-off command's drc
check drew 56 of the 280 windows on each layout again, and drc-rest found no marker in a judged rule on the
other 224 of each.

``make eco-release`` on the same build, with its own --out, at eight jobs, 05:02 to 06:06::

    PASS  faults       11 of 11 items passed, 613 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hohoe_ptw-frag_off: 31 passed; not applicable: antenna, rebuilt, levels

Files of the change
-------------------

Release 1.4 takes the change into rtl/ and tb/, so these files left the head after 5a815f6, and the ECO
stages now take the change as parameters (Hohoe-PTW flow, Functional ECO). At ebab460, where release 1.3
rebuilds byte for byte, they are:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Parameter
     - Release 1.3
   * - ECO_BASE
     - build/layout/final.odb (release 1.2)
   * - ECO_PATCHES
     - eco/frag_off_rtl.patch eco/frag_off_bench.patch
   * - ECO_DESIGN_JSON
     - eco/design.json
   * - ECO_CONFIG, ECO_FROZEN
     - signoff/hohoe_ptw_frag_off.toml, signoff/hohoe_ptw_frag_off.frozen.toml (goals, [frozen] and the
       twelve frag_off faults)
   * - ECO_PREFIX, ECO_REGISTERS
     - frag_off_eco\_, \*.frag_off$\*

Pending rows
------------

``rc_layers`` fails on the changed layout too (M7 -5.06%) and carries over, with the figure added.
``drc_windows`` is a fault of the command and stands. It was tried again in the whole sign-off above, where
both runs drew 56 of the 280 windows again. ``rc_correlation`` and the stage margins judge release 1.2's layout stages, which the ECO
does not rerun. Their figures are release 1.2's, and for the changed block they count neither passed nor
failed.

Not checked
-----------

- The frag_off bench of this release leaves out a frag_off write cut by a cfg reset or repeated across a
  core reset, directory leaves at spans 18 and 27 (spans 9 and 10 are tested), and frag_off with marked or
  ownerless walks outside the random run. It checks that every leaf selected while a write crosses takes
  one of the two values, not which, since the specification leaves that order free. Later commits add
  every one of these cases except ownerless walks (frag_off bench after release 1.3,
  runs/frag_off_bench.rst). They
  found two places where the interface specification did not say what the register port of release 1.2
  does at a reset, and those sentences were corrected. The later bench ran through the sign-off command's
  bench, coverage, mutants and faults checks, not in a whole sign-off.
- A lost reset of frag_off shows only in the read-back of the core_reset run, because enabling a context
  again rewrites the whole CTX_CONFIG.
- The changed block's stage margins and global-route correlation (above).
- Figures that rest on the SRAM macros are estimates, as in release 1.2.
