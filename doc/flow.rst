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
     - flow/floorplan.tcl, flow/scan_swap.tcl, scripts/outline_derivation.tcl
     - synthesized netlist, flow/settings.tcl, flow/unit_areas.csv
     - floorplan.odb, floorplan.def
   * - power grid
     - ``make pdn``
     - flow/pdn.tcl
     - floorplan.odb
     - pdn.odb, pdn.def
   * - placement and scan stitching
     - ``make place``
     - flow/place.tcl, flow/spares.tcl, flow/scan_stitch.tcl, flow/structures.tcl
     - pdn.odb, constraints, flow/stage_margins.tcl
     - place.odb, place.def, place.v
   * - clock tree
     - ``make cts``
     - flow/cts.tcl, flow/structures.tcl
     - place.odb, constraints, flow/stage_margins.tcl
     - cts.odb, cts.def
   * - global route
     - ``make global_route``
     - flow/global_route.tcl, flow/structures.tcl, scripts/rc_gr_correction.tcl
     - cts.odb, flow/stage_margins.tcl, flow/gr_length_table.csv, build/tech/rc.csv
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

Every layout stage sources flow/settings.tcl, where the settings are arranged by stage, and the generated
build/tech/tech.tcl. Once its database is read, each stage, each stage analysis of scripts/ and each
timing-model session sources the router's timing hook (``TIMING_HOOK``, tools/README.rst), which makes the
timer take each input of a gate on its own arc, as sign-off and the top do. Figures quoted for a stage below come from the release run of commit a9541d3 (Whole
sign-off from a clean checkout), unless another run is named. That run predates the clock model at
placement, the narrower repairs after placement and the clock nets' own estimate at global route, and
gives no figures for them.

Synthesis
~~~~~~~~~

Synthesis maps the RTL onto the slow-corner libraries against constraints/func.sdc. LVT cells carry the
logic and the registers, SLVT is taken only on late paths, and RVT is read only for the kit clock gate
that ``hohoe_clock_gate`` instantiates. The cells of build/tech/dont_use_synthesis.txt are barred.
Registers keep the names and polarity of the RTL and are neither merged nor dropped, so that the
equivalence check and the sign-off command's RTL check pair them by name. The instantiated clock gates are
kept. Synthesis reads the wire values of build/tech/rc_synthesis.tcl, made from flow/tech/rc_synthesis.csv, a
fixed copy of the closure table (``make rc-synthesis-set``), so a refit of the layer table leaves the netlist
as it is. The
constraints written beside the netlist are a copy of constraints/func.sdc. ``make equiv`` proves the
synthesized netlist, or the one named in ``EQUIV_NETLIST``, against the RTL.

Floorplan and scan swap
~~~~~~~~~~~~~~~~~~~~~~~

The die and core are fixed in flow/settings.tcl (``floorplan(die)`` and ``floorplan(core)``), a
198.396 x 133.920 um die with the core 1.08 um inside it on every side. The core is a whole number of
2.16 um macro steps high and of site pairs wide. The outline was set at RTL freeze from the area of the
frozen netlist (the specification, Floorplan), and a change of synthesis or of the cell lists must not
move it.

The derivation of the outline is kept as a check (scripts/outline_derivation.tcl), which the stage runs
before it builds the floorplan. It measures the netlist it reads, flops at the size of their scan twins
(with an inverter where the flop drove Q) and taps by the rows of the fixed core. It prints the core that
this netlist would be given at 50% utilization and an aspect of 1.5, and the share of the fixed core that
it fills. The stage fails when that share is more than 5 points away from 50%
(``floorplan(utilization_tolerance)``). ``make outline-derivation`` runs the same check alone on the
synthesized netlist, and ``make outline-derivation-bad`` passes only when it fails on the outline shrunk
by a tenth on each side (tests/cases/outline_shrunk.tcl), which the netlist fills to about 61%.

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

Placement adds its stage margin to the setup uncertainty of core_clk and times with an ideal clock that
models the tree to come, from the clock model in flow/stage_margins.tcl (RC correlation and stage margins,
below). The ideal core_clk is given the registers' mean clock arrival as its latency and their mean rising
clock slew as its transition, so that the ports and macros see the tree's latency against their budgets.
The CLK pin of each clock gate arrives earlier by the gate's measured advance, and its GCLK pin is set
back to the registers' latency, which keeps the gated registers on the same clock as the others. The stage
stops when the table has no clock model, has no advance for a clock gate of the design, or names more
gates than the design has.

The density target is the share of the room beside the macros that the movable cells need, plus 0.10 of
headroom, and not above 0.9. A stock target would pack the cells into part of the core. Global placement
is timing driven.

