RC correlation and stage margins
================================

The pre-route estimates at placement, after the clock tree and at global route took their layer values
from a stack model in the technology set-up, while the routed stages and sign-off extract with OpenRCX and
the kit's rules. The model's cut resistance was 1.3 to 2.2 ohm against the kit's 6.3 to 17.2 ohm, and its
wire values were not fitted to anything. The estimates now come from a table fitted to extractions of this
block, and each of the three stages adds a measured setup margin on core_clk for its repair.

Method
------

``make rc-table`` extracts the routed database (detail_route.odb) with OpenRCX, the kit's rules and the
kit's cut resistances, as the routed stages do. For every signal net it reads the routed length on each
layer and the vias on each cut layer from the DEF, and the total resistance and capacitance from the SPEF.
A weighted least-squares fit of the totals against the lengths and via counts gives ohm/um and fF/um for
M2 to M7 and ohm per via for V1 to V6. Each net weighs by the inverse of its length. Clock nets and nets
with a non-default rule are left out of the layer fit. The router starts on M2, so no signal wire lies on
M1. Its row carries the rules' resistance and M2's capacitance, since both layers have the same width and
pitch. M8, M9, V7 and V8 carry only the power grid and keep the kit's values. The signal and clock rows
average the layers by the routed length of signal and clock nets, and feed set_wire_rc.

``make stage-margins`` times the 200 worst setup endpoints of the extracted final database at SS, and the
same endpoints, matched by name, on place.odb (ideal clocks, placement estimate), cts.odb (propagated
clocks, placement estimate, clock wires on M5) and global_route.odb (global-route estimate), each with the
constraints and derates of its stage. The shift is the stage slack less the extracted slack. Each stage's
margin is its largest shift less the 20 ps allowed, plus 5 ps, rounded up to 5 ps and never below 0. An
endpoint missing from a stage, or unconstrained there, is never dropped. It stops the table and fails
both checks.

Runs
----

Run 0 is the stack-model layout that the build held when this work began. It was made shortly before
commit a6a384c, from a flow/settings.tcl that differs from that commit's. Runs 1 to 4 used the flow of
a6a384c with the changes of this record, at four threads, and each reran synthesis, since the synthesis
script reads the wire values.

.. list-table::
   :header-rows: 1

   * - run
     - RC table
     - margins (ps), place, cts, global route
     - extracted WNS (ps)
     - design area (um2)
   * - 0
     - stack model
     - 0, 0, 0
     - +68.4
     - not recorded
   * - 1
     - fitted to run 0
     - 0, 0, 0
     - +68.5
     - 13,898
   * - 2
     - fitted to run 1
     - 0, 0, 0
     - +42.4
     - 13,901
   * - 3
     - fitted to runs 1 and 2 together (the committed table)
     - 0, 0, 0
     - +70.5
     - 13,921
   * - 4
     - as run 3
     - 235, 35, 5 (measured on run 3, the committed margins)
     - +101.5
     - 13,976

A table fitted to one layout moved M6 and M7 capacitance by about 5% in the next one (M6 from 0.1971 to
0.2067 and back to 0.1956 fF/um, M7 from 0.1540 to 0.1448 and back to 0.1540). The committed table is
therefore fitted to runs 1 and 2 together (118,556 nets, ``make rc-table`` on run 2 with RC_TABLE_POOL
naming run 1's extraction), and run 3 checked it on a layout that it did not come from.

Layer values
------------

The fit's own standard error is under 0.02% for wire resistance, 0.2% for vias and 0.6% for capacitance. The
table below compares the flow's values with a fresh fit to the extraction of the same build, before (run
0, stack model) and after (run 4, committed table).

