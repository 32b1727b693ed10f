# Hohoe-PTW

Hohoe-PTW is the fragment-aware L2 TLB and page-table walker of one shader engine of a graphics
processor. Four L1 TLB ports send 36-bit virtual page numbers with a context and a tag, and get back a
28-bit physical page number, permissions and a fragment size. Translations of 4 KB, 64 KB and 2 MB are
kept in six 256x64 SRAMs, directory entries in a walk cache of two 128x64 SRAMs, and misses are merged
and walked by 24 walkers over an AXI4 read port. The block also carries the neighbouring L2 slice's
576-bit read-return bus from its west edge to its east edge through two register stages. It is built on
ASAP7 for core_clk at 850 MHz at the SS corner, and is hardened as one level, `hohoe_ptw`.

![placed layout](doc/images/hohoe_ptw_placed.png)

The block is **not signed off**. The RTL, testbench, constraints and flow through placement are in
place and run in CI. Clock tree, routing, GDS and the whole sign-off run are open (see Status).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core_clk at SS, placed setup slack | no worse than -59 ps before the first full pass | +129.2 ps | placement, WALKERS 24 (runs/placement.rst), commit 701361b |
| lookup rate, four ports hitting | at least 99 per 100 cycles | 100 | bench workload run (`make bench`), commit 6cb1e91 |
| hit latency | at most 5 cycles | 4 | bench workload run, commit 6cb1e91 |
| through-bus latency | exactly 2 cycles | 2 | bench workload run, commit 6cb1e91 |
| cells | about 48,000 (ceiling 96,000) | 45,716 at synthesis | walker-count synthesis (runs/sizing.rst), commit 2cebb05 |
| outline | 1.5:1 at 50% utilization | 197.7 x 133.9 um die, 49.6% at floorplan | placement, WALKERS 24, commit 701361b |
| setup and hold, every mode and corner, extracted | no negative slack | not run yet | |
| static IR drop | at most 3% per rail | not run yet | |
| SLVT share | at most 35% of cells | 1.1% at a trial placement (WALKERS 16) | flow front-end trial, not recorded in runs/ |
| DRC, LVS | clean | not run yet | |

## Status

Closed:
- Specification (doc/plan.rst), interface description (doc/interface.rst), plan review table
  (doc/design_review.rst) and integration note (doc/integration.rst).
- RTL at full size with WALKERS set to 24 from the first synthesis; the self-checking testbench with
  twelve runs passes in the sign-off command's bench check.
- Constraints for the func and shift modes; technology set-up generated from the installed kit.
- Flow through floorplan, power grid, scan swap and stitch (16 chains, chain 15 on cfg_clk alone),
  placement; floorplan check with a failing case.

Open (also in signoff/pending where sign-off judges them):
- Clock trees, routing, GDS, ECO stage, hand-off views (`make views`) and the whole sign-off run.
- Mutants and coverage: being measured; RTL freeze follows coverage.
- Protocol model (`make model`): written, results not yet recorded.
- The project's own sign-off scripts (scan shift simulation, four-state simulation, Vt mix, RC
  correlation, stage margins, IR) are not written yet.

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
