Spare cells
===========

Up to release 1.3 the block carried no spare cells, so every change of function needed new base layers.
The frag_off change of release 1.3 placed 209 new cells and moved fillers to make room for them. Release
1.4 places groups of spare cells at placement, so that a later change can be made in metal and vias
alone (Hohoe-PTW specification, Spare cells).

Every figure below comes from the build folder of this work at four threads, on the synthesized netlist
of the rolled-in RTL (46,487 cells, 11,203 registers). The mix that stays is that of commit 23f9ac2,
whose layout was built at aa0eb56 (later commits change no flow file). The first mix, of commit a7144dd,
was built at 2f43e1b. The figures without spares are those of the baseline build of the same RTL with
release 1.2's flow (build b14_main, four threads).

Mix
---

Each group takes the cell types that the netlist uses most and that release 1.3's change needed. The
final netlist of this build holds, by function and without spares, 12,775 inverters, 11,199 scan flops,
6,243 AO32, 3,950 HB1 delay cells, 3,630 buffers, 2,594 OA332, 2,077 OA222 and 1,176 AO21 cells. The
cones of release 1.3's change (below) are mostly inverters, AO32 and AO21 cells. AO32 and OA332 each
stand for the AND, OR and AO or OA cells with fewer inputs once their spare inputs are tied high or low,
and AOI21 and OAI21 can act as NAND2, NOR2 or an inverter. The kit's libraries have no two-input
multiplexer, so XOR2 is the group's other gate. The flop is SDFHx1, the scan twin that the scan swap
gives the netlist's DFFHQNx1.

.. list-table::
   :header-rows: 1

   * - cell (all ``_ASAP7_75t_R``)
     - grid group
     - dense group
     - block
   * - TIELOx1, TIEHIx1
     - 1 each
     - 1 each
     - 59 each
   * - INVx1
     - 2
     - 2
     - 118
   * - BUFx2, NAND2x1, NOR2x1, AOI21x1, OAI21x1, OA332x1, XOR2x2
     - 1 each
     - 1 each
     - 59 each
   * - AO21x1, AO32x1
     - 1 each
     - 2 each
     - 82 each
   * - SDFHx1
     - 1
     - 2
     - 82
   * - all
     - 14
     - 17
     - 895

The spares are RVT, the flavour of 83% of the block's cells. With them the final layout holds 58,535
standard cells against 57,588 without, and SLVT stays at 6.3% of the cells (``make vt-mix``), far from
the 35% limit. The 895 spares are 1.9% of the synthesized netlist and 1.5% of the final layout.

Every input of a group is on its TIELOx1's net (``spare_NN_low``) and every output is open. The
combinational cells, the tie cells and the tie net are dont-touch. The flops take core_clk and scan_en
like every other scan flop and are stitched into chains 0 to 14 (Plan review of release 1.4, F1). They
carry no dont-touch, because the database refuses a new connection to a pin of a dont-touch instance,
and the tree builder must connect the clock pin and the stitch the scan pins.

Placement
---------

The groups are placed after global placement, from the cells' places: one group at the cell nearest the
mean of each 28 um square that holds 10 or more cells, 36 in all, and one more in each 14 um square that
holds 110 or more named cells of the register core, walk step, miss queue, walkers or lookup units, 23
in all. The dense squares are mostly over the miss queue, whose registers are 4,332 of the 8,408 named
cells of those units.

``make spare-check`` measures, for every standard cell, the distance from its centre to the nearest
group centre along x and y, and fails when one is farther than 32 um, when a group has lost or changed a
cell, when an input has left its tie net or when an output drives a net::

    spare_check: 59 groups, 895 spare cells (82 flops), Vt R 895
    spare_check: 57623 standard cells, nearest group at 10.1 um on average, at most 29.6 um (hold12084)
    spare_check: PASS, every cell within 32 um of a group

