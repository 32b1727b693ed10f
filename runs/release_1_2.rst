Release 1.2
===========

Release 1.2 rebuilds the frozen RTL with three changes to the flow. Every layout stage and stage analysis
times each input of a gate on its own arc, as sign-off does. The input ports get their hold delay at
placement, on their own nets, and later hold top-ups go on the branch of the short path. The stage margins
are set and judged on each stage's own database. The RTL is unchanged since commit ec47f3d.

Builds B to F below were made at four threads in the main build folder, each from the commit named. Slack
figures of the builds are the router's own OpenRCX extraction at SS (``make worst-paths``, the ECO
stage's log), not the sign-off command's. Build A was a trial of the uncommitted first version of the
placement step.

Timing in the layout stages
---------------------------

The router's timer by default times two inputs of a gate that carry one net as switching together. On
the release 1.1 layout about 10,800 cells have such inputs, and an AO32x1 arc from A2 read 52.3 ps there
against 34.4 ps in OpenSTA, which sign-off runs. The timing models already took each input alone. Every
layout stage, extraction and the stage-slack, path and clock-gate analyses now source the same hook once
the database is read (tools/README.rst, Timing). The first build with this change alone ran from
placement to global route on the release 1.1 netlist and floorplan.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 flow
     - every stage with each input alone
   * - placement, worst setup slack with its 50 ps margin
     - +89.7 ps
     - +108.9 ps
   * - placement, cells resized and buffers added by repair
     - 85 and 37
     - 81 and 28
   * - clock tree, worst setup slack after repair, 10 ps margin
     - +93.9 ps
     - +129.6 ps
   * - clock tree, hold delay cells (ends short)
     - 1,934 (2,018)
     - 2,014 (2,076)
   * - global route, worst setup and hold slack before repair, 25 ps margin
     - +73.5 and -3.7 ps
     - +112.5 and +2.6 ps
   * - global route, hold delay cells
     - 243
     - 272
   * - global route, worst hold slack after the full route
     - +4.2 ps
     - -4.1 ps (axi_rvalid to u_axi_read.beat_valid), the stage stops
   * - design area after global route
     - 13,796 um2
     - 13,826 um2

The stages now read setup 19 to 39 ps better, as sign-off does, and their repairs no longer serve paths
that only the joined timing showed failing. The hold miss at global route was an input port path whose
hold was repaired 5 ps past the margin and then moved by 19 ps in the full route that follows the repair.
It led to the second change below and to a top-up after the full route.

Hold delay at the input ports
-----------------------------

On the release 1.1 layout the block's worst setup path at SS ran from l1_3_req_valid to
g_ingress[3].u_ingress.spare[9], through three delay cells behind the AO32 that joins it to the data
inputs, which served the hold of l1_3_req_ctx[1] at FF::

    130.4  l1_3_req_valid  g_ingress[3].u_ingress.spare[9]$_DFFE_PP_/D   input8965 HB1xp67 33.6; hold11338 HB2xp67 51.6; eco_hold_1_28512469 HB1xp67 34.2
    132.5  l1_3_req_valid  g_ingress[3].u_ingress.spare[36]$_DFFE_PP_/D  input8965 HB1xp67 33.6; hold11341 HB2xp67 52.0; eco_hold_1_28712471 HB1xp67 33.6
    133.0  g_walker[9].u_walker.ctx[0]$_DFFE_PP_/QN  u_walk_cache.request_vpn[23]$_DFFE_PP_/D

