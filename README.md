# Hohoe-PTW

Hohoe-PTW is the fragment-aware L2 TLB and page-table walker of one shader engine of a graphics
processor. Four L1 TLB ports send 36-bit virtual page numbers with a context and a tag, and get back a
28-bit physical page number, permissions and a fragment size. Translations of 4 KB, 64 KB and 2 MB are
kept in six 256x64 SRAMs, directory entries in a walk cache of two 128x64 SRAMs, and misses are merged
and walked by 24 walkers over an AXI4 read port. The block also carries the neighbouring L2 slice's
576-bit read-return bus from its west edge to its east edge through two register stages. It is built on
ASAP7 for core_clk at 850 MHz at the SS corner, and is hardened as one level, `hohoe_ptw`.

![routed layout of release 1.3, the patch's cells marked](doc/images/hohoe_ptw_frag_off.png)

Release 1.4 is in progress. The head carries frag_off in rtl/ and tb/ (commit "Roll frag_off into the
RTL and the bench"), so the base design is release 1.3's changed design and the RTL is frozen again at
revision 1.3 of the specification. Of this release only the roll-in and its function checks have been run (bench 16 of 16, coverage, mutants and the twelve frag_off faults; Release 1.4, runs/release_1_4.rst). The hold delay for each input port, the spare cells, the layer table's second attempt, the judgements on three builds and the whole sign-off from an empty clone are open. No layout of the head has been signed off yet, so the picture and
every figure below are those of **release 1.3**, whose layout and sign-off figures come from commit
1615110; the whole `make signoff` of commit ebab460 from an empty clone gave the same layouts and
recorded figures. Release 1.3 added frag_off in bit 1 of CTX_CONFIG, with which software makes the walker
take the fragment field of a context's leaves as 0 (the specification, revision 1.3), as a functional
ECO on the routed database of release 1.2: the changed logic was patched into the block, placed and
routed incrementally with every other cell, wire, pin and clock sink held, and the whole block was
repaired and signed off again (Release 1.3, runs/release_1_3.rst). The picture marks the 213 cells that
the change added.

The sign-off command gave **SIGNOFF PASS** on release 1.3's changed block (30 checks), with its frozen
check against release 1.2's final layout, equivalence with the changed RTL's netlist, the frag_off bench,
its eleven planted faults and the mutants, and its release bars passed on the same files (31 checks,
record 18 of 18). One `make signoff` from an empty clone of commit ebab460 rebuilt release 1.2 byte for
byte (final.def sha256 a73dc71d), gave SIGNOFF PASS on it (28 checks), wrote the changed block byte for
byte as signed off (final.def sha256 f8c46c2e) and gave SIGNOFF PASS on it (30 checks), and every own
check and failing case passed on both layouts except the two RC checks below (Release 1.3, The whole
sign-off from an empty clone). The block is **not signed off as a whole**: the layer table's M7
capacitance is -5.1% on the changed layout against the 5% allowed (`rc_layers` in signoff/pending), and
global-route slack against extracted slack, measured on release 1.2's layout stages, still misses on 1 of
200 endpoints (`rc_correlation`). The sign-off command's DRC draw cannot reach every window
(`drc_windows`, a fault of the command); the project's own runs of the deck on the other windows and of
the latch-up rule over the whole die stand in for it.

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
| 1.4 | in progress | frag_off in the RTL, laid out again | not yet run | |

## Targets and results

Figures of release 1.3 come from the sign-off command's run on the changed block of commit 1615110,
recorded in runs/signoff.csv under `hohoe_ptw-frag_off`, and from the own checks on the same layout
(Release 1.3). Figures of release 1.2 are those of its release run (Release 1.2, runs/release_1_2.rst).
The whole `make signoff` of commit ebab460 rebuilt the same two layouts, and its `--record` runs left
runs/signoff.csv as it was.

| target | specification | release 1.3 | release 1.2 | check |
|---|---|---|---|---|
| setup, func and shift, SS/TT/FF, extracted | no negative slack | +141.8 ps at SS, +261.3 ps at TT, +317.6 ps at FF (func) | +143.0, +260.1, +317.6 ps | sign-off, slack |
| hold, func and shift, SS/TT/FF, extracted | no negative slack | +8.6 ps at FF, +16.3 ps at TT, +26.5 ps at SS | +8.5, +16.3, +26.5 ps | sign-off, slack |
| port skew, clock slew | 58.8 ps; 60 ps | 21.2 ps (core_clk, SS); 46.0 ps | 21.1 ps; 46.0 ps | sign-off, clocks |
| lookup rate, four ports hitting | at least 99 per 100 cycles | 100 | 100 | sign-off, bench |
| hit latency | at most 5 cycles | 4 | 4 | sign-off, bench |
| through-bus latency | exactly 2 cycles | 2 | 2 | sign-off, bench |
| cells | about 48,000 | 46,479 synthesized, 46,346 without buffers and ties | 46,303, 46,177 | sign-off, size |
| outline | about 1.5:1 at 50% utilization, fixed at RTL freeze | 198.396 x 133.920 um, 1.481:1, 53.7% routed | the same, 53.6% | outline, sign-off goals |
| static IR drop | at most 3% per rail | 1.45% VDD, 1.20% VSS | 1.45%, 1.20% | sign-off, ir |
| power, workload at TT | reported | 51.6 mW (macros 37.4 mW at their budget) | 51.6 mW | sign-off, power |
| SLVT share | at most 35% of cells | 6.4% of 57,739 cells | 6.4% of 57,559 | Vt-mix check |
| DRC | no class of error beyond a stock block's | no judged marker in the run's 56 windows; the flow's deck on the other 224 found none in a judged rule | the same | sign-off, drc; drc-rest |
| latch-up, ACTIVE.LUP.1 over the whole die | no marker | none | none | drc-latchup |
| LVS | clean | passed | passed | sign-off, lvs |
| coverage | 90% of lines and branches | 99.1% lines, 98.9% branches (changed RTL and bench) | 99.1%, 98.9% | sign-off, coverage |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 (survivor 102, as in release 1.2) | 30 of 30, 19 of 20 | sign-off, mutants; walker check |
| faults of the change | each caught | 11 of 11 one-bit faults of the frag_off logic fail the bench (12 of 12 with the later bench) | - | sign-off, faults |
| equivalence | the layout equals the RTL | the changed layout equals the changed RTL's netlist | passed | sign-off, equiv and rtl |
| frozen layout | ports, pins, pin order, outline, placement and clock tree of release 1.2 | no change but the 33 removed cells of the old cones and the 16 new clock sinks; 213 cells added, 1 resized in place, 0 moved, 460 nets rerouted | - | sign-off, frozen and goals |
| scan | 16 chains, chain 15 on cfg_clk alone, within 10% | chains 0 to 14 of 740 to 742 flops, chain 15 of 84, all shifted at 100 MHz | 739 to 740, 84 | scan shift simulation, floorplan check |
| RC correlation, per layer | within 5% of extraction | every layer within 4.0% except M7 capacitance, -5.1% (**open**) | -5.0% (**open**) | rc-layers-final |
| RC correlation, global-route slack; stage margins | within 25 ps; 20 ps | belong to release 1.2's layout stages, which the ECO does not rerun; counted neither passed nor failed | 1 of 200 beyond (**open**); margins met | rc-check, margin-check |
| timing models | agree with flat timing (5 ps or 2%) | all 17,262 comparisons within 0.9 ps; the abstract is release 1.2's byte for byte | within 0.9 ps | views-timing, views-check |

## Status

Closed:
- Release 1.3: frag_off in CTX_CONFIG, specified (revision 1.3 of the specification and the interface
  specification), tested by the changed bench with eleven planted faults, and patched into release 1.2's
  routed database by the ECO stages of eco/ (`make eco-layout`). The patch is the cones of the 16 new
  registers and of the 6 registers that read them, found from the base and changed netlists before any
  layout work (223 cells, 50 of them shared with the base). The whole block was repaired after the ECO
  route and signed off again: SIGNOFF PASS with the frozen check, and the own checks of a final layout pass
  on it, but for the layer table's M7 row. One `make signoff` from an empty clone of commit ebab460
  rebuilt both layouts byte for byte and repeated both verdicts and the recorded figures.
- Specification (doc/plan.rst) with the outline and band heights set at RTL freeze, interface
  description, plan review table, integration note with the hand-off views, the flow's reference
  (doc/flow.rst), and protocol model.
- RTL frozen at 24 walkers; testbench, mutants and coverage pass in CI and in the release run. The one
  surviving control mutant is equivalent in function mode, and a checker bound into every walker asserts
  the value that it would reload (`make walker-check`).
- The outline is fixed in the floorplan settings, and the area derivation stands as a check with its
  failing case.
- Flow from synthesis to GDS, one script a stage, with scan, clock trees, routing on M2 to M7, an ECO
  stage and the GDS merge. The scan enable tree's protection and the port buffers are built at
  placement, and the later stages stop if their repair takes either apart.
- Every layout stage, extraction and stage analysis times each input of a gate on its own arc, as
  sign-off does (tools/README.rst, Timing), and the layout stages' setup figures rose by 19 to 39 ps.
- The input ports get their hold delay at placement, on their own nets beside their port buffers, from
  a hold allowance measured on this block for each port class. Later stages top up only the ends that
  miss their margin, on the branch of the short path, and the worst setup path no longer carries delay
  cells for another input's hold.
- Stage margins of 65, 20 and 10 ps, set from the shifts of each stage's own database over builds C and D
  with each clock gate at its largest advance; margin-check judges the own databases and passed on builds
  E, F and G in a row (Release 1.2, Stage margins on each stage's own database).
- Release 1.2: `make signoff` from a clean checkout gave SIGNOFF PASS from the sign-off command; every own check and
  failing case passes except `rc-check` and `rc-layers-final`, as listed in the release record.
- `make views`: GDS, an abstract open on M8 and M9, Liberty for SS, TT and FF, netlist, SPEF, and a
  self-contained SDC for each mode, checked against the final DEF and the constraints, and the timing
  models against flat timing.
- DRC over the whole die: the flow's deck runs on every window that the sign-off run did not draw
  (`make drc-rest`), and the latch-up rule, whose 30 um reach passes a window's halo, runs alone over the
  whole die (`make drc-latchup`). Neither found a marker in a rule that the sign-off command judges.

Open:
- Release 1.3 gives back 1.2 ps of setup slack at SS in sign-off's timing (+141.8 against +143.0 ps), on
  u_walk_step.leaf_frag_limit[2] to u_fill.fill_word[8], whose start register the patch loads once more.
  The router's timing reads both at +135.8 ps. The register port's crossing paths lost 24.3 ps in shift
  mode in sign-off's timing (+256.8 against +281.1 ps; the router's timing reads +234.6 against +259.5 ps),
  where the patch decodes the register address again.
- Global-route slack (`rc_correlation` in signoff/pending): 1 of the 200 worst endpoints stays more than
  25 ps from extracted slack after five attempts, the last a length factor for the nets of the worst
  paths measured by a split of their loads. What remains is the estimate's capacitance per um on nets
  with fewer neighbours than the average (Release 1.2, Global-route slack, the fifth attempt).
- M7 capacitance of the layer table (`rc_layers` in signoff/pending): -5.0% on the released layout, on
  4.5% of the signal wire. A refit to two layouts of this flow moved M6 past 5% and the global-route
  slack to 49 misses on the next build, so the table of the closure builds stands.
- The sign-off command's DRC draw (`drc_windows` in signoff/pending, a fault of the command): its draw
  follows the windows' standard cells and leaves the windows over the memories out. The release run of signoff 1.6d drew 56 of the 280 windows again, so the row, tried again, stands; the project's own run of the flow's deck covers the other windows.
- The input ports carry more hold delay cells than in release 1.1 (1,713 against 1,167), because each
  port is padded for the latest register of its class. A port whose registers see the clock early is
  padded past its margin: l1_3_req_valid ends at +39.9 ps of hold slack for a 15 ps margin, and its cell
  costs the block's worst setup path 73.7 ps at SS (which still meets timing by 135.8 ps).
- The latch-up check's deck form merges every standard cell into one group over the whole die, so only
  its distance form would find a region without taps (it does, in the failing case). The deck itself was
  compared with it on clips of the release 1.1 layout only, and with a halo past 30 um on one window whose
  result was empty.
- The changed block's new cells sit where the legalizer found room: 50 of them more than 12 rows from
  their first place, the farthest 10.3 um. Stage margins and global-route correlation are checks of
  release 1.2's layout stages, which the ECO does not rerun, and count neither passed nor failed for it.
- A register write whose completion the cfg side has sampled when the core side is reset is acknowledged
  and lost in the reset. The register port of release 1.2, which the ECO leaves as it is, does this by
  its RTL, and the case ran on the changed design. The interface specification said otherwise until a case
  of the later frag_off bench found it, and now says so (Core reset alone). Software must write the
  context registers after a core reset in any case.
- Timing, power and drop that rest on the SRAM macros are estimates: the kit gives them a typical view
  and no layout.

## Use

Test command: `make ci`

| command | does |
|---|---|
| `make ci` | what CI runs: lock, design, bench, mutant, coverage and planted-fault checks of the sign-off command, the flow through placement, equivalence of the placed netlist with the RTL, the early sign-off run on the placed DEF, and the floorplan check with its failing case |
| `make synth`, `make floorplan`, `make pdn`, `make place`, `make cts`, `make global_route`, `make detail_route`, `make eco`, `make finish` | flow stages; each is redone when its inputs' content changes, and `make` alone builds to GDS |
| `make picture`, `make final-picture`, `make congestion` | layout pictures and the global-route congestion map |
| `make signoff` | rebuilds every stage, runs the whole sign-off command, then the project's own checks with their failing cases; it fails unless the verdict is SIGNOFF PASS and every own check passes |
| `make views`, `make views-check`, `make views-check-bad` | the hand-off views (GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF, SDC for each mode) in build/views/, and their check against the final DEF and the constraints |
| `make views-timing`, `make views-timing-bad` | the timing models against flat timing of the netlist and SPEF at every port and corner |
| `make checks`, `make checks-bad` | scan shift simulation, four-state simulation, Vt mix and outline on the final layout, and their failing cases |
| `make walker-check`, `make walker-check-bad` | the twelve bench runs with a checker bound into every walker (the reload that control mutant 102 removes), and its failing case |
| `make clock-report`, `make check-floorplan`, `make hold-buffers` | clock insertion and skew at each corner; floorplan and scan rules on the placed DEF; hold delay cells by the path that each serves |
| `make outline-derivation` (and `-bad`) | the synthesized netlist against the fixed outline |
| `make rc-check`, `make margin-check` (and `-bad`) | RC correlation with extraction, and the stage margins on each stage's own database; `make rc-table` (with `RC_TABLE_POOL`), `make rc-gr-lengths`, `make rc-gr-critical`, `make stage-margins` (with `MARGIN_POOL` and `GATE_POOL`, builds kept by `make margin-keep`) and `make hold-allowance` regenerate the committed tables, and `make stage-shift` splits each stage's shift into clock, wire and cells |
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
| flow/ | technology set-up generator, RC, length and margin tables, one Tcl script per layout stage, the view scripts |
| tools/ | the make include, synthesis scripts, repair hook and equivalence jobs of the tools in use |
| eco/ | the ECO stages for a change of function after layout, with their make include |
| scripts/ | the project's own checks and the generators of the RC, length and margin tables |
| signoff/ | the sign-off configuration with its planted faults (tests/cases/faults), locked limits and the pending list |
| doc/ | specification, interface, plan review, integration, flow reference |
| runs/ | run table, run records and the sign-off record (runs/signoff.csv) |
