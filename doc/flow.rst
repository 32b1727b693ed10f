Hohoe-PTW flow
==============

The flow takes ``hohoe_ptw`` from the frozen RTL to a merged GDS and the hand-off views on ASAP7, at
core_clk 1176 ps at the SS corner. The block is hardened as one level with eight SRAM macros, and every
layout stage is one Tcl script in flow/ that reads the database of the stage before it and writes its own.
make drives the stages and redoes one only when the content of its inputs changes. The layout scripts and
the constraints keep to OpenROAD's commands and variables. The tool that runs each step, and its version,
is listed in the tool table in tools/ (Tools).

Stages
------

Layout stages write into build/layout/, with their log as ``STAGE.log`` and their reports in
build/layout/reports/. make fails a layout stage, and deletes what it wrote, when its log shows a
constraint that matches no object.

.. list-table::
   :header-rows: 1
   :widths: 18 14 22 22 24

   * - Stage
     - Target
     - Script
     - Reads
     - Checkpoint
   * - technology set-up
     - ``make tech``
     - flow/tech/generate.tcl
     - the installed kit, flow/tech/rc_table.csv
     - build/tech/
   * - synthesis
     - ``make synth``
     - the synthesis script in tools/
     - RTL listed in design.json, constraints/func.sdc, build/tech/
     - build/synth/hohoe_ptw.v and .sdc
   * - floorplan and scan swap
     - ``make floorplan``
     - flow/floorplan.tcl, flow/scan_swap.tcl
     - synthesized netlist, flow/settings.tcl, flow/unit_areas.csv
     - floorplan.odb, floorplan.def
   * - power grid
     - ``make pdn``
     - flow/pdn.tcl
     - floorplan.odb
     - pdn.odb, pdn.def
   * - placement and scan stitching
     - ``make place``
     - flow/place.tcl, flow/scan_stitch.tcl
     - pdn.odb, constraints, flow/stage_margins.tcl
     - place.odb, place.def, place.v
   * - clock tree
     - ``make cts``
     - flow/cts.tcl
     - place.odb, constraints, flow/stage_margins.tcl
     - cts.odb, cts.def
   * - global route
     - ``make global_route``
     - flow/global_route.tcl
     - cts.odb, flow/stage_margins.tcl, flow/gr_length_table.csv
     - global_route.odb, global_route.def, global_route.guide
   * - detailed route
     - ``make detail_route``
     - flow/detail_route.tcl
     - global_route.odb
     - detail_route.odb, detail_route.def, detail_route.spef
   * - ECO
     - ``make eco``
     - flow/eco.tcl
     - detail_route.odb
     - eco.odb, eco.def, one SPEF a round
   * - finish and GDS merge
     - ``make finish``
     - flow/finish.tcl, flow/merge_gds.py
     - eco.odb, the kit's cell GDS
     - final.odb, final.def, final.v, final.gds
   * - views
     - ``make views``
     - flow/views.mk, flow/views_abstract.tcl, flow/views_liberty.tcl
     - final.odb, final.gds, constraints
     - build/views/

Every layout stage sources flow/settings.tcl, where the settings are arranged by stage, and the
generated build/tech/tech.tcl. Figures quoted for a stage below come from the release run of commit
a9541d3 (Whole sign-off from a clean checkout), unless another run is named.

Synthesis
~~~~~~~~~

Synthesis maps the RTL onto the slow-corner libraries against constraints/func.sdc. LVT cells carry the
logic and the registers, SLVT is taken only on late paths, and RVT is read only for the kit clock gate
that ``hohoe_clock_gate`` instantiates. The cells of build/tech/dont_use_synthesis.txt are barred.
Registers keep the names and polarity of the RTL and are neither merged nor dropped, so that the
equivalence check and the sign-off command's RTL check pair them by name. The instantiated clock gates are
kept. Synthesis reads the wire values of build/tech/rc.tcl, so a new RC table runs it again. The
constraints written beside the netlist are a copy of constraints/func.sdc. ``make equiv`` proves the
synthesized netlist, or the one named in ``EQUIV_NETLIST``, against the RTL.

