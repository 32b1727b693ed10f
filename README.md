# Hohoe-PTW

Hohoe-PTW is the fragment-aware L2 TLB and page-table walker of one shader engine of a graphics
processor. Four L1 TLB ports send 36-bit virtual page numbers with a context and a tag, and get back a
28-bit physical page number, permissions and a fragment size. Translations of 4 KB, 64 KB and 2 MB are
kept in six 256x64 SRAMs, directory entries in a walk cache of two 128x64 SRAMs, and misses are merged
and walked by 24 walkers over an AXI4 read port. The block also carries the neighbouring L2 slice's
576-bit read-return bus from its west edge to its east edge through two register stages. It is built on
ASAP7 for core_clk at 850 MHz at the SS corner, and is hardened as one level, `hohoe_ptw`.

![routed layout of release 1.5, the 864 spare cells marked](doc/images/hohoe_ptw_spares.png)

Release 1.5 is commit 6764034. It changes the RTL for two faults of release 1.4, with revision 1.4 of
the specification as the reason. The L1 and AXI handshake outputs (l1_N_req_ready, l1_N_rsp_valid,
axi_arvalid, axi_rready) are now low from the fall of core_rst_n, so no port of the core domain takes a
transfer from the fall until the clear after the reset has ended, and a read or walk-cache probe that a
walk had been granted but not yet issued is dropped once the walk's context is disabled. The testbench
has a case for each that fails on release 1.4's RTL, and the whole block is laid out again with release
1.4's flow (run record Release 1.5). Revision 1.4 of the interface specification also corrects what it
said of register accesses across a core reset, of how long an invalidation stops lookups, of writes to
a context in use and of the register handshake.

