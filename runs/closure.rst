Closure builds
==============

Closure builds 0 to 7 were made in the main build folder at four threads, each from the committed flow
of its time. Build 0 is the layout of 013498f rebuilt, build 1 adds hold repair at missing ends only,
build 2 the repairs that change only failing paths and the clock model at placement, build 3 the aim
past the hold margin at global route, and build 4 the clock nets' own estimate at global route. Builds
5 to 7 differ only in their tables. Build 7 is build 5 rebuilt at commit 90b61ac (the repairs moved
behind shared procedures), and its final.def came out byte for byte the same, so builds 5 and 7 are one
layout, the closing layout. Slack is the ECO stage's figure at SS on the router's extraction.

.. list-table::
   :header-rows: 1

   * - build
     - margins used (ps)
     - layer table
     - setup slack (ps)
     - hold delay cells
     - design area (um2)
     - layer check
     - global-route slack beyond 25 ps
   * - 0
     - 355, 110, 10
     - layout L2
     - +144.7
     - 3,813
     - 13,930
     - not run
     - 47 in the release run
   * - 1
     - 355, 110, 10
     - layout L2
     - +113.7
     - 3,080
     - 13,889
     - not run
     - not run
   * - 2
     - 130, 60, 10 (trial, set by hand)
     - layout L2
     - +170.2
     - 2,128
     - 13,827
     - M5 C +5.6%, M6 C +5.4%
     - 63, mean -19.0 ps
   * - 3
     - 100, 20, 25 (build 2)
     - build 2
     - +145.9
     - 3,066
     - 13,865
     - M5 C -6.0%
     - 10, mean -8.5 ps
   * - 4
     - 75, 45, 0 (build 3)
     - builds 2 and 3
     - +119.5
     - 2,554
     - 13,817
     - M7 C +5.9%
     - 37, mean -12.5 ps
   * - 5 and 7
     - 50, 10, 25 (build 4)
     - builds 2 to 4
     - +130.0
     - 2,528
     - 13,817
     - pass, M7 C -3.9% at most
     - 10, mean -13.0 ps
   * - 6
     - 50, 15, 25 (builds 4 and 5)
     - builds 2 to 4
     - +112.5
     - 2,709
     - 13,833
     - M7 C -5.9%
     - 45, mean -13.2 ps

Outline
-------

The die (198.396 x 133.920 um) and core (196.236 x 131.760 um) stand in the floorplan settings. The
floorplan stage measures the netlist again and fails when it would fill the fixed core more than 5
points away from 50%. On the netlist of build 7, synthesized with the layer table of builds 2 to 4,
``make outline-derivation`` reads::

    outline: cells 7006.1 um2 (7821.4 with scan twins), macros 4935.7 um2, taps 85.2 um2
    outline: this netlist at 50% would take a core of 196.283 x 130.855 um
    outline: 49.7% of the fixed core of 196.236 x 131.760 um, aimed at 50% within 5 points
    outline_derivation: PASS

and ``make outline-derivation-bad`` fails on an outline shrunk by a tenth on each side (61.5%). The
floorplan check holds the placed utilization to the same tolerance (52.2% on build 7).

Hold repair
-----------

On build 0 the global-route stage found 457 ends under the 10 ps hold margin, the worst 0.06 ps short,
and inserted 1,876 delay cells, because by default the router's hold repair also keeps slack in hand at
ends that meet the margin. Both hold repairs now pad only the ends that miss the margin, and the one at
global route aims 5 ps past it, since the full global route after repair moved one end of build 3 from
the margin to -0.3 ps. ``make hold-buffers`` counts the delay cells of the final layout by the path that
each serves.

.. list-table::
   :header-rows: 1

   * - path
     - build 0
     - build 5
   * - input ports, AXI
     - 615
     - 351
   * - input ports, L1
     - 196
     - 52
   * - input ports, scan
     - 25
     - 15
   * - through-bus in
     - 1,201
     - 749
   * - through-bus middle hop
     - 28
     - 38
   * - scan inputs
     - 1,367
     - 1,149
   * - into a memory
     - 115
     - 37
   * - register to register
     - 266
     - 137
   * - all, and their area
     - 3,813, 256.1 um2
     - 2,528, 175.9 um2

The through-bus out hop has none. Most of what remains is needed, because every minimum input delay is
0 ps while the registers behind the ports see the clock some 120 ps later at FF, and a scan input is
loaded straight from the neighbouring flop's output. The count still moves by some 600 cells from build to
build with the clock tree (2,128 on build 2, 3,066 on build 3). Workload power was 51.5 mW on build 0
(sign-off command, power only) and 51.3 mW on build 5 in the release 1.0 run, whose hold slack at FF
is +6.2 ps in both modes (Release 1.0). The design area fell from 13,930 to 13,817 um2.

Stage margins
-------------

``make stage-shift`` times each of the 200 worst extracted endpoints from the same startpoint on both
sides and splits the shift (stage slack less extracted slack) into capture clock, launch clock, wire, and
the cells on the path, which are split into the same cells, cells resized after the stage, and cells
added or removed. On build 0, at no margin, placement read +224 ps better on average (+361.5 ps at most).

.. list-table::
   :header-rows: 1

   * - share of the placement shift (ps)
     - build 0, mean
     - build 0, largest end
     - build 2, mean
   * - clock (capture and launch)
     - +57.6
     - +80.0
     - +29.0
   * - wire
     - +5.3
     - +2.0
     - +1.5
   * - same cells
     - +2.4
     - +1.6
     - -3.6
   * - cells resized after placement
     - +85.6
     - +214.6
     - +2.3
   * - cells added less cells removed
     - +73.0
     - +63.3
     - +5.5
   * - shift
     - +223.8
     - +361.5
     - +34.7

