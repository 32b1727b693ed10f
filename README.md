# Hohoe-PTW

Hohoe-PTW is the fragment-aware L2 TLB and page-table walker of one shader engine of a graphics
processor. Four L1 TLB ports send 36-bit virtual page numbers with a context and a tag, and get back a
28-bit physical page number, permissions and a fragment size. Translations of 4 KB, 64 KB and 2 MB are
kept in six 256x64 SRAMs, directory entries in a walk cache of two 128x64 SRAMs, and misses are merged
and walked by 24 walkers over an AXI4 read port. The block also carries the neighbouring L2 slice's
576-bit read-return bus from its west edge to its east edge through two register stages. It is built on
ASAP7 for core_clk at 850 MHz at the SS corner, and is hardened as one level, `hohoe_ptw`.

![routed layout](doc/images/hohoe_ptw_routed.png)

The block is **not signed off**. The RTL, testbench, constraints and the flow from synthesis to GDS
are in place, CI runs the checks up to placement, and the first whole sign-off run left two open items:
a hold miss of 1.2 ps at the FF corner, since fixed in the ECO stage and passed in a partial run, and
105 M6 width markers in the power grid, which stay open (signoff/pending, runs/first_signoff.rst).

## Targets and results

Figures of the whole sign-off run come from the layout of commit 13b5962 with the stage scripts of
commit f198bce (runs/first_signoff.rst); bench figures from the CI run of commit 4fee4fa.

| target | specification | measured | run |
|---|---|---|---|
| setup, func and shift, SS/TT/FF, extracted | no negative slack | +76.6 ps at SS, met at every corner | whole sign-off run |
| hold, func and shift, SS/TT/FF, extracted | no negative slack | -1.2 ps at FF in the whole run; +5.9 ps at FF after the ECO margin fix | whole sign-off run; partial run of the fixed ECO stage (commit 3ba9bb4) |
| placed setup slack at SS | no worse than -59 ps | +116.9 ps | first full pass |
| lookup rate, four ports hitting | at least 99 per 100 cycles | 100 | bench workload run |
| hit latency | at most 5 cycles | 4 | bench workload run |
| through-bus latency | exactly 2 cycles | 2 | bench workload run |
| cells | about 48,000, ceiling 96,000 | 46,186 synthesized (WALKERS 24) | whole sign-off run, size check |
| outline | about 1.5:1, 50% utilization | 198.4 x 133.9 um die (1.48:1), 49.6% at floorplan, 53.9% final | own outline check |
| static IR drop | at most 3% per rail | 1.76% (12.3 mV) | whole sign-off run, ir check |
| SLVT share | at most 35% of cells | 0.7% | own Vt-mix check on the final netlist |
| DRC | no class of error beyond a stock block's | 105 M6.W.2 markers | whole sign-off run (open) |
| LVS | clean | passed (metal traced to cell pins; the kit has no LVS deck) | whole sign-off run |
| coverage | 90% of lines and branches | 99.1% lines, 98.9% branches | CI |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | CI |
| scan | 16 chains, chain 15 on cfg_clk alone | 15 chains of 739 to 740 flops, chain 15 of 84, all shifted | own scan shift simulation |
| RC correlation, stage margins | within 5% and 25 ps; 20 ps | not run yet | |

## Status

Closed:
- Specification (doc/plan.rst), interface description (doc/interface.rst), plan review table
  (doc/design_review.rst), integration note (doc/integration.rst) and protocol model (doc/protocol_model.rst).
- RTL at full size with WALKERS set to 24 from the first synthesis (runs/sizing.rst); the self-checking
  testbench with twelve runs, mutants and coverage pass in CI.
- Constraints for the func and shift modes; technology set-up generated from the installed kit.
- Flow from synthesis to GDS, one script a stage, with an ECO stage on the routed database.
- Own checks of the final layout: scan shift simulation, four-state simulation, Vt mix, outline
  (`make checks`, each seen to fail on its bad case with `make checks-bad`).

Open:
- The M6 width markers of the power grid, in signoff/pending with their cause. The hold fix has passed
  only a partial sign-off run, and the whole run has not been repeated.
- RC correlation against extraction, the stage-margin table, the hand-off views (`make views`) and RTL
  freeze are not done.
- One control mutant of the default draw survives (walker 8's table PPN on a root-level walk-cache
  miss, which reloads a value the register already holds), and two general ones of the second draw; no
  test can see them, since each only rewrites a register that nothing reads before it is written again.
- The miss queue's two assertions fire in an RTL run that starts every flop at one, before reset has
  acted. Netlists carry no assertions, and runs from zero and random starts pass.
- Synthesis's own timing estimate meets 1176 ps by 3 ps only; the layout has more margin.

## Use

Test command: `make ci`

| command | does |
|---|---|
| `make ci` | what CI runs: lock, design and bench checks of the sign-off command, the flow through placement, equivalence of the placed netlist with the RTL, the early sign-off run on the placed DEF, and the floorplan check with its failing case |
| `make synth`, `make floorplan`, `make pdn`, `make place`, `make picture` | flow stages; each is redone when its inputs' content changes |
| `make bench` | the testbench's twelve runs through the sign-off command |
| `make equiv` | equivalence of the flow's last netlist with the RTL |
| `make model` | the protocol model check (outside CI) |
| `make signoff` | the whole sign-off run |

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
| flow/ | technology set-up generator and one Tcl script per layout stage |
| tools/ | the make include, synthesis script and equivalence jobs of the tools in use |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits and the pending list |
| doc/ | specification, interface, plan review, integration |
| runs/ | run table and run records |
