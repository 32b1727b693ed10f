# Hohoe-PTW

Hohoe-PTW is the fragment-aware L2 TLB and page-table walker of one shader engine of a graphics
processor. Four L1 TLB ports send 36-bit virtual page numbers with a context and a tag, and get back a
28-bit physical page number, permissions and a fragment size. Translations of 4 KB, 64 KB and 2 MB are
kept in six 256x64 SRAMs, directory entries in a walk cache of two 128x64 SRAMs, and misses are merged
and walked by 24 walkers over an AXI4 read port. The block also carries the neighbouring L2 slice's
576-bit read-return bus from its west edge to its east edge through two register stages. It is built on
ASAP7 for core_clk at 850 MHz at the SS corner, and is hardened as one level, `hohoe_ptw`.

![routed layout](doc/images/hohoe_ptw_routed.png)

This README describes **release 1.1** of `hohoe_ptw`, commit d4e07cc: the routed block with its
abstract and timing models, and the flow that rebuilds it from a clean checkout. Its layout is byte for
byte that of release 1.0 (commit f1917fb). Release 1.1 brings timing models that agree with flat timing,
and runs the flow's DRC deck on every window of the die that the sign-off command's draw leaves out.
`make signoff` on an empty clone of d4e07cc rebuilt the layout from synthesis to GDS and ended with
**SIGNOFF PASS** from the sign-off command over both modes and all three corners (Release 1.1,
runs/release_1_1.rst). The block is **not signed off as a whole**, because one of the project's own
checks fails on it: global-route slack against extracted slack (`rc_correlation` in signoff/pending).
The sign-off command's DRC check cannot draw every window of the die, which stands in signoff/pending as
a fault of the command (`drc_windows`), and the project's own run of the deck on the other windows passes.
The sign-off command's release bars passed on the same build (29 checks), since it does not judge these
two items under the project's own keys.
Later commits change only documents and records. The RTL is frozen as of commit ec47f3d (the
specification, RTL freeze).

## Targets and results

Every figure comes from the release 1.1 run of commit d4e07cc (Release 1.1, runs/release_1_1.rst):
sign-off figures from the sign-off command's report, recorded in runs/signoff.csv, and the others from
the same run's own checks. The layout of that run is byte for byte closure build 5 and release 1.0
(Closure builds).

| target | specification | measured | check |
|---|---|---|---|
| setup, func and shift, SS/TT/FF, extracted | no negative slack | +136.6 ps at SS, +250.6 ps at TT, +311.1 ps at FF (func) | sign-off, slack |
| hold, func and shift, SS/TT/FF, extracted | no negative slack | +6.2 ps at FF, +15.5 ps at TT, +22.4 ps at SS | sign-off, slack |
| port skew, clock slew | 58.8 ps; 60 ps | 16.5 ps (core_clk, SS); 42.4 ps | sign-off, clocks |
| clock insertion and skew at the registers | measured by own script | core_clk at SS 195.7 to 228.9 ps, mean 212.9 ps, skew 33.3 ps | clock report |
| lookup rate, four ports hitting | at least 99 per 100 cycles | 100 | sign-off, bench |
| hit latency | at most 5 cycles | 4 | sign-off, bench |
| through-bus latency | exactly 2 cycles | 2 | sign-off, bench |
| cells | about 48,000 | 46,303 synthesized, 46,177 without buffers and ties (WALKERS 24) | sign-off, size |
| outline | about 1.5:1 at 50% utilization, fixed at RTL freeze | 198.396 x 133.920 um die (26,569 um2, 1.481:1) fixed in the settings; the netlist fills 49.7% of the core, 52.2% placed, 53.4% routed | outline derivation, floorplan check, sign-off goals |
| static IR drop | at most 3% per rail | 1.45% VDD, 1.20% VSS | sign-off, ir |
| power, workload at TT | reported | 51.3 mW (macros 37.4 mW at their budget) | sign-off, power |
| SLVT share | at most 35% of cells | 6.1% of 57,185 cells (LVT 9.7%, RVT 84.2%) | Vt-mix check |
| DRC | no class of error beyond a stock block's | no judged marker in the run's 56 windows; the flow's deck on the other 224 windows found none in a judged rule, so all 280 windows are checked (18 further seeds of the sign-off check drew 234 of 280, none judged) | sign-off, drc; drc-rest; DRC draws |
| LVS | clean | passed (metal traced to cell pins; the kit has no LVS deck) | sign-off, lvs |
| coverage | 90% of lines and branches | 99.1% lines, 98.9% branches | sign-off, coverage (also in CI) |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 (survivor 102 equivalent in function mode, asserted by the walker check) | sign-off, mutants; walker check |
| scan | 16 chains, chain 15 on cfg_clk alone | 15 chains of 739 to 740 flops, chain 15 of 84, all shifted at 100 MHz | scan shift simulation |
| RC correlation, per layer | within 5% of extraction | every signal layer within 5% (M7 capacitance -3.9% at most) | rc-check |
| RC correlation, global-route slack | within 25 ps on the 200 worst endpoints | 10 of 200 beyond 25 ps, mean -13.0 ps (**open**) | rc-check |
| stage margins | no stage more than 20 ps better than sign-off | at most +18.5 ps (clock tree) on the final layout's cells, with margins of 50, 10 and 25 ps | margin-check |
| timing models | agree with flat timing (5 ps or 2%) | all 17,262 comparisons within 0.8 ps (release 1.0: 82 beyond, all pessimistic, up to 18.5 ps) | views-timing |
| global route | no overflow | none short of tracks; 3 gcell edges over the adjusted capacity | global route log |
| hold delay cells | only where needed | 2,528 cells, 175.9 um2 (3,813 before release 1.0) | hold-buffers |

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
- Repairs after placement change only the cells of failing paths, and hold repair pads only the ends
  that miss the margin (3,813 delay cells before, 2,528 now).