Spare cells are placed next (flow/spares.tcl), before the stitch, so that their flops are stitched like
any other core_clk flop. The core is cut into 28 um squares (``spare(pitch)``), and each square that
holds 10 or more cells after global placement gets a group at the cell nearest the mean of its cells,
outside the through-bus fences. Each 14 um square that holds 110 or more named cells of the register
core, walk step, miss queue, walkers or lookup units gets one more group, with a second AO21, AO32 and
scan flop. A group's cells are set side by side in the row of that cell and legalized with the rest.
Every input of a group is on the group's tie-low cell and every output is left open. The spare flop's
clock pin is on core_clk, so that the tree builder serves it from a leaf, and its scan enable is on
scan_en. The combinational cells, the tie cells and the tie-low net are dont-touch. The flop is not,
because the tree builder and the stitch must connect its pins and a hold repair may buffer its scan
input. ``make spare-stages`` reads every stage's DEF and fails when a group has lost or changed a cell,
an input has left its tie net or an output drives a net.

flow/scan_stitch.tcl then stitches 16 chains by location. The core_clk flops are cut into 15 strips by
x, and each chain runs south down the west half of its strip and back north up the east half, so both
of its ends are near the scan pins on the north edge. Chain 15 holds the cfg_clk flops alone. No chain
starts or ends on a synchronizer's first stage, and the core chains must be within 10% of each other in
length. The tie cell that the RTL drives each scan_out with is removed. The scan_en tree is built here,
because the functional constraints hold scan_en at 0 and repair leaves such a net alone. Each leaf
buffer (BUFx4_ASAP7_75t_R) drives up to 24 scan enable pins and each trunk buffer (BUFx8_ASAP7_75t_R)
up to 8 buffers. A trunk buffer with 24 loads spread over the die drove them at 329 ps, over the 320 ps
slew limit.

Every net and cell of the scan_en tree is marked dont-touch right after stitching. A repair takes the
buffers of a net held at a constant for idle ones, and one that did removed some of them and left trunk
nets driving some 250 scan enable pins. The tree held 585 cells in the release run. Each input and output
port then gets a buffer of its own, and a buffer whose registers stand in one fence joins that fence.
flow/structures.tcl counts both structures before placement's repair: the dont-touch cells of the scan_en
tree, and the signal ports whose net inside holds one buffer or delay cell and nothing else. Placement,
the clock tree stage and global route count them again after their repair, print both counts, and stop
when either has fallen.

Each input port then gets its hold delay on its own net, between the port and its port buffer, so that
no delay for the hold of one input lands on logic that another input's setup path shares (flow/hold.tcl).
The port registers see the built tree later than the reference register of the input delays, which
placement's ideal clock cannot show. Each input port therefore has a hold allowance of its own, the
latest clock arrival at its own capture registers less the reference register's arrival, with the
derates, measured at FF on the extracted final layout (flow/hold_allowance.tcl, ``make hold-allowance``).
A capture register whose allowance is 2 ps or more below its port's keeps its own, because the delay on
the port's net serves every register behind it and the short path can end at an early one (the valid
input of each L1 port reaches 51 registers, and its short path ends at head_valid). A port without a hold
path on the measured layouts takes the largest allowance of its class (L1, AXI, through-bus, register
port or scan). Delay cells go on the port's net, beside its port buffer, until the port's worst hold
slack at FF, less the allowance of each path's register, reaches the 15 ps margin that the ECO stage
keeps for ports (``place(hold_target)``). The allowance is taken off the slack and the clock's hold
uncertainty is left alone, because a change of uncertainty for each of some 1,150 ports would send the
timer over every path each time. Each cell is the smallest that covers what is missing, by the delay and
setup cost that earlier insertions showed, and a port keeps 20 ps of setup slack at SS after each cell
(``place(hold_setup_room)``). The cells are fitted again to the built tree after it (Clock tree, below).

The reference register's early arrival at FF moves from build to build with the tree, and it moves the
spread of every path of a class by one offset (6 to 28 ps over the eleven layouts in flow/hold_pool).
Placement cannot see that offset. Each allowance is therefore the port's mean spread about its class's
offset on each layout named in ``HOLD_POOL``, plus the largest offset of its class over those layouts,
so that placement and its setup repair see the longest delay that a port can need. What the built tree
does not need is shed after it. The smallest delay cell (HB1xp67) gives about 13 ps at FF, so a padded
port can end that much past its margin even where its delay is fitted exactly.

The hold-path table of each layout behind the committed allowances is kept in flow/hold_pool/, named by
the commit that built it (``make hold-keep`` after ``make hold-allowance``), and ``make
hold-allowance-tables`` writes flow/hold_allowance.tcl from those tables alone, without a layout.