Floorplan and scan swap
~~~~~~~~~~~~~~~~~~~~~~~

The die and core are fixed figures in flow/settings.tcl, a 198.396 x 133.920 um die with the core
1.08 um inside it on every side. They were set at RTL freeze from the area of the frozen netlist
(the specification, Floorplan). The stage measures the area of the netlist it reads again, flops at the
size of their scan twins, and fails when the fixed core would be filled more than the tolerance away
from the aimed 50%. The derivation of the outline from that area is kept only as this check.

The stage then decides the following.

- Routing tracks, with seven M2 tracks to a 0.27 um row.
- The three TLB pairs in the macro band, spaced evenly between the through-bus fences, and the walk-cache
  pair at the centre of the south band. Origins are on the 2.16 um grid, and every macro gets a 1.08 um
  halo.
- The height of the south band against the north band, in the ratio of the units' synthesized area in
  flow/unit_areas.csv.
- The pins, in groups by edge. Pins alternate between the two layers of their edge, keep 8 um from the
  corners, skip tracks under power straps, and take under a quarter of any layer's tracks.
- Two exclusive regions 8 um wide along the west and east core edges, each of which must hold exactly
  the 576 registers of one through-bus stage.
- Tap cells every 25 um, also used as end caps.

flow/scan_swap.tcl replaces every flop that has a scan twin with the twin under the same name, with
scan_en on its SE pin. The kit's scan flops drive QN only, so a flop that drove Q gets an inverter behind
QN. In the release run 11,183 flops were swapped, and the four first stages of the reset synchronizers
and the 94 clock gates stayed as they were.

Power grid
~~~~~~~~~~

flow/pdn.tcl builds the core grid from flow/settings.tcl: rails on M1 and M2 along the rows, and strap
pairs on M5 to M9. Each layer is joined only to the next, with a wider cut pitch between M6 and M7 and
between M8 and M9. M8 and M9 get the resistance of the kit's extraction rules, since the technology LEF
gives them none. A second grid drops vias from the M5 straps onto the macros' M4 supply bars. The M9
straps are the block's supply pins. The grid is derived in the specification (Power grid).

Placement and scan stitching
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Placement adds its stage margin to the setup uncertainty of core_clk and times each clock gate's clock
pin early by its measured advance (RC correlation and stage margins, below). The density target is the
share of the room beside the macros that the movable cells need, plus 0.10 of headroom, and not above
0.9. A stock target would pack the cells into part of the core. Global placement is timing driven.

flow/scan_stitch.tcl then stitches 16 chains by location. The core_clk flops are cut into 15 strips by
x, and each chain runs south down the west half of its strip and back north up the east half, so both
of its ends are near the scan pins on the north edge. Chain 15 holds the cfg_clk flops alone. No chain
starts or ends on a synchronizer's first stage, and the core chains must be within 10% of each other in
length. The tie cell that the RTL drives each scan_out with is removed. The scan_en tree is built here,
because the functional constraints hold scan_en at 0 and repair leaves such a net alone. Each leaf
buffer (BUFx4_ASAP7_75t_R) drives up to 24 scan enable pins and each trunk buffer (BUFx8_ASAP7_75t_R)
up to 8 buffers. A trunk buffer with 24 loads spread over the die drove them at 329 ps, over the 320 ps
slew limit. The tree is protected against the later repair, and the ports are buffered, at this stage.

Repair follows on placement estimates, then legal placement. The stage fails when a supply pin is open or
an endpoint is unconstrained. It reports the worst setup path of each interface class in
place_classes.rpt and writes place.v, which CI proves against the RTL and the early sign-off run reads.

Clock tree
~~~~~~~~~~