- Stage margins of 50, 10 and 25 ps, measured on the final layout's cells and explained by cause, moved
  by 5 ps at most from build to build (Closure builds).
- Layer RC table within 5% of extraction on every signal layer of the release layout, after three
  rounds of refitting; the clock nets have their own rows and length factors at global route.
- `make signoff` from a clean checkout: SIGNOFF PASS from the sign-off command; every own check and
  failing case passes except `rc-check`, as listed in the release record.
- `make views`: GDS, an abstract open on M8 and M9, Liberty for SS, TT and FF, netlist, SPEF, and a
  self-contained SDC for each mode, checked against the final DEF and the constraints. The timing models
  agree with flat timing within 0.8 ps at every port and corner, since the router's timer now takes each
  input of a gate alone when it writes them, as OpenSTA does (Timing models against flat timing,
  runs/views_timing.rst).
- DRC over the whole die: the flow's deck runs on every window that the sign-off run did not draw
  (`make drc-rest`) and found no marker in a rule that the sign-off command judges (DRC over the whole
  die, runs/drc_windows.rst).

Open:
- Global-route slack (`rc_correlation` in signoff/pending): 10 of the 200 worst endpoints stay more
  than 25 ps from extracted slack after four attempts. The clock arrivals now agree, and the rest is
  the estimate's cell loads (RC correlation and stage margins, runs/rc_correlation.rst).
- The sign-off command's DRC draw (`drc_windows` in signoff/pending, a fault of the command): its draw
  follows the windows' standard cells, and 18 further seeds drew 234 of the 280 windows; 27 of the 28
  windows without a cell were never drawn. The project's own run of the flow's deck stands in for the
  rest. ACTIVE.LUP.1, whose reach of 30 um passes a window's halo, is counted and not judged there.
- Each stage's own database, judged before later stages add hold delay cells, reads up to 96 ps better
  than extraction on 73 of the 200 worst endpoints (the L1 ingress registers); the margin check judges
  the final layout's cells (Closure builds, Stage margins).
- The layer table met M7 within 5% on the release layout and missed it by 0.9 points on the next build,
  where M7 carries under 5% of the signal wire.
- The router's layout stages time two inputs of a gate that carry one net as switching together, which
  the sign-off command does not; the layout's figures are the command's.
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
| `make rc-check`, `make margin-check` (and `-bad`) | RC correlation with extraction, and the stage margins on the final layout's cells; `make rc-table` (with `RC_TABLE_POOL`), `make rc-gr-lengths` and `make stage-margins` (with `MARGIN_POOL`, builds kept by `make margin-keep`) regenerate the committed tables, and `make stage-shift` splits each stage's shift into clock, wire and cells |
| `make drc-rest`, `make drc-rest-bad` | the flow's DRC deck on every window that the last sign-off run did not draw, and its failing case |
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
