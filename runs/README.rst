Runs
====

One row for each run that decided something. Slack is at the SS corner in func mode, in ps, with the
constraints of its commit. Hold is at the FF corner. Overflow is global-route overflow, and DRC is the
router's violation count. Area is the design area that the layout tool reports (standard cells, taps and
macros). A dash means the stage did not reach that figure.
The DRC deck's draws over the whole die, seed by seed, have a record of their own (DRC over the whole die).
The hand-off timing models are compared with flat timing in a record of their own (Timing models against
flat timing).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area (um2)
     - record
   * - first placement, WALKERS 16
     - d90d81e
     - placement
     - +115.8
     - 0
     - -
     - 0 (trial)
     - -
     - 11,234
     - placement.rst
   * - walker count trial synthesis
     - 2cebb05
     - synthesis
     - +1 to +4 (estimate)
     - 0
     - -
     - -
     - -
     - 9,004 to 11,721
     - sizing.rst
   * - placement, WALKERS 24
     - 701361b
     - placement
     - +129.2
     - 0
     - -
     - -
     - -
     - 13,280
     - placement.rst
   * - first full pass, clock tree to GDS, and the first whole sign-off run
     - 13b5962 (flow at f198bce)
     - GDS, ECO
     - +68.4 (ECO stage, router's figure)
     - 0
     - -1.2 at FF (sign-off); +5.2 (ECO stage)
     - 0 after repair (5 edges before)
     - 0 (router); 105 M6.W.2 (kit deck)
     - 13,856
     - first_signoff.rst
   * - ECO stage with a wider hold margin behind input ports, partial sign-off (slack)
     - 3ba9bb4
     - ECO
     - +76.5 (sign-off)
     - 0
     - +5.9 at FF (sign-off)
     - -
     - 0 (router)
     - -
     - first_signoff.rst
   * - B1, band heights from the synthesized unit areas
     - 5acad6e
     - GDS, ECO
     - +54.2 (router)
     - 0
     - +10.0 (router)
     - 0
     - 0 (router); 3 slew violations on the scan enable trunk
     - 13,860
     - band_heights.rst
   * - B2, scan enable trunk of eight loads a buffer
     - e209613
     - GDS, ECO
     - +72.3 (router)
     - 0
     - +10.1 (router)
     - 0
     - 0 (router)
     - 13,833
     - band_heights.rst
   * - L2, M7 power straps, fitted RC table and stage margins
     - e22a9b7
     - GDS, ECO
     - +121.0 (router)
     - 0
     - +10.0 (router)
     - 3 edges over the adjusted capacity, none short of tracks
     - 0 (router)
     - 13,952
     - rc_correlation.rst
   * - release run from a clean checkout, whole sign-off
     - a9541d3
     - GDS, ECO, sign-off
     - +148.9 (sign-off)
     - 0
     - +9.0 at FF (sign-off)
     - 1 edge over the adjusted capacity, none short of tracks
     - 0 (router); none judged by the kit's deck
     - 13,930
     - release_signoff.rst
   * - second release run, after the floorplan check's fix
     - a71c299
     - GDS, ECO, sign-off
     - +148.9 (sign-off)
     - 0
     - +9.0 at FF (sign-off)
     - 1 edge over the adjusted capacity, none short of tracks
     - 0 (router); none judged by the kit's deck
     - 13,930
     - release_signoff.rst
   * - mutant check and walker checker, control mutant 102
     - 013498f
     - RTL simulation
     - -
     - -
     - -
     - -
     - -
     - -
     - mutant_102.rst
   * - closure build 2, repairs after placement change only failing paths, clock model at placement
     - f0b7cdb with trial margins
     - GDS, ECO
     - +170.2 (router)
     - 0
     - +10.0 (router)
     - 1 edge over the adjusted capacity, none short of tracks
     - 0 (router)
     - 13,827
     - closure.rst
   * - closure build 3, global-route hold repair aimed 5 ps past its margin
     - 90b4040 with the hold aim of bafee53
     - GDS, ECO
     - +145.9 (router)
     - 0
     - +10.0 (router)
     - 1 edge over the adjusted capacity, none short of tracks
     - 0 (router)
     - 13,865
     - closure.rst
   * - closure build 4, clock nets estimated apart at global route
     - 503cdd5
     - GDS, ECO
     - +119.5 (router)
     - 0
     - +10.0 (router)
     - 0
     - 0 (router)
     - 13,817
     - closure.rst
   * - closure build 5, the release 1.0 layout (rebuilt as build 7 at 90b61ac)
     - 7b2caaa
     - GDS, ECO
     - +130.0 (router)
     - 0
     - +10.0 (router)
     - 3 edges over the adjusted capacity, none short of tracks
     - 0 (router)
     - 13,817
     - closure.rst
   * - closure build 6, margins of builds 4 and 5
     - 801bdac
     - GDS, ECO
     - +112.5 (router)
     - 0
     - +10.0 (router)
     - 3 edges over the adjusted capacity, none short of tracks
     - 0 (router)
     - 13,833
     - closure.rst
   * - release 1.0 from a clean checkout, whole sign-off and release bars
     - f1917fb
     - GDS, ECO, sign-off
     - +136.6 (sign-off)
     - 0
     - +6.2 at FF (sign-off)
     - 3 edges over the adjusted capacity, none short of tracks
     - 0 (router); none judged by the kit's deck
     - 13,817
     - release_1_0.rst
   * - release 1.1 from a clean checkout, whole sign-off, DRC deck on the other windows, release bars
     - d4e07cc
     - GDS, ECO, sign-off
     - +136.6 (sign-off)
     - 0
     - +6.2 at FF (sign-off)
     - 3 edges over the adjusted capacity, none short of tracks
     - 0 (router); none judged by the kit's deck in the run's 56 windows or the flow's deck in the other 224
     - 13,817
     - release_1_1.rst
   * - release 1.2 trial, every stage timing each gate input alone, release 1.1 netlist
     - 137c609
     - global route (stopped)
     - +115.6 (global route)
     - 0
     - -4.1 at FF (global route)
     - 0 edges over the adjusted capacity
     - -
     - 13,826
     - release_1_2.rst
   * - release 1.2 build B, input ports' hold delay at placement, margins 50, 10, 25
     - cc23f87
     - GDS, ECO
     - +145.4 (router)
     - 0
     - +10.1 (router)
     - 1 edge over the adjusted capacity, none short of tracks
     - 0 (router)
     - 13,859
     - release_1_2.rst
   * - release 1.2 build C, margins 70, 10, 5 and allowances of B
     - 46d1026
     - GDS, ECO
     - +137.8 (router)
     - 0
     - +10.0 (router)
     - 5 edges over the adjusted capacity after the top-up
     - 0 (router)
     - 13,870
     - release_1_2.rst
   * - release 1.2 build D, margins 60, 20, 0
     - 6ca566a
     - GDS, ECO
     - +132.1 (router)
     - 0
     - +10.1 (router)
     - 2 edges over the adjusted capacity after the top-up
     - 0 (router)
     - 13,896
     - release_1_2.rst
   * - release 1.2 build E, margins 65, 20, 10, clock gates at their largest advance
     - 2ee72d2
     - GDS, ECO
     - +135.4 (router)
     - 0
     - +10.0 (router)
     - 4 edges over the adjusted capacity after the top-up
     - 0 (router)
     - 13,861
     - release_1_2.rst
   * - release 1.2 build F, layer table refitted to E and B (not kept)
     - 764f67a
     - GDS, ECO
     - +116.3 (router)
     - 0
     - +10.0 (router)
     - 0 edges over the adjusted capacity
     - 0 (router)
     - 13,802
     - release_1_2.rst
   * - release 1.2 build G, critical length factor at global route, the release 1.2 layout
     - b1c4536
     - GDS, ECO
     - +135.8 (router)
     - 0
     - +10.0 (router)
     - 2 edges over the adjusted capacity after the top-up
     - 0 (router)
     - 13,860
     - release_1_2.rst
   * - release 1.2 from a clean checkout, whole sign-off, own checks, release bars
     - 9a51eab
     - GDS, ECO, sign-off
     - +143.0 (sign-off)
     - 0
     - +8.5 at FF (sign-off)
     - 2 edges over the adjusted capacity after the top-up
     - 0 (router); none judged by the kit's deck in the run's 56 windows or the flow's deck in the other 224; no latch-up marker over the whole die
     - 13,860
     - release_1_2.rst
   * - release 1.3, frag_off patched into the release 1.2 database, whole sign-off of the changed block
     - 1615110
     - GDS, ECO stages, sign-off
     - +141.8 (sign-off)
     - 0
     - +8.6 at FF (sign-off)
     - 0 (incremental route of 359 nets)
     - 0 (router); none judged by the kit's deck in the run's 56 windows; no latch-up marker over the whole die
     - 13,754 (cells and macros, sign-off)
     - release_1_3.rst
   * - release 1.3 from an empty clone, one make signoff: release 1.2 rebuilt and signed off, the changed block patched and signed off, own checks on both
     - ebab460
     - GDS, ECO stages, both sign-offs
     - +143.0 and +141.8 (sign-off)
     - 0
     - +8.5 and +8.6 at FF (sign-off)
     - as release 1.2; 0 (incremental route of 359 nets)
     - 0 (router); none judged by the kit's deck in either run's 56 windows or the flow's deck in the other 224 of each; no latch-up marker over either die
     - 13,860 and 13,754
     - release_1_3.rst
   * - release 1.4 spare cells, mix kept: 59 groups, 895 cells, full layout with slack and electrical sign-off
     - aa0eb56
     - GDS, sign-off slack and electrical only
     - +130.5 (sign-off), +121.2 (router)
     - 0
     - +7.9 at FF (sign-off)
     - not read
     - 0 (router)
     - 13,986
     - spares.rst
   * - release 1.4 hold delay for each port, mean allowance over five builds (no spares)
     - 9e87fe0
     - GDS, router's extraction
     - +140.0 (router)
     - 0
     - +15.2 at FF over the input ports (router)
     - not read
     - 0 (router)
     - not read
     - release_1_4.rst
   * - release 1.4 integration with spares, port allowances of 9e87fe0: 1,750 input-port cells
     - c99c09b
     - GDS, own RC and margin checks
     - +145.1 (router)
     - 0
     - +15.4 at FF over the input ports (router)
     - not read
     - 0 (router)
     - not read
     - release_1_4.rst
   * - release 1.4 flow on the release 1.2 RTL (build X), judgement build
     - df9b00b with rtl/ of 9a51eab
     - GDS, own RC and margin checks
     - +150.3 (router)
     - 0
     - +16.6 at FF over the input ports (router)
     - none reported after the top-up's reroute
     - 0 (router)
     - 13,926
     - release_1_4.rst
   * - release 1.4 from an empty clone, one make signoff, release bars
     - df9b00b
     - GDS, sign-off
     - +135.5 (sign-off), +133.6 (router)
     - 0
     - +8.4 at FF (sign-off)
     - none reported
     - 0 (router); none judged by the kit's deck in the run's 56 windows or by drc-rest in the other 224
     - 13,958
     - release_1_4.rst
   * - hold-path tables behind the port allowances, seven layouts rebuilt from empty clones
     - c99c09b, 98fea63, ff16991, 62c4b93, 6903a14, 00a216d, 9e87fe0
     - GDS, hold-path tables
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - release_1_4.rst
   * - release 1.5 first layout of the changed RTL, whole sign-off with release 1.4's bench
     - d547ebc
     - GDS, sign-off
     - +107.8 (sign-off), +97.0 (router)
     - 0
     - +8.9 at FF (sign-off)
     - 4 gcell edges over the adjusted capacity, none short of tracks
     - 0 (router)
     - 14,030
     - release_1_5.rst
   * - release 1.5 from an empty clone, one make signoff, release bars
     - 6764034
     - GDS, sign-off
     - +107.8 (sign-off), +97.0 (router)
     - 0
     - +8.9 at FF (sign-off)
     - 4 gcell edges over the adjusted capacity, none short of tracks
     - 0 (router); none judged by the kit's deck in the run's 56 windows or by drc-rest in the other 224
     - 14,030
     - release_1_5.rst
   * - release 1.6 build L1, tables refitted on release 1.5's layout
     - bec27f6
     - GDS, own RC and margin checks
     - +137.5 (router)
     - 0
     - +10.0 at FF (router)
     - 0 gcell edges over the adjusted capacity after the top-up
     - 0 (router)
     - 14,068
     - release_1_6.rst
   * - release 1.6 build L2, tables pooled over two layouts
     - 7fb4c48
     - GDS, own RC and margin checks
     - +147.8 (router)
     - 0
     - +10.0 at FF (router)
     - 2 gcell edges over the adjusted capacity after the top-up
     - 0 (router)
     - 14,031
     - release_1_6.rst
   * - release 1.6 build L4, tables pooled over three layouts
     - ba013fa
     - GDS, own RC and margin checks, sign-off slack and electrical
     - +143.5 (sign-off), +146.3 (router)
     - 0
     - +8.1 at FF (sign-off)
     - 4 gcell edges over the adjusted capacity after the top-up
     - 0 (router)
     - 14,052
     - release_1_6.rst
   * - release 1.6 build L5, tables pooled over four layouts, whole sign-off in the working checkout
     - e19c8d6
     - GDS, sign-off, own RC and margin checks
     - +159.9 (sign-off), +162.6 (router)
     - 0
     - +8.4 at FF (sign-off)
     - 2 gcell edges over the adjusted capacity after the top-up
     - 0 (router)
     - 14,078
     - release_1_6.rst
   * - release 1.6 from an empty clone, one make signoff, release bars
     - e19c8d6
     - GDS, sign-off
     - +159.9 (sign-off), +162.6 (router)
     - 0
     - +8.4 at FF (sign-off)
     - 2 gcell edges over the adjusted capacity after the top-up
     - 0 (router); none judged by the kit's deck in the run's 56 windows or by drc-rest in the other 224
     - 14,078
     - release_1_6.rst
   * - release 1.7 build L6, each input port's delay cells fitted to the built tree, in the working checkout
     - 45e56b3
     - GDS, own RC, margin and port checks
     - +162.8 (router)
     - 0
     - +10.0 at FF (router)
     - 0 gcell edges over the adjusted capacity after the top-up
     - 0 (router)
     - 14,033
     - release_1_7.rst
   * - release 1.7 from an empty clone, one make signoff, release bars
     - e9f0038
     - GDS, sign-off
     - +164.1 (sign-off), +162.8 (router)
     - 0
     - +9.1 at FF (sign-off)
     - 0 gcell edges over the adjusted capacity after the top-up
     - 0 (router); none judged by the kit's deck in the run's 56 windows or by drc-rest in the other 224
     - 14,033
     - release_1_7.rst