That is the final layout. On the placed layout the farthest cell was 29.4 um away (the port buffer
input7643). The farthest cells are port buffers and port delay cells at the die edge. The bad case takes
out the 23 groups whose centres lie in the west third of the core (x below 66 um) and must fail on
distance. On the final layout it did::

    spare_check: 23 groups deleted in (0 0) to (66 134) um
    spare_check: 57623 standard cells, nearest group at 21.5 um on average, at most 82.4 um (input8354)
    spare_check: FAIL, 14050 cells lie farther than 32 um from a group

Dry run
-------

``make spare-dry-run`` maps release 1.3's change onto the spares of the placed layout. The base netlist
is the RTL with the change taken out again (the frag_off patch of commit 5a815f6, reversed), through the
same synthesis, 46,311 cells as in release 1.3. The cone finder of the ECO flow, run on it and this
build's synthesized netlist, gives the change's 22 registers and the 223 cells of their cones. The
rolled-in RTL holds the changed logic, so each cone cell is taken where the same cell sits in this
layout. The run then finds the cone cells that the base already computes, as the patch stage does, and
the leaf nets that the copied cells load three times or more, which get an isolating buffer. Each cell of
the change then takes the nearest free spare within the reach that can stand for it, one spare or a pair
in series, those with fewest choices first. The 4 repair cells, whose ends the record does not give, are
taken at the changed registers.

The dry run's patch differs a little from release 1.3's, which was found on the routed database: 55
shared cells against 50, 168 copied against 173, and 26 isolating buffers against 20.

.. list-table:: Release 1.3's change on the spares (commit 23f9ac2, placed layout)
   :header-rows: 1

   * - cells of the change
     - count
     - within 32 um
     - within 64 um
   * - copied cone cells
     - 168
     - 91, of them 10 by a pair
     - 135, of them 19 by a pair
   * - new flops
     - 16
     - 6
     - 16
   * - isolating buffers
     - 26
     - 14
     - 21
   * - repair (delay) cells
     - 4
     - 3
     - 4
   * - all
     - 214
     - 114 (53%)
     - 176 (82%)

Within 32 um the change runs short of AO21 (19 cells), AO32 (18), flops (10), buffers (13), OA332 (6),
AND2 (6) and OR2 (6), because its cones sit close together in the walk step and the register core. The
first mix, with a single AO21, AO32 and flop in every group (826 cells), covered 113 and 171 of 214. Its
shortfall of exactly these three types near the cones is the reason for the second of each in the dense
groups, which brought the 16 new flops within 64 um of a spare. A change like frag_off would therefore
still need new base layers unless its cells may reach about 64 um, and the 38 cells that found no spare
even then (13 AO21, 6 AO32, 5 buffers and 14 others) need new base layers in any case.

Placement trial
---------------

Both mixes were tried on the placed layout before a full layout was made.

.. list-table::
   :header-rows: 1

   * - check
     - first mix (a7144dd, 826 cells)
     - mix kept (23f9ac2, 895 cells)
   * - placement stage, worst setup at SS
     - +83.8 ps (+81.0 without spares)
     - +85.8 ps
   * - ``make check-floorplan``
     - pass, 8,189 checks, chains 0 to 14 of 744 or 745 flops, chain 15 of 84
     - pass, 8,189 checks, chains 0 to 14 of 746 or 747 flops, chain 15 of 84
   * - ``make check-floorplan-bad``
     - fails as it must, 39 of 67 checks
     - fails as it must, 39 of 67 checks
   * - ``make scan-shift-place``
     - pass, 16 chains at 100 MHz, 11,258 scan flops
     - pass, 16 chains at 100 MHz, 11,281 scan flops
   * - ``make equiv EQUIV_NETLIST=build/layout/place.v``
     - proved, register by register
     - proved, register by register
   * - early sign-off run on place.def
     - SIGNOFF PARTIAL, placement, constrained, exceptions and sdc pass, 48,004 endpoints timed
     - SIGNOFF PARTIAL, placement, constrained, exceptions and sdc pass, 48,050 endpoints timed
   * - ``make spare-check``, ``-bad``
     - pass at 29.3 um, the bad case fails
     - pass at 29.4 um, the bad case fails