The clock tree stage adds its own stage margin. The macros' clock pins are taken off the clock before the
tree is built, because the tree builder would give them a tree of their own that reached them well before
the registers. The trees are built from the set-up's clock buffers with BUFx16f_ASAP7_75t_L at the root,
a skew bound of 40 ps, a slew bound of 60 ps, clusters of 30 sinks and a half non-default rule, with
clock wire priced at M5's values. A gate that drives ten registers or fewer without a tree cell gets one
buffer. Each macro clock pin then gets a copy of the nearest leaf buffer of its clock, fed from that
buffer's input, so that it sees about the latency of the registers beside it. With propagated clocks the
stage repairs slew and capacitance, setup, and hold with a 10 ps margin.

In the release run the tree stage also kept the 585 cells of the scan_en tree from repair and added 1,998
port buffers. It inserted 1,756 hold buffers, and the global-route stage 1,995 more. Hold repair is
being narrowed to the ends that need it.

Global route
~~~~~~~~~~~~

Signals are routed on M2 to M7 and clocks on M4 to M7. M2 and M3 give up 25% of their tracks to pin
access and the layers above 10% to vias. The estimate after the first route scales each layer's values
by its routed length over its global-route length (flow/gr_length_table.csv), and clock nets get an RC
estimate of their own. Setup and hold (10 ps margin) are repaired on the global routes with incremental
routing. A full route of the repaired netlist then clears the edges that the incremental update leaves
over the adjusted capacity, and the remaining ones are counted. The set-up's layer values are put back
before each route and before the database is written, because both routers read the layer values of the
database. The kit has no antenna rules and no diode cell, so antennas are only checked. The stage fails
when setup is worse than -25 ps or hold is negative.

Detailed route
~~~~~~~~~~~~~~

The router routes M2 to M7 and writes its violations to detail_route_drc.rpt. The fill cells of the
set-up are placed in every threshold flavour that the libraries hold, because a gap needs the implant of
its neighbours. The database is written before extraction, since extraction drops the router's patches.
Extraction uses the kit's rules, with the cut resistances of the platform's RC script (6.3 to 17.2 ohm)
in place of the set-up's estimate, as sign-off does. Setup and hold are reported on the extracted wires
at SS and FF.

ECO
~~~

The ECO stage runs up to three rounds while setup is negative, an end is short of its hold margin or an
electrical limit is broken. The hold margin is 10 ps, because the router's extraction read hold up to
4 ps better than sign-off's on short nets. Ends behind an input port keep 15 ps, because their reference
register, picked in a session with both corners, arrives 4 ps later at FF than in sign-off's sessions of
one corner each. A round puts one delay cell (the first cell of hold_cells.txt) in
front of each short end that has at least 100 ps of setup slack, moves only new and resized cells,
reroutes the nets they touch, places fill again and extracts anew. A round that leaves a routing
violation stops the stage. In the release run one round added 21 delay cells.

Finish and GDS merge
~~~~~~~~~~~~~~~~~~~~

The finish stage writes final.odb and final.def, and final.v without tap and fill cells. flow/merge_gds.py
reads the DEF in KLayout with the layer map of the platform's technology file, fills each placed cell from
the kit's GDS, and keeps the two memories as empty cells, known by their LEF, because the kit has no
layout for them. It writes no time stamps, so that the same layout streams to the same bytes.

Views
~~~~~

``make views`` writes the hand-off views into build/views/ from final.odb and final.gds: the GDS, a LEF
abstract, the routed netlist and its SPEF, one timing model a corner, each in a session of its own, and
the constraints without their driving cells. ``make views-check`` reads them back. The views and their
use are described in the integration note (Hohoe-PTW integration, Views for chip integration).

Technology set-up
-----------------