The clock-tree stage resized 18,373 cells although no end failed (11,803 threshold swaps and 2,272
down-sizes), which gave back the slack that placement's margin had bought, and each table raised the
next placement margin. Repairs after placement now change only the cells of failing paths. Placement
gives the ideal clock the registers' mean arrival and slew, measured on the last layout, and each clock
gate its earlier arrival, so the ports see the tree's latency.

A margin can cover a stage's estimate but not the cells that later stages add. On build 3 the clock-tree
stage read a memory address pin 114 ps better than extraction because global route later put 208 ps of
hold delay cells on its path. The margins are therefore set and checked on the final layout's cells,
timed as each stage times them. The largest shift of one build still moves by up to 25 ps from build to
build with the skew on the worst paths, so the table takes the largest shift of the builds that it
names.

.. list-table::
   :header-rows: 1

   * - measured on
     - placement
     - clock tree
     - global route
   * - build 3, largest shift
     - +89.2
     - +58.3
     - +7.9 (estimate of build 3)
   * - build 4, largest shift
     - +64.0
     - +24.5
     - +36.3
   * - build 5, largest shift
     - +55.7
     - +28.5
     - +23.2
   * - build 6, largest shift
     - +55.7
     - +29.2
     - +14.0
   * - table of build 4, which built build 5
     - 50
     - 10
     - 25
   * - table of builds 4 and 5, which built build 6
     - 50
     - 15
     - 25
   * - table of builds 4 to 6
     - 50
     - 15
     - 25

The tables of consecutive builds differ by 5 ps at most. Each margin has one cause. At placement it is
the clock. The worst end of build 4 (u_walk_step.vpn[31]) is captured 37.6 ps earlier than the
registers' mean arrival and its wires read 14.5 ps long, and the placement shift averages +28.9 ps, of
which the capture clock is +28.3 ps. After the tree the same end keeps +14.6 ps of capture clock and the
wire. At global route it is one path's cell delays (+33.2 ps at g_response[2].u_response.response[24]),
while the clock arrivals agree within 5 ps on average since the clock nets have their own estimate.

``make margin-check`` on build 7 passes on the final layout's cells (placement +5.8 ps, clock tree
+18.5 ps, global route -1.8 ps at most). Its comparison of each stage's own database is printed and
not judged. There, 73 of the 200 ends read more than 20 ps better there, up to +96.3 ps at placement on the L1
ingress registers, whose input paths get their hold delay cells only after the tree.

Structures built at placement
-----------------------------

The scan enable tree's protection and the port buffers moved from the clock-tree stage to placement.
Both later stages count them before and after their repair and stop if one was taken apart. Build 7::

    placement: 585 cells of the scan enable tree kept as they stand
    placement: 2013 port buffers, 579 of them in a fence
    cts: scan enable tree 585 dont-touch cells before repair, 585 after; buffered ports 2033 before, 2033 after
    global route: scan enable tree 585 dont-touch cells before repair, 585 after; buffered ports 2033 before, 2033 after

Layer table
-----------

The layer target is met when the table and a fresh fit of the layout that it built agree within 5% on
every signal layer. Resistance agreed within 0.2% and the cuts within 1% in every round. Capacitance
agreed as below, with each layer's routed signal wire (um) of the layout checked.

.. list-table::
   :header-rows: 1

   * - layer
     - build 2, table of L2
     - round 1, build 3, table of build 2
     - round 2, build 4, table of builds 2 and 3
     - round 3, build 5, table of builds 2 to 4
     - build 6, same table
   * - M2
     - +1.7% (85,329)
     - -0.1% (88,786)
     - +0.2% (85,325)
     - -1.7% (89,976)
     - -1.7% (88,913)
   * - M3
     - +2.4% (117,589)
     - -3.4% (127,513)
     - +0.5% (119,265)
     - +0.0% (125,472)
     - -0.3% (126,506)
   * - M4
     - +3.9% (160,071)
     - -1.0% (162,275)
     - +0.3% (159,918)
     - -1.7% (163,910)
     - -0.7% (163,251)
   * - M5
     - +5.6% (73,629)
     - -6.0% (87,039)
     - +3.9% (77,404)
     - -0.8% (82,278)
     - -2.0% (82,720)
   * - M6
     - +5.4% (131,765)
     - -2.4% (135,944)
     - +0.9% (131,948)
     - -0.0% (132,723)
     - -0.6% (130,428)
   * - M7
     - +3.3% (29,278)
     - -4.1% (25,609)
     - +5.9% (22,808)
     - -3.9% (29,874)
     - -6.0% (28,431)

A table fitted to one layout missed the next by 6% on M5, and one fitted to two layouts missed on M7. The
third round, fitted to builds 2 to 4 together, met the target on the layout that it built. M7 carries
the least signal wire (under 5% of the total), and its capacitance per um moved from 0.1388 to 0.1538
fF/um between builds 4 and 6, so the same table missed it on build 6 by 0.9 points. The clock rows
are printed by the check and not counted, since global-route slack judges them. They rest on 3,000 to
9,000 um of clock wire a layer, and on build 5 M5 and M6 clock capacitance read 6.6% and 5.4% off.

Global-route slack is recorded with its fourth attempt in RC correlation and stage margins (Clock nets
estimated apart).

Not checked
-----------

The trial margins of build 2 were set by hand and are not a generated table. Builds 0 to 4 had no
sign-off run. Hold slack was not correlated between stages. The hold delay count moves with the clock
tree by some 600 cells from build to build, and no chain order was tried that would need fewer on the
scan inputs.
