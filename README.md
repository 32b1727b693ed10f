# Hohoe-PTW

Hohoe-PTW is the fragment-aware L2 TLB and page-table walker of one shader engine of a graphics
processor. Four L1 TLB ports send 36-bit virtual page numbers with a context and a tag, and get back a
28-bit physical page number, permissions and a fragment size. Translations of 4 KB, 64 KB and 2 MB are
kept in six 256x64 SRAMs, directory entries in a walk cache of two 128x64 SRAMs, and misses are merged
and walked by 24 walkers over an AXI4 read port. The block also carries the neighbouring L2 slice's
576-bit read-return bus from its west edge to its east edge through two register stages. It is built on
ASAP7 for core_clk at 850 MHz at the SS corner, and is hardened as one level, `hohoe_ptw`.

![routed layout](doc/images/hohoe_ptw_routed.png)

This README describes **release 1.2** of `hohoe_ptw`, commit 9a51eab: the routed block with its
abstract and timing models, and the flow that rebuilds it from a clean checkout. The RTL is that of
release 1.1 and frozen as of commit ec47f3d (the specification, RTL freeze), and the layout is new.
Every layout stage now times each input of a gate on its own arc, as sign-off does, the input ports get
their hold delay at placement on their own nets, and the stage margins are set and judged on each stage's
own database (Release 1.2, runs/release_1_2.rst). `make signoff` on an empty clone of 9a51eab rebuilt the
layout from synthesis to GDS, byte for byte that of build G (final.def sha256 a73dc71d), and ended with
**SIGNOFF PASS** from the sign-off command over both modes and all three corners. The block is **not
signed off as a whole**, because two of the project's own checks fail on it: global-route slack against
extracted slack, 1 of the 200 worst endpoints beyond 25 ps after five attempts (`rc_correlation` in
signoff/pending), and the layer table's M7 capacitance on the released layout, -5.0% against the 5%
allowed (`rc_layers`). The sign-off command's DRC check cannot draw every window of the die, which
stands in signoff/pending as a fault of the command (`drc_windows`); the project's own runs of the deck
on the other windows, and of the latch-up rule over the whole die, pass. The sign-off command's release bars passed on the same build (29 checks), since it does not judge these items under the project's own keys.
Later commits change only documents and records.

## Targets and results

Every figure comes from the release 1.2 run of commit 9a51eab (Release 1.2, runs/release_1_2.rst):
sign-off figures from the sign-off command's report, recorded in runs/signoff.csv, and the others from
the same run's own checks. The layout of that run is byte for byte build G of the release record.

