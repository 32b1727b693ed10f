# Hohoe-PTW

Hohoe-PTW is the fragment-aware L2 TLB and page-table walker of one shader engine of a graphics
processor. Four L1 TLB ports send 36-bit virtual page numbers with a context and a tag, and get back a
28-bit physical page number, permissions and a fragment size. Translations of 4 KB, 64 KB and 2 MB are
kept in six 256x64 SRAMs, directory entries in a walk cache of two 128x64 SRAMs, and misses are merged
and walked by 24 walkers over an AXI4 read port. The block also carries the neighbouring L2 slice's
576-bit read-return bus from its west edge to its east edge through two register stages. It is built on
ASAP7 for core_clk at 850 MHz at the SS corner, and is hardened as one level, `hohoe_ptw`.

![routed layout](doc/images/hohoe_ptw_routed.png)

The sign-off command passes on the layout rebuilt from a clean checkout: `make signoff` on commit
a71c299 ended with **SIGNOFF PASS** over both modes and all three corners, record check included, and
rebuilt the layout of the recorded run on a9541d3 byte for byte (runs/release_signoff.rst). The block
is **not signed off as a whole**, because one of the project's own checks still fails: the RC
correlation with extraction (signoff/pending, `rc_correlation`). The RTL is frozen as of commit ec47f3d
(the specification, RTL freeze).

## Targets and results

Sign-off figures come from the release run of commit a9541d3 (runs/release_signoff.rst, recorded in
runs/signoff.csv), and own-check figures from the same run's `make signoff`. The second release run,
on commit a71c299, gave the same figures on the same layout.

| target | specification | measured | run |
|---|---|---|---|
| setup, func and shift, SS/TT/FF, extracted | no negative slack | +148.9 ps at SS, met at every corner | release run, slack |
| hold, func and shift, SS/TT/FF, extracted | no negative slack | +9.0 ps at FF | release run, slack |
| port skew, clock slew | 58.8 ps; 60 ps | 13.5 ps (core_clk, SS); 47 ps (TT) | release run, clocks |
| clock insertion and skew at the registers | measured by own script | core_clk at SS 186.2 to 217.2 ps, skew 31.1 ps | release run, clock report |
| lookup rate, four ports hitting | at least 99 per 100 cycles | 100 | release run, bench |
| hit latency | at most 5 cycles | 4 | release run, bench |
| through-bus latency | exactly 2 cycles | 2 | release run, bench |
| cells | about 48,000 | 46,292 synthesized, 46,171 without buffers and ties (WALKERS 24) | release run, size |
| outline | about 1.5:1 at 50% utilization, fixed at RTL freeze | 198.396 x 133.920 um die (1.481:1), 52.0% placed, 53.9% final | release run, outline check |
| static IR drop | at most 3% per rail | 1.45% VDD, 1.19% VSS | release run, ir |
| power, workload at TT | reported | 51.5 mW | release run, power |
| SLVT share | at most 35% of cells | 0.8% | release run, Vt-mix check |
| DRC | no class of error beyond a stock block's | no judged marker | release run, drc |
| LVS | clean | passed (metal traced to cell pins; the kit has no LVS deck) | release run, lvs |
| coverage | 90% of lines and branches | 99.1% lines, 98.9% branches | release run, coverage (also in CI) |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 | release run, mutants (also in CI) |
| scan | 16 chains, chain 15 on cfg_clk alone | 15 chains of 739 to 740 flops, chain 15 of 84, all shifted at 100 MHz | release run, scan shift simulation |
| RC correlation, per layer | within 5% of extraction | M2 to M7 and V1 to V6 within 5% but M5 capacitance (6.1%) | release run, rc-check (**open**) |
| RC correlation, global-route slack | within 25 ps on the 200 worst endpoints | 47 of 200 beyond 25 ps, mean -13.8 ps | release run, rc-check (**open**) |
| stage margins | no stage more than 20 ps better than sign-off | at most +10.2 ps (global route) with margins of 355, 110 and 10 ps | release run, margin-check |
| global route | no overflow | none short of tracks; 1 gcell edge over the adjusted capacity | release run, global route log |

## Status

Closed:
- Specification (doc/plan.rst) with the outline and band heights set at RTL freeze from the frozen
  netlist, interface description, plan review table, integration note with the hand-off views, and
  protocol model.
- RTL frozen at 24 walkers; testbench, mutants and coverage pass in CI and in the release run.
- Constraints for func and shift; technology set-up generated from the kit with an RC table fitted to
  this block's extraction.
- Flow from synthesis to GDS, one script a stage, with scan, clock trees, routing on M1 to M7, an ECO
  stage and the GDS merge; the power grid with M7 straps clears the M6 width rule.
- `make signoff` from a clean checkout: SIGNOFF PASS from the sign-off command, and the own checks
  (scan shift and four-state simulation, Vt mix, outline, clock report, floorplan, stage margins,
  views), each seen to fail on its bad case.
- `make views`: GDS, LEF, Liberty for SS, TT and FF (one corner a session, no driving cell), netlist,
  SPEF, SDC.

Open:
- RC correlation (`rc_correlation` in signoff/pending): the global-route estimate stays more than 25 ps
  from extracted slack on 47 of the 200 worst endpoints, and a layer table fitted to one layout moves
  by more than 5% on M5 to M7 from one layout to the next. Three attempts are recorded in
  runs/rc_correlation.rst.
- The stage margins (355 ps at placement, 110 ps after the tree) do not settle from run to run,
  because the tree stage's repair gives back the slack that placement gains; the margin check passes.
- In the first release run the floorplan check failed on a tracing fault of the check itself (chains
  through inverter pairs); it was fixed in commit 3b443b5 and passed in the second release run.
- One control mutant survives (walker 8's table PPN on a root-level walk-cache miss, which reloads a
  value the register already holds).
- The router's hold repair pads ends that already meet their margin, and the scan-enable tree and port
  buffering are set up in the clock-tree stage rather than at placement.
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
| `make drc-windows` | further draws of the sign-off command's DRC check, seed after seed, and the windows that they covered |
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
