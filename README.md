# Hohoe-PTW

Hohoe-PTW is the fragment-aware L2 TLB and page-table walker of one shader engine of a graphics
processor. Four L1 TLB ports send 36-bit virtual page numbers with a context and a tag, and get back a
28-bit physical page number, permissions and a fragment size. Translations of 4 KB, 64 KB and 2 MB are
kept in six 256x64 SRAMs, directory entries in a walk cache of two 128x64 SRAMs, and misses are merged
and walked by 24 walkers over an AXI4 read port. The block also carries the neighbouring L2 slice's
576-bit read-return bus from its west edge to its east edge through two register stages. It is built on
ASAP7 for core_clk at 850 MHz at the SS corner, and is hardened as one level, `hohoe_ptw`.

![routed layout of release 1.4, the 895 spare cells marked](doc/images/hohoe_ptw_spares.png)

Release 1.4 is commit df9b00b. It is a base-layer revision: the frag_off change of release 1.3 (bit 1 of
CTX_CONFIG, revision 1.3 of the specification) is in the RTL and the testbench, and the whole block is
laid out again with three changes that need new base layers. Each input port gets its hold delay for
its own capture registers instead of its port class, 59 groups of spare cells (895 cells, marked in the
picture) are placed for later changes made in metal and vias alone, and the layer table had its second
attempt at the 5% RC target (run record Release 1.4).

One `make signoff` from an empty clone of df9b00b rebuilt the layout byte for byte (final.def sha256
2f669b56) and gave **SIGNOFF PASS** from the sign-off command (28 checks), with the locked bench, the
twelve frag_off faults and the mutants passing, and its release bars passed on the same build (29
checks, record 18 of 18). The project's own checks ran after it on the same layout, each with its
failing case, and 27 of the 28 passed; rc-check failed. The block is **not signed off as a whole**:
global-route slack against extracted slack misses on 2 of the 200 worst endpoints of the release layout
(`rc_correlation` in signoff/pending). The sign-off command's DRC draw cannot reach every window
(`drc_windows`, a fault of the command). The project's own runs of the deck on the other windows and of
the latch-up rule over the whole die stand in for it. The layer table now holds every layer within 5% on
the release layout and on three more builds, so `rc_layers` has left the pending list.

## Releases

Each release's layout rebuilds byte for byte from its own commit with `make signoff`, and its verdict is
the one recorded in its run record. The testbench is locked at the files of the current release, so a
sign-off run of an earlier release at its own commit today compares those locked files with its older
bench and fails the lock check; its recorded verdict stands.

| release | commit | layout | recorded verdict | record |
|---|---|---|---|---|
| 1.0 | f1917fb | first release, closure build 5 (final.def sha256 ffd32468) | SIGNOFF PASS, 28 checks; own checks pass but rc-check (10 of 200 endpoints) | runs/release_1_0.rst |
| 1.1 | d4e07cc | release 1.0's, byte for byte | SIGNOFF PASS, 28 checks; release bars 29 checks; own checks pass but rc-check | runs/release_1_1.rst |
| 1.2 | 9a51eab | new layout of the same RTL (final.def a73dc71d) | SIGNOFF PASS, 28 checks; release bars 29 checks; own checks pass but rc-check and rc-layers-final | runs/release_1_2.rst |
| 1.3 | ebab460 | release 1.2's with the frag_off ECO (final.def f8c46c2e) | SIGNOFF PASS on release 1.2 (28 checks) and on the changed block (30 checks); release bars 31 checks; own checks pass but the RC checks | runs/release_1_3.rst |
| 1.4 | df9b00b | frag_off in the RTL, laid out again with per-port hold delay and spare cells (final.def 2f669b56) | SIGNOFF PASS, 28 checks; release bars 29 checks; own checks pass but rc-check (2 of 200 endpoints) | runs/release_1_4.rst |

## Targets and results

Figures of release 1.4 come from its release run, the whole `make signoff` of commit df9b00b from an
empty clone: the sign-off command's run, recorded in runs/signoff.csv under `hohoe_ptw`, and the own
checks on the same layout (Release 1.4, Release run). Figures of release 1.3 are those of its changed
block (run record Release 1.3).