``make port-slack`` reports the hold slack of every input port at SS, TT and FF in both modes on the
extracted final layout, with the worst setup path from each class at SS, and fails when a port is below
its 15 ps margin. SS and FF are timed in one session as the layout stages time them, because the
reference register depends on the corners of the session, and TT in a session of its own. Each port more
than 10 ps above its margin at FF gets a reason in the table: no delay cell (its own path has the slack),
delay cells of later hold repair on its short path, within the band at the clock tree stage's estimate
(extraction reads more), the step of its cells (shedding the smallest would leave it short at the
tree's estimate), or a shed that fell short and was grown again.

``make reset-ports`` times the fall of core_rst_n at l1_N_req_ready, l1_N_rsp_valid, axi_arvalid and
axi_rready, which it clears through the clear pin of the core reset synchronizer's second release flop,
at SS and FF in both modes on the extracted final layout. The timer follows a clear pin only with
``sta_preset_clear_arcs_enabled`` set, which the stages and the sign-off timing leave off, so these paths
are timed nowhere else. The bound is the reset's maximum delay of 1176 ps less each port's output delay,
and the check fails on a port without a met path. Its failing case cuts the release flop off its loads.

Repair follows on placement estimates. Placement repairs slew and capacitance, and setup when it is
negative, then legalizes. Setup repair changes only the cells of failing paths, as in the later stages,
because a repair of the whole design also removes buffers and once took out a port buffer that placement
had built. The stage fails when a supply pin is open or an endpoint
is unconstrained. It reports the worst setup path of each interface class in place_classes.rpt and writes
place.v, which CI proves against the RTL and the early sign-off run reads.

Clock tree
~~~~~~~~~~

The clock tree stage adds its own stage margin. The macros' clock pins are taken off the clock before the
tree is built, because the tree builder would give them a tree of their own that reached them well before
the registers. The trees are built from the set-up's clock buffers with BUFx16f_ASAP7_75t_L at the root,
a skew bound of 40 ps, a slew bound of 60 ps, clusters of 30 sinks and a half non-default rule, with
clock wire priced at M5's values. A gate that drives ten registers or fewer without a tree cell gets one
buffer. Each macro clock pin then gets a copy of the nearest leaf buffer of its clock, fed from that
buffer's input, so that it sees about the latency of the registers beside it.

With propagated clocks the stage repairs slew and capacitance, then setup and hold. Setup repair changes
only the cells of failing paths. A repair of the whole design resized cells on paths that did not fail,
many of them back to the slower cells that placement had replaced, and so gave back the slack that
placement's margin had bought.

The delay cells on each input port's net are then fitted to the built tree (``refit_input_ports`` in
flow/hold.tcl). With the offset of the tree known, a port sheds the cells or sizes that its worst hold
slack at FF can spare above the 15 ps that the ECO stage keeps for ports (``cts(port_hold_target)``),
the largest cut first, and a port short of it takes a larger size of one of its cells before a new cell,
with 20 ps of setup slack kept at SS (``cts(port_hold_room)``). The delay of each size is taken from
the cells of placement as the tree times them. The stage writes each port's slack after the fit, its
cells and the smallest step that they could still shed to reports/cts_port_refit.tsv, which ``make
port-slack`` reads for its reasons. Ends behind input ports are topped up after this only where they are
negative, and the router's hold repair runs with the hold checks from those ports set aside, because
their margin is met on their own nets here and on extracted wires in the ECO stage. A top-up of the
estimate of this stage or of global route, each some 5 ps from extraction at these ends, would put a
cell on every end that the estimate reads a little short.

Hold is topped up at the other ends that miss the 10 ps margin at FF, on the branch of the short path: the delay goes on the latest pin of that path whose worst setup path is not the
end's own and has twice the missing delay plus 5 ps to spare, or in front of the end where the end keeps
100 ps of setup slack (``cts(hold_room)``). A delay therefore never lands on a segment that a
setup-critical path shares. Scan inputs are their own branch and are left, with any end that found no
place, to the router's hold repair, which pads only the ends that miss the margin. The router's hold
repair otherwise also pads ends that already meet the margin, to keep slack in hand. The stage then checks
the scan_en tree and the port buffers as described under placement.

Global route
~~~~~~~~~~~~

Signals are routed on M2 to M7 and clocks on M4 to M7. M2 and M3 give up 25% of their tracks to pin access
and the layers above 10% to vias. The estimate after the first route scales each layer's values by its
routed length over its global-route length (flow/gr_length_table.csv). Clock nets are estimated with layer
rows and length factors of their own, because on most layers their wires carry less capacitance per um
than signal wires, and they route longer on M6 and M7 than their global routes. The estimate takes one set
of layer values for every net. The clock nets are therefore estimated first and read back over the signal
estimate as a SPEF (Global-route estimate, below).