The hold need of an input path is known once the port buffers and placement's clock model exist, except
for the clock spread between the port registers and the reference register of the input delays, which an
ideal clock cannot show. ``make hold-allowance`` measures that spread at FF on the extracted final layout,
with the derates, for each class of input port, and placement adds the class's allowance to the hold
uncertainty while it pads each input port on its own net, between the port and its port buffer, to 15 ps
of hold slack (Hohoe-PTW flow, Placement and scan stitching). The later stages top up only the ends that
still miss, on the latest pin of the short path whose worst setup path is not the end's own, and leave the
scan inputs to the router's repair. The delay for one input's hold therefore no longer sits on a segment
that another input's setup path shares. On build G, the release 1.2 layout, the worst setup paths at SS
on the router's extraction are (``make worst-paths``, port buffers named input and output)::

    135.8  l1_3_req_valid  g_ingress[3].u_ingress.spare[1]$_DFFE_PP_/D   port_hold_16410118 HB3xp67 73.7; input8990 HB1xp67 24.8
    136.5  u_walk_step.leaf_frag_limit[3]$_DFFE_PP_/QN  u_fill.fill_word[8]$_DFFE_PP_/D
    141.0  axi_rid[0]  u_axi_read.beat_last$_DFF_P_/D   port_hold_165011604 HB1xp67 26.3; input8246 HB1xp67 90.8
    141.3  u_walk_step.leaf_frag_limit[3]$_DFFE_PP_/QN  u_fill.fill_word[10]$_DFFE_PP_/D
    143.1  l1_2_req_valid  g_ingress[2].u_ingress.spare[16]$_DFFE_PP_/D  port_hold_11210066 HB3xp67 73.7; input8941 HB1xp67 25.0