flow/tech/generate.tcl reads the installed ASAP7 kit under ``$FLOW_HOME/platforms/asap7`` and
``$PDK_ROOT/asap7`` and writes build/tech/. None of the kit's files is copied into the repository.
flow/tech/tech.mk runs it again when the generator, the RC table, or the names and sizes of the kit's
files change. A file is written only when its content changes, so an unchanged set-up starts no stage.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Contents
   * - tech.tcl
     - File lists, cell choices and layers as ``::tech_*`` variables, then the LEF and Liberty reads for SS and FF and the layer RC
   * - after_link.tcl
     - The dont-use list and the signal and clock wire RC, which need a linked design
   * - lib_ss.txt, lib_tt.txt, lib_ff.txt
     - Liberty files of each corner, LVT, RVT and SLVT, with the two macros last
   * - lef.txt, gds.txt, macro_lib.txt
     - LEF files (technology, cells, macros), cell GDS files, macro Liberty
   * - rc.csv, rc.tcl
     - The RC table as read, and the ``set_layer_rc`` and ``set_wire_rc`` commands made from it
   * - dont_use.txt, dont_use_synthesis.txt, clock_cells.txt, hold_cells.txt
     - The cell lists below

Each list comes from a rule, which the generator checks against the kit. It stops when a pattern
matches no cell, or a named cell is missing from the kit or barred. The counts are those of
``make tech`` at commit 013498f, on the 606 cells of the SS libraries of the three flavours.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - List
     - Rule
     - Cells
   * - dont-use
     - Barred in every stage: DFFHQx4 (no scan twin with a true output, 3), falling-edge flops and their scan twins DFFL and SDFL (24), latches DHL and DLL (18), and fractional drives, whose pins crowd M1 (177). The fractional delay cells HB1xp67 to HB4xp67 stay usable for hold repair.
     - 222
   * - dont-use in synthesis
     - The dont-use list, the scan flops SDFH (12), which the floorplan swaps in, the clock gates ICG (30), used only where instantiated, and the delay cells HB (12), kept for hold repair
     - 276
   * - clock tree
     - BUFx4, BUFx8, BUFx12f and BUFx16f, and CKINVDCx8, x12 and x16, in LVT. BUFx16f is the root buffer.
     - 7
   * - hold fix
     - HB1xp67 to HB4xp67 and BUFx2, in RVT. The ECO stage inserts the first.
     - 5
   * - tie
     - TIEHIx1 and TIELOx1, in LVT
     - 2
   * - tap
     - TAPCELL in LVT, also used as end cap (4,319 placed in the release run)
     - 1
   * - fill
     - FILLERxp5, FILLER and DECAPx1, x2, x4, x6 and x10, named in LVT and placed in every flavour, 21 masters on this kit
     - 7

The router routes signals from M2, because M1 holds the cells' pins, up to M7, and clocks from M4. M8 and
M9 carry only the power grid.

RC correlation and stage margins
--------------------------------

The estimates before routing take their layer values from flow/tech/rc_table.csv, which is fitted to
extractions of this block, and the global-route estimate corrects each layer's length with
flow/gr_length_table.csv. Placement, the clock tree stage and global route each add a measured setup margin
on core_clk from flow/stage_margins.tcl. All three tables are generated by scripts and committed with a
header that names the generator and the layout it was measured on. Their targets are in scripts/rc.mk.
The runs behind the committed tables are recorded in RC correlation and stage margins (the run record).

Extraction
~~~~~~~~~~

Every generator and check starts from an extraction of a routed database (scripts/rc_extract.tcl). It
sets the kit's cut resistances, writes the DEF before extraction, extracts with the kit's rules as the
routed stages do, and lists the worst setup endpoints at SS, 200 by default. An extraction is reused
while it is newer than the database, the set-up and the script.

Layer table
~~~~~~~~~~~

``make rc-table`` extracts detail_route.odb and fits the table (scripts/rc_fit.py). For every signal net
it reads the routed length on each metal layer and the vias on each cut layer from the DEF, and the total
resistance and capacitance from the SPEF. A weighted least-squares fit of the totals against the lengths
and via counts gives ohm/um and fF/um for M2 to M7 and ohm a via for V1 to V6. Each net's squared residual
weighs by the inverse of its length, since the variance of a net's total grows with its length. Clock nets
and nets with a non-default rule are left out. No signal wire lies on M1, so its row carries the rules'
resistance and M2's capacitance, since both layers have the same width and pitch. M8, M9, V7 and V8 carry
only the power grid and keep the kit's values. The signal and clock rows average the metal layers by the
routed length of signal and clock nets and feed ``set_wire_rc``. The fit stops when it is underdetermined,
when a layer or cut has no signal wire, or when a routed net has no parasitics. ``RC_TABLE_POOL`` names
the folders of earlier extractions to fit together with this build's.