Setup and hold are repaired on the global routes with incremental routing. Setup repair changes only the
cells of failing paths. Hold is topped up as after the clock tree, at the ends that miss the 10 ps
margin and at ends behind input ports only where they are negative, aimed 5 ps past it (``route(hold_beyond)``), because the full route after repair moves hold by up
to some 20 ps and the stage fails on negative hold. Ends that meet the margin are left alone. The scan_en
tree and the port buffers are then checked as at placement. A full route of the repaired netlist clears
the edges that the incremental update leaves over the adjusted capacity, and the remaining ones are
counted. When the full route leaves an end short of the hold margin, the stage tops it up once more on
incremental routes and counts the edges that this route leaves over the adjusted capacity too. The set-up's
layer values are put back before each route and before the database is written, because both routers
read the layer values of the database. The kit has no antenna rules and no diode cell, so antennas are
only checked. The stage fails when setup is worse than -25 ps or hold is negative.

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
one corner each. A round repairs electrical violations where there are any, and setup where it is
negative, changing only the cells of failing paths. It puts one delay cell (the first cell of
hold_cells.txt) on the branch of each short end's path, as the clock tree stage does, or in front of the
end where the end keeps 100 ps of setup slack, moves only new and resized cells, reroutes the nets they touch, places fill again and extracts anew. A round that leaves a
routing violation stops the stage. In the release 1.7 run two rounds added 126 delay cells, 64 of them at ends behind input ports, which the earlier stages leave to this one, and 62 at scan inputs.

``make hold-buffers`` counts the delay cells of hold repair in final.def, those of placement (named
``port_hold``), of the repairs and top-ups (named ``hold``) and of the ECO stage (named ``eco_hold``),
with their area, by the path that each serves:
from an input port, on the through-bus hops in, middle and out, to an output port, into a scan input,
into or out of a memory, or register to register. ``make port-hold-cells`` fails unless the input-port
rows (the through-bus hop in and the rows from input ports) together stay below release 1.2's 1,713
cells, and prints each row beside release 1.2's. Its failing case puts a second cell behind every delay
cell on the port nets of the final layout.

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
the constraints without their driving cells. The model sessions time as every layout stage does
(Stages). ``make views-check`` reads the views back, and ``make views-timing`` compares the
models with flat timing. The views and their use are described in the integration note (Hohoe-PTW
integration, Views for chip integration).

Functional ECO
~~~~~~~~~~~~~~

A change of function after the layout is closed is patched into the routed database by the stages of
eco/, which start from a base's final.odb and leave its own stages as they are. Release 1.3 (frag_off)
was built this way on release 1.2; release 1.4 has the change in rtl/ and does not run these stages.
The change is given to make as parameters.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Variable
     - Meaning
   * - ECO_BASE
     - the routed database that the change goes into (build/layout/final.odb)
   * - ECO_PATCHES
     - the change, as patches to rtl/, tb/ and model/ (-p1)
   * - ECO_DESIGN_JSON
     - the design file that names the patched copies in build/eco/src
   * - ECO_CONFIG, ECO_FROZEN
     - the changed block's sign-off configuration, with its own goals, and the frozen table that it includes
   * - ECO_PREFIX, ECO_REGISTERS
     - the prefix of the patch's cells and nets, and the name pattern of the registers that the change adds

``make eco-src`` applies the patches to a copy of rtl/, tb/ and model/ in build/eco/src, and ``make
eco-synth`` synthesizes the copy with the same script and settings. ``make eco-layout`` runs the rest.

.. list-table::
   * - Stage
     - Work
   * - eco-cones
     - scripts/eco_cones.py reads both netlists and writes the patch: the new registers, the registers of
       the base whose cones reach a new one, and the cells of those cones with the leaf nets where they
       start (build/eco/patch/patch.tsv)
   * - eco_patch
     - finds each leaf and changed register by name, shares a cell of the base that computes the same
       function of the same nets, copies the others, clocks each new register from the clock net of a
       register that shares its clock gate, puts a buffer in front of the new loads of a base net that they
       load three times or more, and sweeps the cells of the old cones that drive nothing
   * - eco_scan
     - makes each new register its scan twin and stitches it in front of the nearest flop of chains 0 to
       14, two at most a chain, and writes the chain report that the scan shift simulation reads
   * - eco_place
     - places the new cells near their pins with every start cell locked; fillers come out for the
       legalizer and go back under their own names where no new cell lies
   * - eco_route
     - reroutes the nets of new cells and of changed pins within an incremental global route
   * - eco_repair
     - times the base and the changed block at SS and FF (eco_base.timing), aims at the base's
       worst setup slack, repairs with start cells held, gives a start cell the next drive strength only in
       place, and puts one delay cell on each end short of its hold margin anywhere in the block
   * - eco_finish
     - fills the gaps beside new cells (ECO_PREFIX fill\_*) and writes final.odb, final.def, final.v and
       final.gds into build/eco/layout