.. list-table::
   :header-rows: 1

   * - layer
     - R before (ohm/um)
     - C before (fF/um)
     - R after (ohm/um)
     - C after (fF/um)
   * - M2
     - 30.86 (+4.2%)
     - 0.1928 (-7.8%)
     - 29.63 (+0.0%)
     - 0.2123 (-2.6%)
   * - M3
     - 30.86 (-1.3%)
     - 0.1928 (+11.7%)
     - 31.26 (+0.0%)
     - 0.1731 (+1.0%)
   * - M4
     - 17.36 (-3.6%)
     - 0.1928 (-2.8%)
     - 18.01 (+0.0%)
     - 0.1976 (-2.0%)
   * - M5
     - 17.36 (-8.5%)
     - 0.1928 (+16.8%)
     - 18.96 (-0.0%)
     - 0.1663 (+0.2%)
   * - M6
     - 9.77 (-17.6%)
     - 0.1928 (-2.2%)
     - 11.86 (-0.0%)
     - 0.2012 (-1.1%)
   * - M7
     - 9.77 (-21.7%)
     - 0.1928 (+25.2%)
     - 12.47 (-0.0%)
     - 0.1498 (+0.9%)
   * - V1 to V3
     - 1.7 to 2.2 ohm (-87 to -90%)
     -
     - 17.06 to 17.11 ohm (0.0%)
     -
   * - V4 to V6
     - 1.3 to 1.7 ohm (-85 to -89%)
     -
     - 8.14 to 11.80 ohm (+0.0 to +0.2%)
     -
   * - all nets
     - total R -42.4%
     - total C +2.7%
     - total R 0.0%
     - total C -1.0%

``make rc-check`` on run 4 passed the layer comparison:

    rc_fit: 59403 signal nets of build/rc/routed/routed.def fitted against build/tech/rc.csv
    M7     C fF/um                0.1498     0.1484    0.53%   +0.91%
    rc_fit: PASS, every layer within 5% of extraction

``make rc-check-bad`` scales every capacitance of the build's table by 1.2, and the check failed as it
should:

    rc_fit: FAIL, 7 figures outside 5%: M2 C fF/um +17.0%, M3 C fF/um +21.2%, M4 C fF/um +17.6%, ...

Global-route slack
------------------

The 200 worst endpoints by extracted slack on detail_route.odb were timed on global_route.odb with
estimate_parasitics -global_routing, no margin, and matched by name. No endpoint was missing in any run.

.. list-table::
   :header-rows: 1

   * - run
     - mean shift (ps)
     - standard deviation (ps)
     - range (ps)
     - endpoints beyond 25 ps
   * - 0
     - -32.3
     - 14.7
     - -74.8 to -6.8
     - 125
   * - 1
     - -25.5
     - 11.5
     - -56.9 to +16.4
     - 109
   * - 2
     - -26.0
     - 13.3
     - -86.4 to +7.7
     - 107
   * - 3
     - -31.9
     - 15.0
     - -89.9 to +17.8
     - 140
   * - 4
     - -29.4
     - 12.3
     - -80.7 to -4.9
     - 111

The global-route estimate stays about 30 ps pessimistic with correlated layer values. On run 1 its nets
carried 10.9% more capacitance than the extraction (14% on nets under 0.5 fF) and 3% less resistance, so
the global routes are longer than the routed wires. The worst cases are the memories' address and enable
pins and the clock-gate enables. The target of 25 ps is missed, and ``make rc-check`` fails on this part.

Stage margins
-------------

Shifts on run 3, which set the committed margins:

.. list-table::
   :header-rows: 1

   * - stage
     - mean (ps)
     - standard deviation (ps)
     - largest (ps)
     - endpoints over 20 ps
     - margin (ps)
   * - placement
     - +79.1
     - 38.8
     - +248.5 (a miss-queue clock-gate enable)
     - 196
     - 235
   * - after the clock tree
     - -15.7
     - 31.0
     - +49.3
     - 33
     - 35
   * - global route
     - -31.9
     - 15.0
     - +17.8
     - 0
     - 5

The same measurement gave placement margins of 230 and 210 ps on runs 1 and 2, and clock-tree margins of
90 and 85 ps. The clock-tree margin follows a few outlying endpoints and moves from run to run.