The worst path is +5.4 ps better than in release 1.1, and no path among the ten worst carries a delay
cell behind a gate that joins it to another input. l1_3_req_valid keeps a delay cell of its own on its
port net, because the valid input has a short path of its own to g_ingress[3].u_ingress.head_valid. That
path ends at +39.9 ps of hold slack at FF on G against the 15 ps margin: the L1 allowance (36.5 ps, the
latest of the class's 588 paths on build D) is far above this register's 15.4 ps, so the port was padded
past what it needed, and the cell costs the block's worst setup path 73.7 ps at SS. This over-padding of
ports whose registers see the clock early is a weakness of one allowance a class, and is listed as
such. The hold of l1_3_req_ctx[1] now sits on that input's own net. The workload power of the release run is given under Release run below.

.. list-table:: Allowances (ps) as measured on each build, the latest capture clock less the reference arrival
   :header-rows: 1

   * - port class
     - release 1.1
     - build B
     - build C
     - build D
   * - L1
     - 19.9
     - 29.6
     - 24.9
     - 36.4
   * - AXI
     - 25.9
     - 28.1
     - 27.2
     - 26.6
   * - through-bus
     - 21.8
     - 31.1
     - 26.2
     - 28.9
   * - register port
     - 5.5
     - 5.4
     - 5.8
     - 5.3
   * - scan
     - 24.1
     - 28.4
     - 25.4
     - 26.9

The spread moves by up to 16 ps from build to build with the clock tree, so each build pads with the
allowance of the one before it, and the top-ups after placement make up the difference.

The first version of the step (build A, not committed) read the hold uncertainty back from the timer after
each class and so added the allowances up (80 ps for the through-bus), and checked the setup slack only
before each cell. It put 2,821 cells on the ports, one AXI path went to -0.2 ps at placement, and the
whole-design setup repair that followed resized 12,128 cells. The committed step sets the uncertainty
from the constraints' value each time and keeps 20 ps of setup slack after each cell.

Hold delay cells by the path that each serves (``make hold-buffers``, delay cells of placement, the
repairs and the ECO stage, not the port buffers):

.. list-table::
   :header-rows: 1

   * - path
     - release 1.1
     - build B
     - build C
     - build D
     - build E
     - build F
   * - input ports, AXI
     - 351
     - 459
     - 474
     - 510
     - 457
     - 435
   * - input ports, L1
     - 52
     - 281
     - 170
     - 212
     - 200
     - 146
   * - input ports, register port and scan
     - 15
     - 32
     - 35
     - 27
     - 28
     - 26
   * - through-bus in
     - 749
     - 1,069
     - 1,030
     - 1,005
     - 1,029
     - 1,008
   * - through-bus middle hop
     - 38
     - 13
     - 40
     - 51
     - 51
     - 45
   * - scan inputs
     - 1,149
     - 679
     - 1,184
     - 1,434
     - 1,103
     - 706
   * - into a memory
     - 37
     - 6
     - 6
     - 70
     - 5
     - 0
   * - register to register
     - 137
     - 184
     - 73
     - 227
     - 91
     - 52
   * - all, and their area
     - 2,528, 175.9 um2
     - 2,723, 196.4 um2
     - 3,012, 217.1 um2
     - 3,536, 248.4 um2
     - 2,964, 214.9 um2
     - 2,418, 178.6 um2

The input ports now carry more cells than before (1,714 against 1,167 on build E), because each port
is padded for the latest register of its class, and each port's delay stands on its own net where
release 1.1 shared some behind the gates that join several inputs. Their final hold slack at FF on build
B averaged 22.9 ps on the through-bus (release 1.1: 20.3 ps) against a 15 ps margin. The scan inputs,
which the router's repair pads, move by up to 750 cells from build to build, as before. Hold met the
margin at FF in every build (ECO stage: +10.0 ps or better).

Stage margins on each stage's own database
-------------------------------------------

``make stage-margins`` now times the 200 worst extracted endpoints on place.odb, cts.odb and
global_route.odb as each stage times them, and ``make margin-check`` judges those databases, printing
the final layout's cells timed as each stage as a diagnosis (Hohoe-PTW flow, Stage margins). On the release
1.1 layout the own databases read up to +96.3 ps better than extraction at placement, on 73 of the 200
endpoints, before hold delay cells were added at global route.

.. list-table:: margin-check on each build's own databases (largest shift with the margins used, ps)
   :header-rows: 1

   * - build
     - margins used, place, cts, global route
     - placement
     - clock tree
     - global route
     - verdict
   * - release 1.1
     - 50, 10, 25
     - +96.3
     - not run
     - not run
     - FAIL, 73 endpoints
   * - B (cc23f87)
     - 50, 10, 25
     - +31.3
     - +11.9
     - -7.8
     - FAIL at placement, from the table's measurement at no margin
   * - C (46d1026)
     - 70, 10, 5
     - -17.2
     - +20.7
     - +10.2
     - FAIL, 1 endpoint
   * - D (6ca566a)
     - 60, 20, 0
     - +66.5
     - -5.6
     - +20.1
     - FAIL, 2 endpoints
   * - E (2ee72d2)
     - 65, 20, 10
     - -4.4
     - -8.0
     - +12.9
     - PASS
   * - F (764f67a)
     - 65, 20, 10
     - -13.6
     - +2.6
     - -0.9
     - PASS

The margins did not settle at first for two reasons. The largest placement shift sat at a clock gate's
enable, whose capture clock depends on where the tree builder puts the gate: the advance of
u_miss_queue.g_entry[3]'s gate was 74.9, 52.4 and 98.6 ps on builds B, C and D, and ``make stage-shift``
put +111.3 ps of D's +128.9 ps placement shift in the capture clock. Placement now gives each gate its
largest advance over the builds kept (``GATE_POOL``), which took that share to +65.1 ps. The table of build
C also fitted a line through the residuals of two builds, which rested on that noise and was taken out:
each margin covers the largest shift over the builds kept (``MARGIN_POOL``), builds C and D for E, and C to
E for F. Builds E and F pass margin-check in a row. Each alone gives 45, 0 and 10 ps (E) and 35, 10 and
0 ps (F), within 10 ps of each other, and pooled with the earlier builds both give the 65, 20 and 10 ps
they were made with. F differs from E in its layer table (RC correlation, below), which re-ran synthesis.

Global-route slack, the fifth attempt
-------------------------------------

On the release 1.1 layout 10 of the 200 worst endpoints read global-route slack more than 25 ps from
extracted slack (mean -13.0 ps, SD 10.4 ps), with the cells of the worst paths loaded more heavily by the
estimate. ``make rc-load-split`` takes every net on the worst path at SS of each of the 200 endpoints
(1,233 nets there), reads its estimated and extracted load in one router session on global_route.odb, and
splits the difference into pin capacitance, length by layer as the estimate prices it, capacitance per
um, and vias. Each term is then taken out of the estimate of those nets and the endpoints are timed
again, so each term also gets its share of the slack shift. The split of the release 1.1 layout, means per
net, with "missed" the 142 nets on the paths of the 10 missed endpoints:

=====================================  ========  ===========  =========  ============
term                                   fF, all   fF, missed   ps, all    ps, missed
=====================================  ========  ===========  =========  ============
pin capacitance                        0.000     0.000
length as priced, all layers           +0.058    +0.198       -6.5       -15.6
of it, the estimate's own scaling      -0.004    +0.230
capacitance per um against extraction  +0.092    +0.104       -4.4       -5.3
load, estimate less extraction         +0.150    +0.301       -10.7      -20.4
slack shift                                                   -13.0      -29.8
=====================================  ========  ===========  =========  ============

Pin capacitance agrees. The estimate counts 12.2 vias a net against 11.9 routed and gives them no
capacitance, which the set-up's values carry spread over the um. On the 669 nets within two gcells the
estimate draws 1.07 um to the pins against 0.48 um routed but prices 0.59 um, and their loads differ by
0.005 fF. On the missed paths the drawn length matches the routed length, and the excess is the
estimate's own scaling of it with the number of global routes through each gcell: the nets of the worst
paths get fewer neighbours than their density suggests (coupling 23.8% of their extracted wire
capacitance against 35.8% over every signal net), so the layer factors, averaged over every net, price
them too long. Taking the extracted capacitance into the estimate left -2.3 ps on average, so the loads
carry the bias and resistance does not.

The fix is a critical row of the length table, the routed length of those nets over their length as the
estimate prices it, weighted by the set-up's capacitance per um (``make rc-gr-critical``). The
global-route estimate picks the nets on the worst path of its own 200 worst endpoints, estimates them
again with every layer factor times that ratio, and reads them back as it does the clock nets. On the
release 1.1 flow the factor was 0.9651 and a rebuild from global route went from 10 misses to 4 (mean
-11.0 ps). On build E of this flow, where every stage already times each gate input alone, it measured
0.9710, and build G was made with it.

.. list-table::
   :header-rows: 1

   * - build
     - mean and SD (ps)
     - range (ps)
     - endpoints beyond 25 ps
   * - release 1.1 (d4e07cc)
     - -13.0, 10.4
     - -44.8 to +23.2
     - 10
   * - release 1.1 flow with the critical factor (0.9651)
     - -11.0, 9.9
     - -42.4 to +22.2
     - 4
   * - D, each gate input alone
     - -3.6, 9.0
     - -32.3 to +20.1
     - 4
   * - E
     - -5.5, 7.7
     - -30.7 to +22.9
     - 1
   * - E's databases timed with the factor 0.9651
     - -3.5, 7.0
     - -26.9 to +22.9
     - 1
   * - F, the layer table refitted to E and B
     - -13.4, 16.3
     - -51.8 to +9.1
     - 49
   * - G, the critical factor 0.9710 (the release layout)
     - -4.8, 7.0
     - -33.1 to +19.5
     - 1

The largest share of the bias went with the change of timing in the stages, and the critical factor
took a little more. On G the one missed endpoint is l1_3_rsp_ppn[26], an output through its port buffer
to the north edge, whose split puts the rest in capacitance per um, which a factor for the whole class
cannot follow net by net. This was the fifth attempt, and ``rc_correlation`` stays in signoff/pending
with G's figure. The count has moved between 1 and 49 over builds of nearly one flow, so one build
within the target would not show that it holds.

Layer table on the released layout
----------------------------------

``make rc-layers-final`` compares the set-up's table with a fresh fit to the extraction of final.odb,
each layer with its routed signal length. On G, the release layout:

::

    M2        C fF/um            0.2117     0.2201    0.26%   -3.84%      87191
    M3        C fF/um            0.1714     0.1717    0.24%   -0.17%     126493
    M4        C fF/um            0.1960     0.1950    0.18%   +0.50%     164891
    M5        C fF/um            0.1642     0.1670    0.29%   -1.70%      82751
    M6        C fF/um            0.1937     0.1966    0.17%   -1.50%     131943
    M7        C fF/um            0.1447     0.1524    0.55%   -5.03%      27817
    rc_fit: FAIL, 1 figures outside 5%: M7 C fF/um -5.0%

Every resistance and via is within 0.2%. M7 capacitance misses by 0.03 points on 27,817 um, 4.5% of the
signal wire (D: -2.6%, E: -5.0%). The table was fitted to the closure builds, before the stages timed each
input alone and placed the ports' hold delay. A refit to builds E and B (M7 0.1513 fF/um) re-ran
synthesis, and its build F missed M6 by +5.1% on 19,336 um of M7 and 49 endpoints of global-route slack,
so the closure table stands and M7 stays in signoff/pending (``rc_layers``).

The latch-up rule over the whole die
------------------------------------

ACTIVE.LUP.1 asks for every device's active to lie within 30 um of a tap of its own well or substrate. The
sign-off command judges it on the windows that it draws, and ``make drc-rest`` only counted it on the
others, because its clips have a 1 um halo. ``make drc-latchup`` (scripts/drc_latchup.py) runs that rule
alone over the whole die of final.gds, from the five layers that it reads (nwell, gate, active, nselect
and pselect), in the deck's form and also as each device's distance to the nearest tap of its well or
substrate. It fails on any marker, on a layer that it cannot read, and after 3,600 s. On G:

::

    devices: 158531 nmos, 169734 pmos; taps: 4319 substrate, 4319 well, in 824 wells
    farthest nmos from a tap of its substrate: 12.404 um, at (138.286, 127.332) um in c13r13
    farthest pmos from a tap of its well: 12.404 um, at (138.286, 128.277) um in c13r13
    drc_latchup: PASS, 0 markers (0 in the deck's form, 0 beyond 30 um of a tap) in 0 windows, 156 s for the check, 157 s in all

``make drc-latchup-bad`` deletes the tap cells of the 70 x 66 um corner beside the walk cache, 483 of them
in the release 1.1 layout, and passes only when every marker lies in that box::

    drc-latchup-bad: 35950 markers inside the box, 0 outside
    drc-latchup-bad: the check failed inside (0 0 70 66) um alone, as it must

No marker remained, so nothing was fixed. The farthest device, 12.4 um from its tap, agrees with the
flow's tap placement, 25 um apart in alternate rows and at both ends of every row segment.

The deck's form of the rule was compared with the unchanged deck on the release 1.1 layout
(``make drc-latchup-deck``). On the clips of the 280 windows with a 1 um halo, 254 were compared and both
gave the same 174 markers (11,457.3 um2, two in each of 87 windows in the columns that no tap column
crosses) to 0 um2. The other 26 lie over the memories and hold no devices. On c05r09 with a 31 um halo,
which holds every tap that can reach the window's devices, the deck ran for 3,647 s at 18.1 GB and found
no marker, as did the deck's form, so that comparison agrees on an empty result alone. Over the whole
die the deck's form is weak: every standard cell merges into one group, so one tap anywhere clears it,
and with the 483 taps of the bad case removed it still gave no marker. The distance form is what finds
that case, and it was checked against a second computation with KLayout region operations
(``--cross-check``), with no difference on the release 1.1 layout or its bad copy.

Release run
-----------

Release 1.2 is commit 9a51eab. It was cloned into an empty folder and built with one command::

    make signoff SIGNOFF_ARGS=--record DRC_REST_JOBS=12

The run rebuilt every stage from synthesis to GDS at four threads, and the layout came out byte for byte
that of build G (final.def sha256 a73dc71d, final.gds 4c937c92, final.v df2f0b55). The sign-off command
ran with eight jobs, then the project's own checks with their failing cases. The release bars ran beside
it on the same build, with their own output folder, once the layout was built.

::

    PASS  slack        42 of 42 items passed, 676 s
    PASS  drc          3 of 3 items passed, 2240 s
            note: the deck ran on 56 of the die's 280 windows; --seed draws others
            note: 31369 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  clocks       16 of 16 items passed, 4111 s
    SIGNOFF PASS hohoe_ptw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    signoff run signoff/hohoe_ptw.toml --release -j 6 --out ../so_release
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hohoe_ptw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table:: The sign-off command's figures
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - setup slack, func, SS, TT and FF
     - +136.6, +250.6, +311.1 ps
     - +143.0, +260.1, +317.6 ps
   * - worst setup path at SS
     - l1_3_req_valid to g_ingress[3].u_ingress.spare[9]
     - u_walk_step.leaf_frag_limit[3] to u_fill.fill_word[8]
   * - hold slack, FF, TT and SS
     - +6.2, +15.5, +22.4 ps
     - +8.5, +16.3, +26.5 ps
   * - port skew (core_clk, SS), clock slew
     - 16.5 ps, 42.4 ps
     - 21.1 ps, 46.0 ps
   * - static drop, VDD and VSS
     - 1.45%, 1.20%
     - 1.45%, 1.20%
   * - workload power at TT
     - 51.3 mW
     - 51.6 mW (macros 37.4 mW)
   * - cell area, standard cells
     - 8,754.9 um2
     - 8,798.1 um2
   * - coverage, mutants
     - 99.1% lines, 98.9% branches; 30 of 30, 19 of 20
     - the same

The hold delay cells take 38 um2 more than in release 1.1 (214.1 against 175.9 um2), and the workload
power of the new layout is 0.25 mW higher, which the command does not split by cell. Hold is met at FF in both modes with +8.5 ps. The command judges its own checks only.
``rc_correlation``, ``rc_layers`` and ``drc_windows`` in signoff/pending are the project's own keys,
which it does not judge.

Own checks of the release run
-----------------------------

.. list-table::
   :header-rows: 1

   * - check
     - release 1.1
     - release 1.2
   * - scan shift, four-state simulation, Vt mix, outline, and their failing cases
     - passed
     - passed (SLVT 6.4% of 57,559 cells, utilization 53.6%)
   * - clock report, floorplan check, outline derivation, and their failing cases
     - passed
     - passed (core_clk at SS 185.0 to 226.2 ps, skew 41.2 ps; 8,173 floorplan checks)
   * - rc-check
     - failed, 10 of 200 beyond 25 ps
     - failed, M7 -5.0% and 1 of 200 beyond 25 ps (-33.1 ps)
   * - rc-layers-final
     - not run
     - failed, M7 -5.0%
   * - margin-check
     - passed on the final layout's cells, not on the own databases
     - passed on each stage's own database (-5.2, -8.5 and +9.5 ps with 65, 20 and 10 ps), the bad case failing on 166 endpoints
   * - views, views-check, views-timing, and their failing cases
     - passed
     - passed (29 checks; 17,262 comparisons within 0.9 ps)
   * - walker check and its failing case
     - passed
     - passed
   * - drc-rest and its failing case
     - 224 windows, no marker in a judged rule
     - 224 windows, no marker in a judged rule (102,806 markers in 14 unjudged rules, ACTIVE.LUP.1 counted)
   * - drc-latchup and its failing case
     - not run
     - passed, 0 markers over the whole die, the farthest device 12.4 um from its tap; the bad case failed inside its box alone (35,950 markers)

::

    global_route    200       0     -4.8     7.0    -33.1    +19.5  u_axi_read.beat_word[2]$_DFF_P_/D
      global_route: l1_3_rsp_ppn[26] -33.1 ps
    stage_margins: FAIL, 1 endpoints more than 25 ps from extracted slack or not timed
    place           200       0    -29.0    13.4    -74.5     -5.2  u_fill.fill_word[11]$_DFFE_PP_/D
    cts             200       0    -24.3     6.6    -62.2     -8.5  l1_1_rsp_tag[6]
    global_route    200       0    -14.8     7.0    -43.1     +9.5  u_axi_read.beat_word[2]$_DFF_P_/D
    stage_margins: PASS, no stage more than 20 ps better than extraction
    drc_rest: PASS, 224 windows, 102806 markers in 14 rules that the sign-off runs did not judge, no other marker

``make signoff`` ended with ``signoff: 23 passed, 2 failed`` after 143 minutes, the release bars running beside
it for 86 of them. Only ``rc-check`` and ``rc-layers-final`` failed, whose misses stand in signoff/pending
as ``rc_correlation`` and ``rc_layers``.

Not checked
-----------

The deck itself was never run on the whole die. Its comparison with the whole-die check ran on the
release 1.1 layout only (The latch-up rule over the whole die, above), and the release 1.2 layout was not
compared. A 31 um halo clip of c11r02 was stopped after 36 minutes at 21 GB, because it would have taken
the memory that the release run needed, and only c05r09 was compared with a halo past 30 um. The deck
names its NMOS and PMOS markers alike, so only their union was compared. Timing, power and drop that rest on the memories are estimates from their typical
view. The scan-input hold cells that the router's repair adds moved by up to 750 cells from
build to build, and no build shows how many of them a fixed clock tree would need.