``make eco-frozen`` writes the sign-off command's frozen exceptions from the stages' records and fails
unless the committed ECO_FROZEN is the same. ``make eco-timing`` times both
layouts in both modes at SS and FF, ``make eco-picture`` marks the patch's cells on a picture of the
changed block, ``make eco-checks`` runs the project's own checks of a final layout on it, and ``make
eco-signoff`` runs the sign-off command with ECO_CONFIG and then those checks. The release 1.3 record
gives the values of release 1.3 (Release 1.3, Files of the change).

DRC windows
~~~~~~~~~~~

The sign-off command's DRC check runs the flow's KLayout deck on a fifth of the die's 280 windows of
about 10 um, drawn by a seed. The draw favours windows with many cells and does not reach those over the
memories. ``make drc-rest`` therefore reads which windows the last sign-off run drew, clips every other
window from final.gds with a halo of 1 um, and runs the same deck on each clip. A marker that touches the
window fails the check when its rule is one that the sign-off runs judge, that is, any rule other than
those under which the runs' own markers stood unjudged. ACTIVE.LUP.1 reaches 30 um from a device to a
tap, past the halo, so its markers in a clip are counted and not judged. ``make drc-windows`` runs further
seeds of the command, and ``make drc-windows-rest`` runs the deck on the windows that none of them drew.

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
     - The RC table as read, clock rows included, and the ``set_layer_rc`` and ``set_wire_rc`` commands made from it
   * - rc_synthesis.tcl
     - The wire values that synthesis reads, from flow/tech/rc_synthesis.csv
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
flow/gr_length_table.csv. Both tables hold rows for the signal nets and rows for the clock nets.
Placement, the clock tree stage and global route each add a measured setup margin on core_clk from
flow/stage_margins.tcl, which also holds placement's clock model. All three tables are generated by
scripts and committed with a header that names the generator and the layouts it was measured on. Their
targets are in scripts/rc.mk. The earlier attempts at the correlation are recorded in RC correlation and
stage margins (the run record).

Extraction
~~~~~~~~~~

Every generator and check starts from an extraction of a routed database (scripts/rc_extract.tcl). It
sets the kit's cut resistances, writes the DEF before extraction, extracts with the kit's rules as the
routed stages do, and lists the worst setup endpoints at SS, 200 by default. An extraction is reused
while it is newer than the database, the set-up and the script. The extraction of detail_route.odb is
kept in build/rc/routed/ and that of final.odb in build/rc/final/.

Layer table
~~~~~~~~~~~

``make rc-table`` extracts detail_route.odb and fits the table (scripts/rc_fit.py). For every routed net
it reads the routed length on each metal layer and the vias on each cut layer from the DEF, and the total
resistance and capacitance from the SPEF. A weighted least-squares fit of the totals against the lengths
and via counts gives ohm/um and fF/um for M2 to M7 and ohm a via for V1 to V6. Each net's squared residual
weighs by the inverse of its length, since the variance of a net's total grows with its length.

The signal rows are fitted to the signal nets. Clock nets and nets with a non-default rule are fitted on
their own into the clock rows, M2_clock to M7_clock, because on M3 to M7 their wires carry less
capacitance per um than signal wires at the same resistance. No signal wire lies on M1, so its row carries
the rules' resistance and M2's capacitance, since both layers have the same width and pitch. M8, M9, V7
and V8 carry only the power grid and keep the kit's values. The signal and clock mean rows average the
metal layers by the routed length of signal and clock nets and feed ``set_wire_rc``. The fit stops when it
is underdetermined, when either kind has fewer than ten nets for each fitted value, when a layer or cut
has no wire or via of either kind, or when a routed net has no parasitics.

A fit moves from one layout to the next by about 3% on M2, M5 and M6 and 4.5% on M7, as the share of
wire beside other wires changes, so the table is taken from several layouts of the current flow and
netlist.
``RC_TABLE_POOL`` names folders of earlier extractions, each holding the routed.def and routed.spef that
``make rc-table`` left in build/rc/routed/. With ``RC_TABLE_COMBINE=centre`` each layout is fitted alone
and every value, signal and clock rows alike, is set where its largest relative distance to the fits is
least. ``make rc-clock-tables`` rewrites only the clock rows of the table, and the clock factors of the
length table, from this build alone, and keeps the signal rows.

Global-route length table
~~~~~~~~~~~~~~~~~~~~~~~~~

``make rc-gr-lengths`` measures each layer's length in the global-route estimate. scripts/rc_gr_lengths.tcl
gives one layer 1 fF/um and every other layer none, and reads each net's capacitance from the estimate as
its length on that layer. scripts/rc_gr_lengths.py divides the routed length of the same nets by it,
layer by layer, once for the signal nets and once for the clock nets alone (rows M2_clock to M7_clock).
``RC_POOL`` names the build/rc folders of earlier builds, and their global-route and routed lengths are
added to this build's before the division. It stops when a layer has no length of either kind in the
global routes or in the routed layouts.