Placement made again from the committed state of aa0eb56 wrote the same place.def byte for byte (sha256
739ecef9...). The early run is the command of ``make early`` with ``-j 4`` and its own ``--out`` added. The
equivalence job at first ended with no answer, because it compares register by register and the spare
flops have no partner. Left out of the compared copy, they left the next flop's scan input undriven,
which the checker refuses. The copy now reads each spare flop's
QN as the inverse of its tied D, which is what the flop holds after its first clock edge, and the proof
passes. The spare flop reaches only the next flop's scan input, which scan_en held at 0 shuts off, so no
function of the block rests on it, but the job no longer compares it (Tools).

Final layout
------------

.. list-table::
   :header-rows: 1

   * - figure
     - without spares (b14_main)
     - first mix (2f43e1b)
     - mix kept (aa0eb56)
   * - standard cells in final.v
     - 57,588
     - 58,295
     - 58,535
   * - design area, utilization
     - 13,867 um2, 54%
     - 13,963 um2, 54%
     - 13,986 um2, 54%
   * - core_clk tree sinks
     - 11,117
     - not read
     - 11,199
   * - router's setup at SS after the ECO stage
     - +128.2 ps
     - +124.0 ps
     - +121.2 ps
   * - router's hold at FF after the ECO stage
     - +10.0 ps
     - +10.1 ps
     - +10.0 ps
   * - sign-off slack and electrical (``--only slack,electrical``)
     - not run
     - pass, setup +134.7 ps, hold +8.1 ps
     - pass, setup +130.5 ps, hold +7.9 ps
   * - detailed route violations
     - 0
     - 0
     - 0
   * - delay cells of hold repair (``make hold-buffers``)
     - 2,755: 667 at the L1, AXI, register and scan ports, 995 at through-bus inputs, 961 on scan inputs
     - not read
     - 2,881: 672 at the L1, AXI, register and scan ports, 1,016 at through-bus inputs, 1,023 on scan inputs
   * - core_clk registers at SS (``make clock-report``), mean and skew
     - 212.9 ps, 31.9 ps
     - not read
     - 202.8 ps, 31.1 ps

On the kept mix's final layout the final netlist is proved equal to the synthesized one register by
register, the four-state simulation passes (12 control outputs known after both resets), the scan shift
simulation shifts 11,281 scan flops in 16 chains, ``make vt-mix`` gives SLVT 6.3% of 58,535 cells, the
floorplan and scan rules check passes its 8,291 checks on final.def, and ``make checks-bad`` sees every
bad case fail. All 82 spare flops hang on leaf nets of the core_clk tree.

The spares keep their form through every stage. ``make spare-stages`` passed on the DEF of placement,
the clock tree, global route, detailed route, the ECO stage and finish, each with all 59 groups whole
and every cell of its own type. The repair of placement, the clock tree stage and global route reported
the 59 tie nets as too heavily loaded and left them as they were, because they are dont-touch.

Setup at SS in the router's timing is 7.0 ps lower than without spares, and sign-off's 130.5 ps is 4.2 ps
below the first mix's. The spare flops load the tree's leaves and the legalizer moved cells aside for
the groups. The paths behind the drop were not read.

Open
----

- LVS, DRC on the GDS, antenna, IR drop and the rest of the sign-off command were not run on a layout
  with spares, and ``make ci`` and ``make signoff`` were not run whole.
- No change has been made with the spares yet. The ECO stages of the flow still place new cells, and
  no script that rewires spare cells in metal alone exists or has been tried.
- The spare flops are not dont-touch. Their survival rests on ``make spare-stages``, which reads the
  stage DEFs and sees a lost or resized flop, and not on an attribute that a repair must obey. The DEF
  carries no dont-touch, so the check cannot see the attribute of the other spares either.
- The equivalence job reads the spare flops as the inverse of their tied D and does not prove them.
- The dry run takes its shared cells from the synthesized base netlist, not from release 1.2's routed
  database, and places the 4 repair cells at the changed registers by assumption.
- The tie nets were not judged on their own. The sign-off electrical check passed, and it notes that
  neither Liberty nor the SDC limits fanout.
- The 62 more delay cells on scan inputs lie within the spread of that row from build to build (Plan
  review of release 1.4, F5), and their cause was not read.
