# Hohoe-PTW

Hohoe-PTW is the fragment-aware L2 TLB and page-table walker of one shader engine of a graphics
processor. Four L1 TLB ports send 36-bit virtual page numbers with a context and a tag, and get back a
28-bit physical page number, permissions and a fragment size. Translations of 4 KB, 64 KB and 2 MB are
kept in six 256x64 SRAMs, directory entries in a walk cache of two 128x64 SRAMs, and misses are merged
and walked by 24 walkers over an AXI4 read port. The block also carries the neighbouring L2 slice's
576-bit read-return bus from its west edge to its east edge through two register stages. It is built on
ASAP7 for core_clk at 850 MHz at the SS corner, and is hardened as one level, `hohoe_ptw`.

![routed layout of release 1.7, the 864 spare cells marked](doc/images/hohoe_ptw_spares.png)

Release 1.7 is commit e9f0038. It lays out the RTL of release 1.6 again with the hold delay of the input
ports fitted to the built clock tree: after the tree each port sheds or grows the delay cells on its own
net to its 15 ps margin at FF, and the later top-ups leave the ends behind input ports to those cells and
to the ECO stage on extracted wires. No RTL, constraint, bench or table file changes (run record
Release 1.7).

One `make signoff` from an empty clone of e9f0038 built the layout (final.def sha256 68039fb2, byte for
byte the working checkout's build L6) and gave **SIGNOFF PASS** from the sign-off command (28 checks), and
its release bars passed on the same build (29 checks, record 18 of 18). The project's own checks ran
after it on the same layout, each with its failing case, and all 33 passed. The input-port rows hold
1,415 delay cells against the bound of 1,713, and global-route slack is within 25 ps of extracted slack
on all 200 worst endpoints. The block is therefore **signed off**. signoff/pending keeps only the sign-off
command's DRC draw, which cannot reach every window (`drc_windows`, a fault of the command), and the
project's own runs of the deck on the other windows and of the latch-up rule over the whole die stand in
for it.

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
| 1.6 | e19c8d6 | release 1.5's RTL laid out again with tables taken over layouts of the current RTL (final.def 8f9d17b6) | SIGNOFF PASS, 28 checks; release bars 29 checks; own checks pass but rc-check (1 of 200 endpoints); 2,036 input-port delay cells | runs/release_1_6.rst |
| 1.7 | e9f0038 | the same RTL laid out again with each input port's delay cells fitted to the built tree (final.def 68039fb2) | SIGNOFF PASS, 28 checks; release bars 29 checks; all 33 own checks pass; 1,415 input-port delay cells | runs/release_1_7.rst |

## Targets and results

Figures of release 1.7 come from its release run, the whole `make signoff` of commit e9f0038 from an
empty clone: the sign-off command's run, recorded in runs/signoff.csv under `hohoe_ptw`, and the own
checks on the same layout (Release 1.7, Release run). Figures of release 1.6 are those of its own release
run (Release 1.6, Release run).

| target | specification | release 1.7 | release 1.6 | check |
|---|---|---|---|---|
| setup, func and shift, SS/TT/FF, extracted | no negative slack | +164.1 ps at SS (axi_rid[2] to u_axi_read.beat_word[1]), +260.4 ps at TT, +308.5 ps at FF (func) | +159.9, +264.6, +315.4 ps | sign-off, slack |
| hold, func and shift, SS/TT/FF, extracted | no negative slack | +9.1 ps at FF, +15.3 ps at TT, +24.3 ps at SS | +8.4, +15.3, +24.2 ps | sign-off, slack |
| port skew, clock slew | 58.8 ps; 60 ps | 17.3 ps (core_clk, SS); 44.3 ps | 17.0 ps; 46.6 ps | sign-off, clocks |
| lookup rate, hit latency, through-bus latency | at least 99; at most 5; exactly 2 | 100; 4; 2 | 100; 4; 2 | sign-off, bench |
| cells | about 48,000 | 46,976 synthesized; 864 spare cells added at placement | the same | sign-off, size |
| outline | about 1.5:1 at 50% utilization, fixed at RTL freeze | 198.396 x 133.920 um, 1.481:1, 54.3% routed | the same, 54.4% | outline, sign-off goals |
| static IR drop | at most 3% per rail | 1.45% | 1.45% | sign-off, ir |
| power, workload at TT | reported | 51.61 mW | 51.70 mW | sign-off, power |
| SLVT share | at most 35% of cells | 7.5% of 59,203 cells | 7.5% of 59,899 | Vt-mix check |
| DRC | no class of error beyond a stock block's | no judged marker in the run's 56 windows, none on the other 224 (drc-rest) | no judged marker in the run's 56 windows, none on the other 224 | sign-off, drc; drc-rest |
| latch-up, ACTIVE.LUP.1 over the whole die | no marker | no marker | no marker | drc-latchup |
| LVS, equivalence | clean; the layout equals the RTL | passed; passed | passed; passed | sign-off |
| coverage, mutants, frag_off faults | 90%; 85% and 70%; each caught | 99.1% lines, 98.9% branches; 30 of 30, 19 of 20 (survivor 102, covered by the walker check); 12 of 12 | 99.1% lines, 98.9% branches; 30 of 30, 19 of 20; 12 of 12 | sign-off |
| core reset at the ports | no transfer from the fall of core_rst_n until the clear ends | bench passes; on the layout each output falls within 369.2 ps of the pin at SS, at least 241.2 ps of slack | 241.9 ps of slack | sign-off, bench; reset-ports |
| scan | 16 chains, chain 15 on cfg_clk alone, within 10% | chains 0 to 14 of 746 to 747 flops, chain 15 of 84, all shifted at 100 MHz | the same | scan shift simulation |
| input-port hold delay cells | below release 1.2's 1,713 | 1,415 (AXI 505, L1 161, register 14, scan 22, through-bus 713) | 2,036 | port-hold-cells |
| input-port hold at FF | every port 15 to 25 ps, or named | none below 15 ps at any corner in either mode (lowest 15.0 ps); 793 of 1,146 ports within the band, the other 353 named with their reasons in runs/release_1_7_ports.tsv | 156 of 1,146 within the band (lowest 15.2 ps) | port-slack |
| spare cells | every cell within 32 um of a group | 57 groups, at most 30.4 um, 10.3 um on average, every group whole after every stage | at most 30.4 um | spare-stages |
| RC correlation, per layer | within 5% of extraction | every signal layer within 2.2% (M7 C +2.1%) | within 1.2% | rc-layers-final, rc-check |
| RC correlation, global-route slack | within 25 ps on the 200 worst endpoints | all 200 within, mean -4.1 ps, SD 6.0 ps, -22.5 to +12.4 ps | 1 of 200 beyond | rc-check |
| stage margins | no stage more than 20 ps better than sign-off | met with 90, 15 and 20 ps; most optimistic -41.0, +2.8 and -7.6 ps | -36.4, +12.1 and +10.5 ps | margin-check |
| timing models | agree with flat timing (5 ps or 2%) | all 17,262 comparisons within 0.8 ps | within 0.7 ps | views-timing |

## Status

Closed:
- Release 1.7: the delay cells of each input port are fitted to the built clock tree on the port's own
  net, and the top-ups of the clock tree and global route stages leave the ends behind input ports to
  them and to the ECO stage. The input-port rows hold 1,415 cells against the bound of 1,713 (release 1.6:
  2,036), checked by `make port-hold-cells` in `make signoff`, and every port above the band is named with
  its reason. Global-route slack is within 25 ps of extracted slack on all 200 worst endpoints.
- Release 1.6: every table of the layout taken from layouts of the current RTL; the layer table and the
  stage margins meet their targets.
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
  allowance guarded against the reference register's offset from layout to layout. No port is below its
  15 ps margin at any corner in either mode; the delay-cell bound is open (see Open).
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
- 353 of the 1,146 input ports end more than 10 ps above their margin at FF, each with its reason:
  166 read more on extracted wires than at the clock tree stage's estimate, 64 carry a later top-up, 48
  need no delay cell, 43 took the smallest cover of their shortfall, 31 were grown again after a shed,
  and 1 is within one step of its smallest cell (run record Release 1.7).
- SLVT rose from 2.6% to 7.5% of cells with release 1.6's placement margin of 90 ps, and stays there.
- The sign-off command's DRC draw (`drc_windows`, a fault of the command) reaches 56 of the 280 windows,
  drawn again in this release; the flow's deck covers the others.
- The spare cells have not yet served a change, and the equivalence job holds the spare flops as constants.
- The drop of a staged walk-cache probe is judged only by `make walker-check`; the fall of core_rst_n at
  the ports is timed only by `make reset-ports`, and the timing models carry no arc for it.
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
| `make port-slack`, `make port-slack-bad` | the hold slack of every input port at SS, TT and FF in both modes, with the reason of each port more than 10 ps above its margin, and the worst setup path of each port class, on the extracted final layout; its failing case |
| `make port-hold-cells`, `make port-hold-cells-bad` | the delay cells of the input-port rows against release 1.2's 1,713, each row beside release 1.2's; its failing case |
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
| `make eco-src`, `make eco-synth`, `make eco-cones`, `make eco-layout`, `make eco-signoff` | a change of function after layout, patched into a routed database (Hohoe-PTW flow, Functional ECO); the change and its sign-off configuration are parameters. Release 1.3 ran them at commit ebab460, where its patches, design file and sign-off configuration stand (run record Release 1.3, Files of the change); releases 1.4 to 1.7 are laid out again and run none of them, and neither `make ci` nor `make signoff` does |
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