Global-route estimate
~~~~~~~~~~~~~~~~~~~~~

scripts/rc_gr_correction.tcl gives the global-route stage, the RC check and the margin measurement one
estimate. The clock nets are those with a clock signal type or a non-default rule, as the layer fit takes
them.

1. The set-up's clock rows (from build/tech/rc.csv), times the clock factors of the length table, are set
   as the layer values. A layer without a clock row keeps its signal values.
2. The global routes are estimated and written as a SPEF for each corner of ``route(corners)``, and only
   the clock nets are kept from it.
3. The signal rows, times the signal factors, are set and the global routes are estimated again.
4. The clock SPEF of each corner is read back over the signal estimate.
5. Where the length table has critical rows, the nets on the worst path of each of the estimate's own
   200 worst endpoints at SS are estimated again with every signal factor times the critical factor, and
   their capacitance also times the critical capacitance factor, and read back in the same way.

The critical factors come from ``make rc-load-split``, which splits the estimated load of each net on the
worst paths against its extracted load into pin capacitance, length by layer as the estimate prices it,
capacitance per um and vias, and times the endpoints again with each term taken out. The router gives
these nets shorter wires, higher layers and fewer neighbours than the average net at their global-route
density, so the layer factors and the table price them too long and too heavily (Release 1.2, Global-route
slack, the fifth attempt). ``make rc-gr-critical`` writes both factors, ``critical`` as their routed length
over their priced length weighted by the set-up's capacitance per um, and ``critical_per_um`` as their
extracted wire capacitance over the set-up's values on their routed lengths. With ``RC_POOL`` the nets of
each named build's last load split are summed with this build's.

The procedure stops when a corner's clock SPEF does not hold every clock net, or when the timer does not
carry the clock estimate on the largest clock net, within 1%. The global-route stage leaves its clock
SPEFs in build/layout/global_route_estimate/.

Stage margins
~~~~~~~~~~~~~

``make stage-margins`` measures how much better each stage reads setup than extraction, on each stage's
own database. It extracts final.odb and lists its 200 worst setup endpoints at SS, then times the same
endpoints, matched by name, on place.odb, cts.odb and global_route.odb as each stage times them
(scripts/stage_slack.tcl), each with the constraints of its stage and no margin. Placement is timed with
the clock model that the same measurement gives (Clock model, below).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Stage
     - Its database is timed with
   * - placement
     - Ideal clocks with the clock model below, placement estimate
   * - clock tree
     - Propagated clocks, placement estimate, clock wires at M5's values
   * - global route
     - Propagated clocks, the database's own global routes and the global-route estimate above

The shift is the stage slack less the extracted slack. A stage's margin is its largest shift less the
20 ps allowed, plus 5 ps, rounded up to 5 ps and never below 0. An endpoint missing from a stage, or
unconstrained there, stops the table.

The shift on a stage's own database holds what the stage's estimate misses and what later stages change
on the path, such as cells resized for setup or delay cells added for hold. The hold delay of the input
ports is therefore built at placement (Placement and scan stitching), and the repairs after placement
change only the cells of failing paths and top up only the ends that miss the hold margin, on the branch
of the short path. ``make stage-shift`` splits the shift into these causes. The same estimate timed on
the final layout's cells (``STAGE_ROUTE_AGAIN`` for global route) is printed by ``make margin-check`` as a
diagnosis.

A table from one build is not settled, because the largest shift of a stage moves from build to build with
the skew on the worst paths. After ``make stage-margins``, ``make margin-keep MARGIN_KEEP=FOLDER`` saves
the build's measurement, the extracted endpoints and the three stage slack files.
``make stage-margins MARGIN_POOL="NAME=FOLDER ..."`` then takes, for each stage, the largest shift over
this build and every build named. The table gives, for each margin, the shift, the endpoint and the build
that set it. The table that the generator replaces plays no part in the new one.

Clock model
~~~~~~~~~~~

Placement times with ideal clocks, but the registers see the latency of the built tree, and the clock
gates sit high in the tree. ``make rc-clock-gates``, which ``make stage-margins`` runs first, reads on the
extracted final layout the late rising arrival of core_clk and its slew at every register clock pin, and
the arrival at each clock gate's CLK pin. The margin table takes the registers' mean arrival as
``clock_model(latency)``, their mean rising slew as ``clock_model(transition)``, and for each gate the mean
register arrival less its own as its advance. The clock model comes from this build alone. Each advance
is the largest over this build and the clock_gates.tsv of each earlier build named in ``GATE_POOL``, which
``make margin-keep`` saves, since a gate that placement times too late lets its enable path through
unrepaired. Placement applies them as described under Placement and scan stitching.