| target | specification | release 1.4 | release 1.3 | check |
|---|---|---|---|---|
| setup, func and shift, SS/TT/FF, extracted | no negative slack | +135.5 ps at SS (axi_rid[0] to u_axi_read.beat_last), +270.6 ps at TT, +327.9 ps at FF (func) | +141.8, +261.3, +317.6 ps | sign-off, slack |
| hold, func and shift, SS/TT/FF, extracted | no negative slack | +8.4 ps at FF, +16.0 ps at TT, +24.0 ps at SS | +8.6, +16.3, +26.5 ps | sign-off, slack |
| port skew, clock slew | 58.8 ps; 60 ps | 14.2 ps (core_clk, SS); 45.1 ps | 21.2 ps; 46.0 ps | sign-off, clocks |
| lookup rate, four ports hitting | at least 99 per 100 cycles | 100 | 100 | sign-off, bench |
| hit latency | at most 5 cycles | 4 | 4 | sign-off, bench |
| through-bus latency | exactly 2 cycles | 2 | 2 | sign-off, bench |
| cells | about 48,000 | 46,479 synthesized, 46,346 without buffers and ties; 895 spare cells added at placement | 46,479, 46,346 | sign-off, size |
| outline | about 1.5:1 at 50% utilization, fixed at RTL freeze | 198.396 x 133.920 um, 1.481:1, 54.0% routed | the same, 53.7% | outline, sign-off goals |
| static IR drop | at most 3% per rail | 1.51% | 1.45% | sign-off, ir |
| power, workload at TT | reported; release 1.4: no higher than 51.6 mW | 51.58 mW with the spares (macros 37.40 mW at their budget) | 51.6 mW | sign-off, power |
| SLVT share | at most 35% of cells | 6.3% of 58,219 cells | 6.4% of 57,739 | Vt-mix check |
| DRC | no class of error beyond a stock block's | no judged marker in the run's 56 windows, none on the other 224 (drc-rest); 31,415 and 103,979 markers in rules that stock blocks break too | the same | sign-off, drc; drc-rest |
| latch-up, ACTIVE.LUP.1 over the whole die | no marker | no marker; farthest device 12.4 um from its tap | none | drc-latchup |
| LVS | clean | passed | passed | sign-off, lvs |
| coverage | 90% of lines and branches | 99.1% lines, 98.9% branches | 99.1%, 98.9% | sign-off, coverage |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 (survivor 102, which the walker check covers) | 30 of 30, 19 of 20 | sign-off, mutants; walker check |
| faults of the frag_off change | each caught | 12 of 12 | 11 of 11 (12 of 12 with the later bench) | sign-off, faults |
| equivalence | the layout equals the RTL | passed, with the spare cells in | passed | sign-off, equiv and rtl |
| scan | 16 chains, chain 15 on cfg_clk alone, within 10% | chains 0 to 14 of 746 to 747 flops (82 spare flops among them), chain 15 of 84, all shifted at 100 MHz | 740 to 742, 84 | scan shift simulation, floorplan check |
| input-port hold delay cells (release 1.4) | below release 1.2's 1,713 | 1,453 (AXI 470, L1 160, register 10, scan 16, through-bus 797) | 1,713 (release 1.2) | hold-buffers |
| input-port hold at FF (release 1.4) | every port 15 to 25 ps, or named | none below 15 ps at SS, TT or FF in either mode; 525 of 1,146 ports within the band, the others named in runs/release_1_4_ports.tsv | l1_3_req_valid at +39.9 ps (release 1.2) | port-slack |
| spare cells (release 1.4) | every standard cell within a stated distance of a group | every cell within 32 um of a group (at most 28.9 um, 10.1 um on average, on every stage's DEF), every group whole after every stage | none | spare-check, spare-stages |
| RC correlation, per layer | within 5% of extraction | every layer within 4.1% (M5 C -4.02%, M7 C -1.19%); within 4.4% on three more builds | M7 C -5.1% (**open**) | rc-layers-final |
| RC correlation, global-route slack | within 25 ps on the 200 worst endpoints | 2 of 200 beyond (**open**), mean -8.2 ps | 1 of 200 (release 1.2) | rc-check |
| stage margins | no stage more than 20 ps better than sign-off | met on the release build and three more, largest shift +15.7 ps | met (release 1.2) | margin-check |
| timing models | agree with flat timing (5 ps or 2%) | all 17,262 comparisons within 1.1 ps; the abstract is release 1.2's byte for byte | within 0.9 ps | views-timing, views-check |

## Status

Closed:
- Release 1.4: frag_off rolled into the RTL and the testbench, with the RTL frozen again at revision 1.3
  of the specification and the testbench locked; the whole block laid out again and signed off from an
  empty clone (SIGNOFF PASS, release bars passed).
- Hold delay for each input port: placement pads each port for its own capture registers, with an
  allowance guarded against the reference register's offset from layout to layout. The input-port
  delay cells fall from 1,713 (release 1.2) to 1,453, no port is below its 15 ps margin at any corner in
  either mode, and l1_3_req_valid, the worst case of release 1.2, is no longer padded past its margin.
- Spare cells: 59 groups of 895 RVT cells (tie cells, inverters, buffers, NAND2, NOR2, AOI21, OAI21,
  AO21, AO32, OA332, XOR2 and scan flops), every standard cell within 32 um of a group, the flops on
  core_clk in chains 0 to 14, kept whole through every stage (`make spare-check`, `make spare-stages`),
  with a dry run of release 1.3's change on them (run record Spare cells).
- Layer table: synthesis reads fixed layer values, and the closure table holds every layer within 5% on
  the release layout and three more builds. The second attempt's centred table was not taken, since it
  lost global-route slack (Release 1.4, Layer table, second attempt).
- Stage margins of 65, 20 and 10 ps hold on the release build and three more (margin-check).
- Specification (doc/plan.rst) with the outline and band heights set at RTL freeze and the spare cells'
  reason, interface description, plan review table, integration note with the hand-off views and the
  spare cells, the flow's reference (doc/flow.rst), and protocol model.
- Flow from synthesis to GDS, one script a stage, with scan, spare cells, clock trees, routing on M2 to
  M7, an ECO stage and the GDS merge, and the ECO stages for a change of function after layout.
- `make views`: GDS, an abstract open on M8 and M9, Liberty for SS, TT and FF, netlist, SPEF, and a
  self-contained SDC for each mode, checked against the final DEF and the constraints, and the timing
  models against flat timing.
- DRC over the whole die: the flow's deck runs on every window that the sign-off run did not draw
  (`make drc-rest`), and the latch-up rule runs alone over the whole die (`make drc-latchup`).

Open:
- Global-route slack (`rc_correlation` in signoff/pending): 2 of the 200 worst endpoints of the release
  layout are more than 25 ps from extracted slack (-26.3 and -26.1 ps), and other builds of the flow
  have 6 to 21. Five attempts have been made and no further one is planned.
- The sign-off command's DRC draw (`drc_windows` in signoff/pending, a fault of the command) reaches 56
  of the 280 windows, drawn again in this release; the flow's deck covers the others.
- Setup at SS is 6.3 ps below release 1.3 (+135.5 against +141.8 ps), on axi_rid[0] to
  u_axi_read.beat_last, whose port carries one hold delay cell of the offset guard. Hold at FF is 0.2 ps
  below (+8.4 ps), on a scan stitch between two walkers.
- 621 of the 1,146 input ports end more than 10 ps above their hold margin at FF, by the offset guard
  and the delay cells' step; each is named in runs/release_1_4_ports.tsv.
- The spare cells have not yet served a change. The equivalence job holds the spare flops as constants,
  and their survival through the flow rests on the stage check rather than a dont-touch attribute. 38
  cells of release 1.3's change would find no spare within 64 um.
- The layer table is low on M5 and M2 on every build (-2.8 to -4.4%), and holds only with synthesis
  reading fixed layer values. The clock rows were not refitted, and rc-layers-final prints them without
  judging them (within 3.6% on the release layout, M6 clock C -3.55%).
- A register access performed before a core reset runs again after it if its reg_ack rises after the
  third core_clk edge after core_rst_n rises, and a write is otherwise lost in the reset. Software
  brings each context into use after a core reset with the sequence under Context registers in use
  (interface specification, Core reset alone). A better bench would also run frag_off on ownerless walks
  outside the random run; the bench is locked for this release.
- Timing, power and drop that rest on the SRAM macros are estimates: the kit gives them a typical view
  and no layout.

## Use

Test command: `make ci`

| command | does |
|---|---|
| `make ci` | what CI runs: lock, design, bench, mutant, coverage and planted-fault checks of the sign-off command, the flow through placement, equivalence of the placed netlist with the RTL, the early sign-off run on the placed DEF, the floorplan check and the spare check on the placed DEF, each with its failing case |
| `make synth`, `make floorplan`, `make pdn`, `make place`, `make cts`, `make global_route`, `make detail_route`, `make eco`, `make finish` | flow stages; each is redone when its inputs' content changes, and `make` alone builds to GDS |
| `make picture`, `make final-picture`, `make congestion` | layout pictures and the global-route congestion map |
| `make signoff` | rebuilds every stage, runs the whole sign-off command, then the project's own checks with their failing cases; it fails unless the verdict is SIGNOFF PASS and every own check passes |
| `make views`, `make views-check`, `make views-check-bad` | the hand-off views (GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF, SDC for each mode) in build/views/, and their check against the final DEF and the constraints |
| `make views-timing`, `make views-timing-bad` | the timing models against flat timing of the netlist and SPEF at every port and corner |
| `make checks`, `make checks-bad` | scan shift simulation, four-state simulation, Vt mix and outline on the final layout, and their failing cases |
| `make port-slack`, `make port-slack-bad` | the hold slack of every input port at SS, TT and FF in both modes, and the worst setup path of each port class, on the extracted final layout; its failing case |
| `make reset-ports`, `make reset-ports-bad` | the fall of core_rst_n at the four gated handshake outputs, through the synchronizer's clear pin, at SS and FF in both modes on the extracted final layout against the reset's bound less each port's output delay; its failing case |
| `make spare-check`, `make spare-check-bad`, `make spare-stages`, `make spare-dry-run`, `make spare-picture` | the spare cells on a DEF (groups whole, inputs tied, every cell within 32 um of a group) and its failing case, the same on every stage's DEF, the dry run of release 1.3's change on the spares, the picture with the spares marked |
| `make walker-check`, `make walker-check-bad` | the twelve bench runs with a checker bound into every walker (the reload that control mutant 102 removes) and one bound into the block (no probe or AR for a walk of a disabled context), and a failing case for each |
| `make clock-report`, `make check-floorplan`, `make hold-buffers` | clock insertion and skew at each corner; floorplan and scan rules on the placed DEF; hold delay cells by the path that each serves |
| `make outline-derivation` (and `-bad`) | the synthesized netlist against the fixed outline |
| `make rc-check`, `make margin-check` (and `-bad`) | RC correlation with extraction, and the stage margins on each stage's own database; `make rc-table` (with `RC_TABLE_POOL`), `make rc-gr-lengths`, `make rc-gr-critical`, `make stage-margins` (with `MARGIN_POOL` and `GATE_POOL`, builds kept by `make margin-keep`) and `make hold-allowance` (with `HOLD_POOL`, or `make hold-allowance-tables` from the hold-path tables kept by `make hold-keep` in flow/hold_pool/) regenerate the committed tables, and `make rc-spread` fits each build's layers side by side, and `make stage-shift` splits each stage's shift into clock, wire and cells |
| `make rc-layers-final`, `make rc-load-split` (and `-bad`) | the layer table against a fresh fit on the released layout, with each layer's routed length; the split of the worst paths' estimated loads against extraction by term |
| `make worst-paths` | the worst setup paths at SS on the extracted final layout, with the delay cells on each |
| `make drc-rest`, `make drc-rest-bad` | the flow's DRC deck on every window that the last sign-off run did not draw, and its failing case |
| `make drc-latchup`, `make drc-latchup-bad`, `make drc-latchup-deck` | ACTIVE.LUP.1 alone over the whole die, its failing case, and its comparison with the deck on one window |
| `make drc-windows`, `make drc-windows-rest`, `make drc-unjudged-rules` | further draws of the sign-off command's DRC check, seed after seed, the windows that they covered, the deck on the windows that none drew, and the rules that the draws left unjudged (scripts/drc_unjudged_rules.txt) |
| `make unit-areas` | unit areas of the synthesized netlist, which set the band heights (flow/unit_areas.csv) |
| `make eco-src`, `make eco-synth`, `make eco-cones`, `make eco-layout`, `make eco-signoff` | a change of function after layout, patched into a routed database (Hohoe-PTW flow, Functional ECO); the change and its sign-off configuration are parameters, and release 1.4 runs none of these |
| `make bench`, `make equiv`, `make model` | the testbench's runs through the sign-off command, equivalence of the last netlist with the RTL, the protocol models (outside CI) |

Tools the project needs: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed
off), OpenROAD, Verilator, KLayout, Python 3, Tcl, and the synthesis, layout, simulation and equivalence
tools named in tools/README.rst, where each step's tool and version are listed. The ASAP7 kit is read
from the installed flow scripts' platform folder at build time, and none of its files is committed.

Make `build/` a link to a folder outside the checkout if the build should survive a fresh clone; a
clean checkout builds into a plain `build/` folder.

## Layout

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| sim/ | simulation models of the two SRAM macros and the kit cell list for the simulator |
| model/ | reference model (the testbench's scoreboard) and the protocol models |
| tb/ | the self-checking testbench |
| constraints/ | SDC by mode |
| flow/ | technology set-up generator, RC, length, margin and hold allowance tables with the hold-path tables behind them, one Tcl script per layout stage, the view scripts |
| tools/ | the make include, synthesis scripts, repair hook and equivalence jobs of the tools in use |
| eco/ | the ECO stages for a change of function after layout, with their make include |
| scripts/ | the project's own checks and the generators of the RC, length and margin tables |
| signoff/ | the sign-off configuration with its planted faults (tests/cases/faults), locked limits and the pending list |
| doc/ | specification, interface, plan review, integration, flow reference |
| runs/ | run table, run records and the sign-off record (runs/signoff.csv) |