Global-route length table
~~~~~~~~~~~~~~~~~~~~~~~~~

``make rc-gr-lengths`` measures each layer's length in the global-route estimate. scripts/rc_gr_lengths.tcl
gives one layer 1 fF/um and every other layer none, and reads each net's capacitance from the estimate as
its length on that layer. scripts/rc_gr_lengths.py divides the routed length of the same signal nets by it,
layer by layer. The global-route stage multiplies each layer's resistance and capacitance by this factor
for its estimate only, and puts the set-up's values back before each route.

Stage margins and clock gate advance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make stage-margins`` times the worst setup endpoints of the extracted final.odb at SS, and the same
endpoints, matched by name, on place.odb (ideal clocks, placement estimate), cts.odb (propagated clocks,
placement estimate, clock wires at M5's values) and global_route.odb (global-route estimate with the
length table), each with the constraints of its stage (scripts/stage_slack.tcl). The shift is the stage
slack less the extracted slack. A stage's margin is its largest shift less the 20 ps allowed, plus 5 ps,
rounded up to 5 ps and never below 0. Because the margins do not settle from run to run, the generator
never sets a margin below the one in the table it replaces. An endpoint missing from a stage, or
unconstrained there, stops the table.

Placement times with ideal clocks, but the clock gates sit high in the tree. ``make rc-clock-gates``
reads the late arrival of core_clk at every register and at each gate's CLK pin on the extracted final
layout, and the advance of a gate is the mean register arrival less its own. The advances are written
into the margin table. Placement gives each gate's CLK pin a latency of minus its advance and its GCLK pin
a latency of 0, so that the gated registers keep the ideal clock.

The margins are being derived again by cause, for the repair that the clock tree stage gives back and for
the clock arrivals, in place of one figure for each stage.

Checks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Target
     - Fails when
   * - ``make rc-check``
     - A fresh fit to this build's detail_route.odb differs from the set-up's table by more than 5% on any wire resistance, capacitance or via of M2 to M7 and V1 to V6, or on the whole design's total resistance or capacitance, or one of the 200 worst endpoints reads more than 25 ps from its extracted slack on global_route.odb, or is not timed there
   * - ``make margin-check``
     - One of the 200 worst endpoints of the extracted final.odb reads more than 20 ps better at placement, after the clock tree or at global route, each with its margin, or is not timed there
   * - ``make rc-check-bad``
     - Passes only when the layer comparison fails on a table with every capacitance 20% high
   * - ``make margin-check-bad``
     - Passes only when the margin check fails on a copy of the table with every margin and advance at 0

Committed tables
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 26 48

   * - Table
     - Generator
     - Measured on
   * - flow/tech/rc_table.csv
     - ``make rc-table``
     - detail_route.odb of layout L2 (commit e22a9b7), 59,541 signal nets
   * - flow/gr_length_table.csv
     - ``make rc-gr-lengths``
     - global_route.odb and detail_route.odb of correlation run 6 (flow of 92f2c79), 59,159 signal nets
   * - flow/stage_margins.tcl
     - ``make stage-margins``
     - final.odb of layout L2, with 94 clock gate advances. The generator asked for 345, 25 and 10 ps, and the floor of the table it replaced gave 355, 110 and 10 ps.

The release run of a9541d3 passed the margin check and failed the RC check on M5 capacitance and on
global-route slack. Both misses stay open in the sign-off command's pending list.

Targets and content stamps
--------------------------