Shift by cause
~~~~~~~~~~~~~~

``make stage-shift`` splits each stage's shift on the 200 worst endpoints of the extracted final layout
into its causes. It writes the worst path to each endpoint on the extracted layout, cell by cell
(scripts/stage_paths_routed.tcl). Each stage then times the path from the same start point twice, on its
own database and on the final layout's cells as in the margin measurement (scripts/stage_paths.tcl).
scripts/stage_shift.py splits each difference into the shares below, which must add up to the shift
within 0.5 ps. It prints each share's mean, least and largest value, the number of paths that start at
the same point in both sessions, and the five largest shifts, and writes a table for each stage to
build/rc/shift/.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Share
     - Is
   * - capture clock
     - The stage's required time less the extracted one
   * - launch clock
     - The extracted launch arrival less the stage's
   * - wire
     - The extracted wire delay on the path less the stage's
   * - same cells
     - The change in delay of cells on both paths with the same master
   * - resized cells
     - The change in delay of cells on both paths with another master
   * - added cells
     - The delay of cells on the extracted path only
   * - removed cells
     - Less the delay of cells on the stage's path only

On the stage's own database the last three shares show what later stages changed. On the final layout's
cells both sessions time the same cells, and the shift is left to the clocks, the wires and the cells' own
delays, which is what the margin covers.

Checks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Target
     - Fails when
   * - ``make rc-check``
     - A fresh fit to this build's detail_route.odb differs from the set-up's table by more than 5% on any wire resistance or capacitance of M2 to M7, in the signal or the clock rows, on any via of V1 to V6, or on the total resistance or capacitance of the signal or of the clock nets, or one of the 200 worst endpoints of the extracted detail_route.odb reads more than 25 ps from its extracted slack on global_route.odb, or is not timed there
   * - ``make margin-check``
     - One of the 200 worst endpoints of the extracted final.odb reads more than 20 ps better than extraction on the database of placement, the clock tree stage or global route, each timed as its stage times it with its margin, or is not timed there. The same comparison on the final layout's cells is printed first and not judged.
   * - ``make rc-load-split-bad``
     - Passes only when the load split fails on a length table with every signal factor 20% high
   * - ``make rc-layers-final``
     - A fresh fit to the extracted final.odb, the released layout, differs from the set-up's table by more than 5% on any signal layer, via or total, as in ``make rc-check``. Each layer is printed with its routed signal length.
   * - ``make rc-check-bad``
     - Passes only when the layer comparison fails on a table with every capacitance 20% high
   * - ``make margin-check-bad``
     - Passes only when the margin check fails on a copy of the table with every margin and advance at 0

Committed tables
~~~~~~~~~~~~~~~~

The sources and figures below are those of the tables' own header lines.

.. list-table::
   :header-rows: 1
   :widths: 26 26 48

   * - Table
     - Generator
     - Measured on
   * - flow/tech/rc_table.csv
     - ``make rc-table`` with ``RC_TABLE_POOL`` and ``RC_TABLE_COMBINE=centre``
     - detail_route.odb of build L4 (ba013fa), build L2 (7fb4c48), build L1 (bec27f6) and release 1.5 (6764034), 237,126 signal nets and 2,897 clock nets, each layout fitted alone and every value set at the centre of the four fits. M2 0.2219, M6 0.2014 and M7 0.1426 fF/um.
   * - flow/gr_length_table.csv
     - ``make rc-gr-lengths`` and ``make rc-gr-critical``, both with ``RC_POOL``
     - global_route.odb and detail_route.odb of the same four layouts. Signal factors from 0.570 (M7) to 1.247 (M5), a critical factor of 0.9795 and a critical capacitance factor of 0.9255 from the 4,170 nets on the worst paths of the 200 worst endpoints of each.
   * - flow/stage_margins.tcl
     - ``make stage-margins`` with ``MARGIN_POOL`` and ``GATE_POOL``
     - Each stage's own database of the same four layouts, timed with the two tables above, 200 worst extracted setup endpoints of each. Margins of 90, 15 and 20 ps at placement, after the clock tree and at global route, from largest shifts of +101.1 (release 1.5), +25.8 (L1) and +30.8 ps (L1). A clock model of 231.4 ps latency and 42.3 ps slew from 11,210 registers of L4, and 94 clock gate advances of 45.8 to 107.1 ps, each the largest of the four.
   * - flow/hold_allowance.tcl
     - ``make hold-allowance``, or ``make hold-allowance-tables`` from the tables in flow/hold_pool/
     - final.odb of eleven layouts, the four above and the seven of release 1.4 (c99c09b and six builds of the per-port allowance), 1,611 hold paths from input ports at FF on each. Class allowances of 34.0 ps (L1), 29.0 (AXI), 30.0 (through-bus), 6.0 (register port) and 30.0 ps (scan).