One `make signoff` from an empty clone of 6764034 built the layout (final.def sha256 46c06799, byte for
byte the working checkout's) and gave **SIGNOFF PASS** from the sign-off command (28 checks), with the
bench, the twelve frag_off faults and the mutants passing, and its release bars passed on the same
build (29 checks, record 18 of 18). The project's own checks ran after it on the same layout, each with
its failing case, and 28 of the 31 passed; rc-check, rc-layers-final and margin-check failed. The block
is **not signed off as a whole**. On this layout global-route slack misses extracted slack by more than
25 ps on 11 of the 200 worst endpoints (`rc_correlation`), the layer table misses 5% on M2 and M6
capacitance (`rc_layers`), and placement reads two clock-gate enables more than 20 ps better than
sign-off (`stage_margins`), each in signoff/pending with its cause. The sign-off command's DRC draw
cannot reach every window (`drc_windows`, a fault of the command), and the project's own runs of the deck
on the other windows and of the latch-up rule over the whole die stand in for it.

## Releases

Each release's layout rebuilds byte for byte from its own commit with `make signoff`, and its verdict is
the one recorded in its run record. No earlier release has been signed off again at its own commit since.

| release | commit | layout | recorded verdict | record |
|---|---|---|---|---|
| 1.0 | f1917fb | first release, closure build 5 (final.def sha256 ffd32468) | SIGNOFF PASS, 28 checks; own checks pass but rc-check (10 of 200 endpoints) | runs/release_1_0.rst |
| 1.1 | d4e07cc | release 1.0's, byte for byte | SIGNOFF PASS, 28 checks; release bars 29 checks; own checks pass but rc-check | runs/release_1_1.rst |
| 1.2 | 9a51eab | new layout of the same RTL (final.def a73dc71d) | SIGNOFF PASS, 28 checks; release bars 29 checks; own checks pass but rc-check and rc-layers-final | runs/release_1_2.rst |
| 1.3 | ebab460 | release 1.2's with the frag_off ECO (final.def f8c46c2e) | SIGNOFF PASS on release 1.2 (28 checks) and on the changed block (30 checks); release bars 31 checks; own checks pass but the RC checks | runs/release_1_3.rst |
| 1.4 | df9b00b | frag_off in the RTL, laid out again with per-port hold delay and spare cells (final.def 2f669b56) | SIGNOFF PASS, 28 checks; release bars 29 checks; own checks pass but rc-check (2 of 200 endpoints) | runs/release_1_4.rst |
| 1.5 | 6764034 | the core ports gated from the fall of core_rst_n and a disabled walk's staged read or probe dropped, laid out again (final.def 46c06799) | SIGNOFF PASS, 28 checks; release bars 29 checks; own checks pass but rc-check (11 of 200 endpoints), rc-layers-final and margin-check | runs/release_1_5.rst |

## Targets and results

Figures of release 1.5 come from its release run, the whole `make signoff` of commit 6764034 from an
empty clone: the sign-off command's run, recorded in runs/signoff.csv under `hohoe_ptw`, and the own
checks on the same layout (Release 1.5, Release run). Figures of release 1.4 are those of its own release
run (Release 1.4, Release run).

| target | specification | release 1.5 | release 1.4 | check |
|---|---|---|---|---|
| setup, func and shift, SS/TT/FF, extracted | no negative slack | +107.8 ps at SS (g_walker[19].u_walker.ctx[0] to u_walk_cache.request_vpn[22]), +272.6 ps at TT, +322.8 ps at FF (func) | +135.5, +270.6, +327.9 ps | sign-off, slack |
| hold, func and shift, SS/TT/FF, extracted | no negative slack | +8.9 ps at FF, +16.5 ps at TT, +18.9 ps at SS | +8.4, +16.0, +24.0 ps | sign-off, slack |
| port skew, clock slew | 58.8 ps; 60 ps | 15.5 ps (core_clk, SS); 43.6 ps | 14.2 ps; 45.1 ps | sign-off, clocks |
| lookup rate, four ports hitting | at least 99 per 100 cycles | 100 | 100 | sign-off, bench |
| hit latency | at most 5 cycles | 4 | 4 | sign-off, bench |
| through-bus latency | exactly 2 cycles | 2 | 2 | sign-off, bench |
| cells | about 48,000 | 46,976 synthesized, 46,886 without buffers and ties; 864 spare cells added at placement | 46,479, 46,346; 895 spares | sign-off, size |
| outline | about 1.5:1 at 50% utilization, fixed at RTL freeze | 198.396 x 133.920 um, 1.481:1, 54.3% routed | the same, 54.0% | outline, sign-off goals |
| static IR drop | at most 3% per rail | 1.45% | 1.51% | sign-off, ir |
| power, workload at TT | reported | 51.55 mW with the spares | 51.58 mW | sign-off, power |
| SLVT share | at most 35% of cells | 2.6% of 58,890 cells | 6.3% of 58,219 | Vt-mix check |
| DRC | no class of error beyond a stock block's | no judged marker in the run's 56 windows, none on the other 224 (drc-rest); 31,857 and 104,176 markers in rules that stock blocks break too | the same (31,415 and 103,979) | sign-off, drc; drc-rest |
| latch-up, ACTIVE.LUP.1 over the whole die | no marker | no marker; farthest device 12.4 um from its tap | the same | drc-latchup |
| LVS | clean | passed | passed | sign-off, lvs |
| coverage | 90% of lines and branches | 99.1% lines, 98.9% branches | 99.1%, 98.9% | sign-off, coverage |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 (survivor 102, which the walker check covers) | 30 of 30, 19 of 20 | sign-off, mutants; walker check |
| faults of the frag_off change | each caught | 12 of 12 | 12 of 12 | sign-off, faults |
| core reset at the ports (release 1.5) | no transfer from the fall of core_rst_n until the clear ends | the four handshake outputs low 1 ps after every fall in the bench; on the layout each falls within 471.5 ps of the pin at SS, with at least 156.9 ps of slack against the reset's bound less the port's output delay | axi_arvalid high for two edges into a reset | sign-off, bench; reset-ports |
| staged read or probe of a disabled walk (release 1.5) | none issued after the enable falls | no AR of the context after reg_ack; no probe of a disabled context reaches the macros | an AR issued after reg_ack | sign-off, bench; walker check |
| equivalence | the layout equals the RTL | passed, with the spare cells in | passed | sign-off, equiv and rtl |
| scan | 16 chains, chain 15 on cfg_clk alone, within 10% | chains 0 to 14 of 746 to 747 flops (79 spare flops among them), chain 15 of 84, all shifted at 100 MHz | 746 to 747, 84 | scan shift simulation, floorplan check |
| input-port hold delay cells | below release 1.2's 1,713 | 1,441 (AXI 447, L1 224, register 2, scan 19, through-bus 749) | 1,453 | hold-buffers |
| input-port hold at FF | every port 15 to 25 ps, or named | none below 15 ps at SS, TT or FF in either mode; 595 of 1,146 ports within the band, the others named in runs/release_1_5_ports.tsv | 525 of 1,146 | port-slack |
| spare cells | every standard cell within a stated distance of a group | 57 groups, every cell within 32 um of a group (at most 30.8 um, 10.2 um on average, on every stage's DEF), every group whole after every stage | 59 groups, at most 28.9 um | spare-check, spare-stages |
| RC correlation, per layer | within 5% of extraction | M2 C -5.8% and M6 C -5.2% (**open**), every other layer within 5% | every layer within 4.1% | rc-layers-final |
| RC correlation, global-route slack | within 25 ps on the 200 worst endpoints | 11 of 200 beyond (**open**), mean -13.2 ps, all pessimistic | 2 of 200, mean -8.2 ps | rc-check |
| stage margins | no stage more than 20 ps better than sign-off | 2 endpoints at placement (**open**), +50.2 and +48.0 ps at two miss-queue clock-gate enables; after the tree and at global route at most +8.8 and +10.1 ps | met, largest +15.7 ps | margin-check |
| timing models | agree with flat timing (5 ps or 2%) | all 17,262 comparisons within 0.8 ps | within 1.1 ps | views-timing, views-check |

## Status

Closed:
- Release 1.5: the L1 and AXI handshake outputs are gated by the core reset synchronizer's port enable,
  so they are low from the fall of core_rst_n, and the AR issue stage and the walk cache's probe stage
  drop a staged read or probe of a disabled walk. The bench cases for both fail on release 1.4's RTL and
  pass; the fall of core_rst_n at the four outputs is timed on the layout (`make reset-ports`); the whole
  block was laid out again and the sign-off command passed from an empty clone (SIGNOFF PASS, release bars
  passed).
- Revision 1.4 of the specification and the interface specification: the core reset at the ports, the
  drop of a disabled walk's staged read or probe, which register accesses run again after a core reset
  and how software brings a context into use after it, the whole time for which an invalidation stops
  lookups, requests answered with an old base until the context is invalidated, and when reg_req may
  rise again.
- Hold delay for each input port: placement pads each port for its own capture registers, with an
  allowance guarded against the reference register's offset from layout to layout. The input-port
  delay cells stay below release 1.2's 1,713 (1,441), and no port is below its 15 ps margin at any corner
  in either mode.
- Spare cells: 57 groups of 864 RVT cells (tie cells, inverters, buffers, NAND2, NOR2, AOI21, OAI21,
  AO21, AO32, OA332, XOR2 and scan flops), every standard cell within 32 um of a group, the flops on
  core_clk in chains 0 to 14, kept whole through every stage (`make spare-check`, `make spare-stages`),
  with a dry run of release 1.3's change on release 1.4's spares (run record Spare cells).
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
- Global-route slack (`rc_correlation` in signoff/pending): 11 of the 200 worst endpoints of the release
  layout are more than 25 ps from extracted slack, all pessimistic and all in the miss queue (worst
  -50.1 ps), against 2 on release 1.4's and 6 to 21 on other builds of the flow. Five attempts have been
  made and no further one is planned.
- Layer table (`rc_layers` in signoff/pending): on the release layout M2 C is 5.8% and M6 C 5.2% below a
  fresh fit to extraction, where release 1.4's layout and three more builds held every layer within 4.4%.
  Two attempts have been made, and a third, which needs three builds judged on global-route slack as
  well, was not made in a release that changes the RTL for two faults alone. The clock rows were not
  refitted, and rc-layers-final prints them without judging them (M4 clock C -7.8%, M6 clock C -9.6%).
- Stage margins (`stage_margins` in signoff/pending): placement reads the enables of two miss-queue
  clock gates (entries 31 and 34) 50.2 and 48.0 ps better than sign-off with its 65 ps margin. Timed on
  the final layout's cells the placement estimate is within the bound, so the two enable paths change
  after placement; no repair of the margin table was made in this release.
- The sign-off command's DRC draw (`drc_windows` in signoff/pending, a fault of the command) reaches 56
  of the 280 windows, drawn again in this release; the flow's deck covers the others.
- Setup at SS is 27.7 ps below release 1.4 (+107.8 against +135.5 ps), on a path from a walker's context
  through the walk cache's probe arbiter, beside the new drop logic; the path existed in release 1.4, and
  the loss was not split between the added logic and placement. Hold at FF is 0.5 ps above release 1.4.
- 551 of the 1,146 input ports end more than 10 ps above their hold margin at FF, by the offset guard
  and the delay cells' step; each is named in runs/release_1_5_ports.tsv.
- The spare cells have not yet served a change. The equivalence job holds the spare flops as constants,
  and their survival through the flow rests on the stage check rather than a dont-touch attribute.
- The drop of a staged walk-cache probe is not visible at the ports, so only `make walker-check` judges
  it, through names inside the block, and every held probe that it saw was held behind a fill, since a
  probe held behind an invalidation step cannot meet a falling enable. The new bench cases are phases of
  two existing runs, because the sign-off command takes twelve runs and all are in use. The sign-off
  command's timing does not follow the synchronizer's clear pin, so the fall of core_rst_n at the ports is
  timed only by `make reset-ports`, and the timing models carry no arc for it.
- A better bench would also run frag_off on ownerless walks outside the random run.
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
| `make eco-src`, `make eco-synth`, `make eco-cones`, `make eco-layout`, `make eco-signoff` | a change of function after layout, patched into a routed database (Hohoe-PTW flow, Functional ECO); the change and its sign-off configuration are parameters. Release 1.3 ran them at commit ebab460, where its patches, design file and sign-off configuration stand (run record Release 1.3, Files of the change); releases 1.4 and 1.5 are laid out again and run none of them, and neither `make ci` nor `make signoff` does |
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