A stage is redone when the content of its inputs changes, not their dates. Each stage keeps a stamp
(build/layout/STAGE.inputs) with the hash of every input and the thread count. The stamp is rewritten
only when it differs, and make compares the stage's database with the stamp's date. The technology
set-up, synthesis, equivalence and the views keep stamps in the same way. A layout copied with its stamps
(``cp -a``) is therefore accepted as it is, and a stage whose upstream database comes out byte for byte
the same is not run.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Target
     - Does
   * - ``make``
     - Builds every stage up to final.gds
   * - ``make STAGE``
     - Builds up to one stage (``synth``, ``floorplan``, ``pdn``, ``place``, ``cts``, ``global_route``, ``detail_route``, ``eco``, ``finish``)
   * - ``make picture``, ``make final-picture``, ``make congestion``
     - Pictures of the placed and final layouts, and the global-route congestion map
   * - ``make equiv``, ``make sim-rtl``, ``make sim-synth``
     - Equivalence with the RTL, and the testbench on the RTL or the synthesized netlist
   * - ``make check-floorplan``, ``make clock-report``, ``make checks``
     - Floorplan and scan rules on place.def, clock insertion and skew at each corner, and the own checks of the final layout, each with a ``-bad`` case
   * - ``make rc-table``, ``make rc-gr-lengths``, ``make stage-margins``
     - Regenerate the committed RC, length and margin tables from this build
   * - ``make rc-check``, ``make margin-check``
     - The correlation checks above, each with a ``-bad`` case
   * - ``make unit-areas``
     - Unit areas of the synthesized netlist for the band heights (flow/unit_areas.csv)
   * - ``make views``, ``make views-check``
     - The hand-off views and their check
   * - ``make ci``, ``make signoff``
     - What CI runs, and the whole sign-off with every own check

To redo one stage with the same inputs, its database or its stamp is deleted (``rm build/layout/cts.inputs``)
and the stage is made again. Later stages follow only if its database changes. ``THREADS`` is part of
every layout stage's stamp, so a change of thread count reruns the layout, and results of different
thread counts are not mixed. The rc and margin targets read the layout as it stands and build nothing.

Bringing up a new block
-----------------------

A new block brings its RTL, its constraints and its own sign-off configuration, and reuses the
technology set-up and the stage scripts.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - File
     - What the block sets
   * - design.json
     - Top module, RTL files, clocks with their periods, resets, testbench top, files and runs, macros, and the specification
   * - constraints/
     - One SDC a mode, arranged by clock and interface, with port budgets from the mean clock arrival, drivers, loads, exceptions with their reasons, and derates
   * - flow/settings.tcl
     - Design name, fixed die and core, utilization and its tolerance, macro patterns, pair channel, halos, fence width and the registers it must hold, pin layers, power straps, scan chains and scan twins, and the placement, tree, route and ECO settings
   * - flow/floorplan.tcl
     - The macro arrangement and the pin groups of each edge, which follow the block's own floorplan
   * - signoff/
     - The configuration (files, macros with their models, modes, inserted scan, crossings, port drivers and budgets, allowed items), the locked limits from the specification, and the pending list
   * - flow/stage_margins.tcl, flow/gr_length_table.csv, flow/tech/rc_table.csv
     - Start at zero margins with an advance of 0 for every clock gate (placement stops on a gate without one), factors of 1 and the current table, and are then generated from the block's own layouts

The top name also appears in the make include in tools/, in flow/views.mk and in the Makefile's
sign-off configuration.

The first runs go in this order.

1. ``make tech``, then ``make synth`` and ``make equiv`` on the synthesized netlist.
2. ``make bench``, which runs the sign-off command's lock, design and testbench checks, until they pass.
3. ``make place`` with zero margins, ``make check-floorplan`` and ``make early`` on place.def. The die and
   core are first set from the area that the floorplan stage measures, and are fixed at RTL freeze.
4. The rest of the flow to ``make finish``, then ``make rc-table`` on the routed layout and a rebuild.
5. ``make rc-clock-gates``, ``make stage-margins`` and ``make rc-gr-lengths`` on the finished layout, a
   rebuild, and ``make rc-check margin-check``.
6. ``make views`` and ``make signoff``.