The runs behind the committed tables are in the run record Release 1.6, which also gives the
measurements on the layout that they built. The measurements of each stage on the earlier layouts, which
``make margin-keep`` saves, were not committed; the hold-path tables were.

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
   * - ``make walker-check``, ``make walker-check-bad``
     - The twelve testbench runs with a walker checker bound into every walker, which asserts that the table PPN holds the context base at each root-level walk-cache miss, and an enable checker bound into the block, which asserts that no walk-cache probe reaches the macros and no AR is placed on the AXI port for a walk whose context enable was low in the cycle before. A run fails on a non-zero exit, a time-out, no BENCH PASS or a missing count line, and the check fails when no root-level miss was checked, or no probe of a disabled context was held in the walk cache's request stage behind a fill or an invalidation step, in any run. The bad cases pass only when the check fails on a walker copy that loads the probe's table into the table PPN above the root, and on a walk-cache copy that issues a held probe whatever its context's enable.
   * - ``make outline-derivation``, ``make outline-derivation-bad``
     - The synthesized netlist against the fixed outline, and its failing case on a shrunk outline
   * - ``make check-floorplan``, ``make clock-report``, ``make checks``
     - Floorplan and scan rules on place.def, clock insertion and skew at each corner, and the own checks of the final layout, each with a ``-bad`` case
   * - ``make spare-check``, ``make spare-check-bad``, ``make spare-stages``
     - Spare groups whole, tied and open, and every standard cell within ``spare(reach)`` (32 um, along x and y) of a group centre, on place.def (``SPARE_DEF`` names another), its failing case with the groups of the west third of the core taken out, and the same check on the DEF of every stage from placement to finish
   * - ``make spare-dry-run``
     - Maps the cones of release 1.3's change onto the spares of place.def within the reach and twice the reach, and counts what they cover
   * - ``make scan-shift-place``
     - The scan shift simulation on place.v, against the chains that placement reported
   * - ``make hold-buffers``
     - Delay cells of hold repair in final.def by the path that each serves
   * - ``make rc-table``, ``make rc-gr-lengths``, ``make rc-gr-critical``, ``make stage-margins``
     - Regenerate the committed RC, length and margin tables from this build, the RC table with the builds of ``RC_TABLE_POOL``, the length table and its critical factors with those of ``RC_POOL``, and the margins with those of ``MARGIN_POOL`` and ``GATE_POOL``
   * - ``make rc-clock-tables``
     - Regenerates only the clock rows of the RC and length tables from this build
   * - ``make margin-keep``
     - Keeps this build's margin measurement in ``MARGIN_KEEP`` for the pool of a later table
   * - ``make stage-shift``
     - Splits each stage's shift from extraction into clocks, wire and cells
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
thread counts are not mixed. The rc, margin, shift and hold-buffer targets read the layout as it stands
and build nothing.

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
   * - flow/stage_margins.tcl
     - Zero margins, a clock model with a latency and a transition of 0, and an advance of 0 for every clock gate of the block. Placement stops without the clock model or on a gate without an advance, and with these values it times the plain ideal clock.
   * - flow/gr_length_table.csv, flow/tech/rc_table.csv
     - Factors of 1 for every signal and clock row, and the current layer table with its clock rows. The global-route estimate stops without clock rows and clock factors.

The top name also appears in the make include in tools/, in flow/views.mk and in the Makefile's
sign-off configuration.

The first runs go in this order.

1. ``make tech``, then ``make synth`` and ``make equiv`` on the synthesized netlist.
2. ``make bench``, which runs the sign-off command's lock, design and testbench checks, until they pass.
3. A trial die and core in flow/settings.tcl and ``make outline-derivation``, which prints the core that
   the netlist needs at the aimed utilization. The die and core are set from it, the core a whole number
   of macro steps high and of site pairs wide, and are fixed at RTL freeze.
4. ``make place`` with the first margin table, ``make check-floorplan`` and ``make early`` on place.def.
5. The rest of the flow to ``make finish``, then ``make rc-table`` on the routed layout and a rebuild.
6. ``make stage-margins``, which measures the clock model and the gate advances first, and
   ``make rc-gr-lengths`` on the finished layout, ``make margin-keep`` to save the measurement, a rebuild,
   and ``make rc-check margin-check``. Later builds take every table over the builds so far
   (``RC_TABLE_POOL``, ``RC_POOL``, ``MARGIN_POOL``, ``GATE_POOL`` and the hold pool), with the critical
   factors measured by ``make rc-load-split`` on each and ``make rc-gr-critical``, and each new layout is
   judged by the checks before it joins the pool. ``make stage-shift`` shows where a large shift comes
   from.
7. ``make views`` and ``make signoff``.