``make margin-check`` on run 4, each stage with its margin:

.. list-table::
   :header-rows: 1

   * - stage
     - mean (ps)
     - range (ps)
     - endpoints over 20 ps
   * - placement
     - -29.0
     - -71.0 to +75.3
     - 2
   * - after the clock tree
     - -64.3
     - -122.8 to +12.6
     - 0
   * - global route
     - -34.4
     - -85.7 to -9.9
     - 0

The check fails at placement on u_miss_queue.g_entry[2].u_entry.u_clock_gate.u_cell/ENA (+75.3 ps) and
u_lookup_check.check_same_key$_DFFE_PP_/D (+30.1 ps). Without its margin, placement read 307.5 ps of setup
slack on run 4, the clock tree stage 55.7 ps and the extraction 101.5 ps, so the mean placement shift rose
from +79 ps on run 3 to +206 ps. Placement gains slack under its margin that the clock tree stage does not
keep, and the shift grows with the margin. A larger margin is therefore not expected to close the check. At
a clock-gate enable, placement with ideal clocks also misses the early arrival of the gate's own clock.

``make margin-check-bad`` runs the check with a table of zero margins, which failed as it should on 203
endpoints.

Stage figures of run 4
----------------------

Slack at SS in ps as each stage log gives it, with the stage's margin included. Hold is the worst at either
corner. TNS was 0 at every stage.

.. list-table::
   :header-rows: 1

   * - stage
     - added uncertainty (ps)
     - setup WNS
     - hold WNS
   * - placement
     - 235
     - +72.5
     - not timed
   * - clock tree
     - 35
     - +20.7
     - +10.0
   * - global route, before repair
     - 5
     - +4.5
     - +0.5
   * - global route, after repair
     - 5
     - +73.6
     - +8.1
   * - detailed route, extracted
     - 0
     - +101.5
     - +6.7
   * - ECO stage, one round, 83 delay cells
     - 0
     - +101.5
     - +10.0

Sign-off slack and parasitics
-----------------------------

``signoff run signoff/hohoe_ptw.toml --only slack,parasitics -D build=build`` on run 4 passed both checks
in 7.5 minutes. This is a partial run (SIGNOFF PARTIAL), not a sign-off.

    PASS  parasitics   3 of 3 items passed, 447 s
    PASS  slack        42 of 42 items passed, 448 s
    figures: period_ns=1.176 setup_slack_ns=0.1071 hold_slack_ns=0.00869

Setup slack in func mode at SS was +107.1 ps against the flow's +101.5 ps, and hold +8.7 ps at FF against
+10.0 ps. Sign-off extracts the exported DEF with OpenROAD, and the flow's own extraction does not give the
same values. The fit above, run on sign-off's SS parasitics of run 4, put these layers outside 5% of the
table:

.. list-table::
   :header-rows: 1

   * - layer
     - table C (fF/um)
     - sign-off C (fF/um)
     - table against sign-off
   * - M2
     - 0.2123
     - 0.1733
     - +22.5%
   * - M3
     - 0.1731
     - 0.1543
     - +12.2%
   * - M5
     - 0.1663
     - 0.1532
     - +8.5%
   * - V6
     - 8.138 ohm
     - 8.620 ohm
     - -5.6%

M4, M6 and M7 capacitance, every wire resistance and V1 to V5 were within 4.2%. Over the same 60,164 nets
the flow's extraction carries 7.8% more capacitance and 1.6% less resistance than sign-off's, so the
routed stages and the table are slightly pessimistic against sign-off.

Not checked
-----------

The layer fit covers signal nets only. Clock nets carry a non-default rule and were not fitted, and the
clock tree stage prices its wires by M5's row. Hold slack was not correlated. The table was fitted and
checked at the one corner that the kit's rules describe, and the fast corner reads the same SPEF. Extracted
slack in this record is the flow's own OpenRCX extraction of the final database. Sign-off's extraction is
compared with it only through the worst slack above.