| target | specification | measured | check |
|---|---|---|---|
| setup, func and shift, SS/TT/FF, extracted | no negative slack | +143.0 ps at SS, +260.1 ps at TT, +317.6 ps at FF (func); release 1.1: +136.6 ps at SS | sign-off, slack |
| hold, func and shift, SS/TT/FF, extracted | no negative slack | +8.5 ps at FF, +16.3 ps at TT, +26.5 ps at SS; release 1.1: +6.2 ps at FF | sign-off, slack |
| port skew, clock slew | 58.8 ps; 60 ps | 21.1 ps (core_clk, SS); 46.0 ps | sign-off, clocks |
| clock insertion and skew at the registers | measured by own script | core_clk at SS 185.0 to 226.2 ps, mean 206.1 ps, skew 41.2 ps | clock report |
| lookup rate, four ports hitting | at least 99 per 100 cycles | 100 | sign-off, bench |
| hit latency | at most 5 cycles | 4 | sign-off, bench |
| through-bus latency | exactly 2 cycles | 2 | sign-off, bench |
| cells | about 48,000 | 46,303 synthesized, 46,177 without buffers and ties (WALKERS 24) | sign-off, size |
| outline | about 1.5:1 at 50% utilization, fixed at RTL freeze | 198.396 x 133.920 um die (26,569 um2, 1.481:1) fixed in the settings; the netlist fills 49.7% of the core, 53.6% routed | outline derivation, floorplan check, sign-off goals |
| static IR drop | at most 3% per rail | 1.45% VDD, 1.20% VSS | sign-off, ir |
| power, workload at TT | reported | 51.6 mW (macros 37.4 mW at their budget; release 1.1: 51.3 mW) | sign-off, power |
| SLVT share | at most 35% of cells | 6.4% of 57,559 cells (LVT 10.2%, RVT 83.4%) | Vt-mix check |
| DRC | no class of error beyond a stock block's | no judged marker in the run's 56 windows; the flow's deck on the other 224 windows found none in a judged rule, so all 280 windows are checked (ACTIVE.LUP.1, counted there, is checked over the whole die below) | sign-off, drc; drc-rest |
| latch-up, ACTIVE.LUP.1 over the whole die | no marker | none; every device within 12.4 um of a tap of its well or substrate | drc-latchup |
| LVS | clean | passed (metal traced to cell pins; the kit has no LVS deck) | sign-off, lvs |
| coverage | 90% of lines and branches | 99.1% lines, 98.9% branches | sign-off, coverage (also in CI) |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 (survivor 102 equivalent in function mode, asserted by the walker check) | sign-off, mutants; walker check |
| scan | 16 chains, chain 15 on cfg_clk alone | 15 chains of 739 to 740 flops, chain 15 of 84, all shifted at 100 MHz | scan shift simulation |
| RC correlation, per layer | within 5% of extraction | every layer within 3.9% except M7 capacitance, -5.0% on 27,817 um (4.5% of the signal wire) on the released layout (**open**) | rc-check, rc-layers-final |
| RC correlation, global-route slack | within 25 ps on the 200 worst endpoints | 1 of 200 beyond 25 ps (l1_3_rsp_ppn[26], -33.1 ps), mean -4.8 ps (**open**; release 1.1: 10, mean -13.0 ps) | rc-check |
| stage margins | no stage more than 20 ps better than sign-off | at most -5.2, -8.5 and +9.5 ps on the databases of placement, the clock tree and global route, with margins of 65, 20 and 10 ps | margin-check |
| timing models | agree with flat timing (5 ps or 2%) | all 17,262 comparisons within 0.9 ps at SS, TT and FF | views-timing |
| global route | no overflow | none short of tracks; 2 gcell edges over the adjusted capacity | global route log |
| hold delay cells | only where needed | 2,950 cells, 214.1 um2 (release 1.1: 2,528, 175.9 um2), 1,713 of them on paths from input ports | hold-buffers |

## Status

Closed:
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
- `make signoff` from a clean checkout: SIGNOFF PASS from the sign-off command; every own check and
  failing case passes except `rc-check` and `rc-layers-final`, as listed in the release record.
- `make views`: GDS, an abstract open on M8 and M9, Liberty for SS, TT and FF, netlist, SPEF, and a
  self-contained SDC for each mode, checked against the final DEF and the constraints, and the timing
  models against flat timing.
- DRC over the whole die: the flow's deck runs on every window that the sign-off run did not draw
  (`make drc-rest`), and the latch-up rule, whose 30 um reach passes a window's halo, runs alone over the
  whole die (`make drc-latchup`). Neither found a marker in a rule that the sign-off command judges.

Open:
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
- Timing, power and drop that rest on the SRAM macros are estimates: the kit gives them a typical view
  and no layout.

## Use

Test command: `make ci`

| command | does |
|---|---|
| `make ci` | what CI runs: lock, design, bench, mutant and coverage checks of the sign-off command, the flow through placement, equivalence of the placed netlist with the RTL, the early sign-off run on the placed DEF, and the floorplan check with its failing case |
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
| scripts/ | the project's own checks and the generators of the RC, length and margin tables |
| signoff/ | sign-off configuration, locked limits and the pending list |
| doc/ | specification, interface, plan review, integration, flow reference |
| runs/ | run table, run records and the sign-off record (runs/signoff.csv) |
