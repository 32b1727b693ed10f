RC correlation and stage margins
================================

The estimates at placement, after the clock tree and at global route took their layer values from a stack
model in the technology set-up, while the routed stages and sign-off extract with OpenRCX and the kit's
rules. The model's cut resistance was 1.3 to 2.2 ohm against the kit's 6.3 to 17.2 ohm, and its wire values
were fitted to nothing. The specification asks for each layer's values within 5% of extraction and for
global-route slack within 25 ps of extracted slack on the 200 worst endpoints. Four attempts on the
global-route slack missed. The stage margins measured in the first three did not settle, and were
derived again by cause in the closure builds (Closure builds, Stage margins). The method of the
fit, the length correction and the margins is given in the flow's reference (Hohoe-PTW flow, RC
correlation and stage margins).

Attempt 1, a layer table fitted to extraction (runs 0 to 4)
-----------------------------------------------------------

Run 0 is the stack-model layout that the build held when this work began, made shortly before commit
a6a384c from a flow/settings.tcl that differs from that commit's. Runs 1 to 4 used the flow of a6a384c
with a fitted table, at four threads. Each reran synthesis, since synthesis reads the wire values.

A table fitted to one layout moved M6 and M7 capacitance by about 5% in the next (M6 from 0.1971 to 0.2067
and back to 0.1956 fF/um, M7 from 0.1540 to 0.1448 and back to 0.1540). The table committed then was therefore
fitted to runs 1 and 2 together (118,556 nets, ``make rc-table`` on run 2 with ``RC_TABLE_POOL`` naming run
1's extraction), and run 3 checked it on a layout that it did not come from. Run 4 added the margins
measured on run 3.

===  =============================  ===========================  ==================  ===========
run  RC table                       margins (ps), place, cts,    extracted WNS (ps)  area (um2)
                                    global route
===  =============================  ===========================  ==================  ===========
0    stack model                    0, 0, 0                      +68.4               not recorded
1    fitted to run 0                0, 0, 0                      +68.5               13,898
2    fitted to run 1                0, 0, 0                      +42.4               13,901
3    fitted to runs 1 and 2         0, 0, 0                      +70.5               13,921
4    as run 3                       235, 35, 5 (from run 3)      +101.5              13,976
===  =============================  ===========================  ==================  ===========

The layer values came within 5%. The fit's own standard error is under 0.02% for wire resistance, 0.2%
for vias and 0.6% for capacitance. Against a fresh fit to the same build's extraction, before (run 0) and
after (run 4):

==========  ======================  ==================  ====================  ==================
layer       R before (ohm/um)       C before (fF/um)    R after (ohm/um)      C after (fF/um)
==========  ======================  ==================  ====================  ==================
M2          30.86 (+4.2%)           0.1928 (-7.8%)      29.63 (+0.0%)         0.2123 (-2.6%)
M3          30.86 (-1.3%)           0.1928 (+11.7%)     31.26 (+0.0%)         0.1731 (+1.0%)
M4          17.36 (-3.6%)           0.1928 (-2.8%)      18.01 (+0.0%)         0.1976 (-2.0%)
M5          17.36 (-8.5%)           0.1928 (+16.8%)     18.96 (-0.0%)         0.1663 (+0.2%)
M6          9.77 (-17.6%)           0.1928 (-2.2%)      11.86 (-0.0%)         0.2012 (-1.1%)
M7          9.77 (-21.7%)           0.1928 (+25.2%)     12.47 (-0.0%)         0.1498 (+0.9%)
V1 to V3    1.7 to 2.2 ohm                              17.06 to 17.11 ohm
            (-87 to -90%)                               (0.0%)
V4 to V6    1.3 to 1.7 ohm                              8.14 to 11.80 ohm
            (-85 to -89%)                               (+0.0 to +0.2%)
all nets    total R -42.4%          total C +2.7%       total R 0.0%          total C -1.0%
==========  ======================  ==================  ====================  ==================

``make rc-check`` on run 4, and its bad case with every capacitance scaled by 1.2::

    rc_fit: 59403 signal nets of build/rc/routed/routed.def fitted against build/tech/rc.csv
    M7     C fF/um                0.1498     0.1484    0.53%   +0.91%
    rc_fit: PASS, every layer within 5% of extraction
    rc_fit: FAIL, 7 figures outside 5%: M2 C fF/um +17.0%, M3 C fF/um +21.2%, M4 C fF/um +17.6%, ...

The global-route slack did not follow. No endpoint was missing in any run, and the estimate stayed about
30 ps pessimistic. On run 1 its nets carried 10.9% more capacitance than the extraction (14% on nets under
0.5 fF) and 3% less resistance, so the global routes are longer than the routed wires. The worst cases
were the memories' address and enable pins and the clock-gate enables.

===  ===============  ========================  ===============  =======================
run  mean shift (ps)  standard deviation (ps)   range (ps)       endpoints beyond 25 ps
===  ===============  ========================  ===============  =======================
0    -32.3            14.7                      -74.8 to -6.8    125
1    -25.5            11.5                      -56.9 to +16.4   109
2    -26.0            13.3                      -86.4 to +7.7    107
3    -31.9            15.0                      -89.9 to +17.8   140
4    -29.4            12.3                      -80.7 to -4.9    111
===  ===============  ========================  ===============  =======================

The margins measured on run 3 are below. The same measurement gave placement margins of 230 and 210 ps on
runs 1 and 2, and clock-tree margins of 90 and 85 ps, so the clock-tree margin follows a few outlying
endpoints.

=====================  =========  ========  ================================  ===========  ======
stage, run 3           mean (ps)  SD (ps)   largest (ps)                      endpoints    margin
                                                                              over 20 ps   (ps)
=====================  =========  ========  ================================  ===========  ======
placement              +79.1      38.8      +248.5 (a miss-queue clock-gate   196          235
                                            enable)
after the clock tree   -15.7      31.0      +49.3                             33           35
global route           -31.9      15.0      +17.8                             0            5
=====================  =========  ========  ================================  ===========  ======

With these margins ``make margin-check`` failed on run 4 at placement, on
u_miss_queue.g_entry[2].u_entry.u_clock_gate.u_cell/ENA (+75.3 ps) and
u_lookup_check.check_same_key$_DFFE_PP_/D (+30.1 ps). Placement read 307.5 ps of setup slack without its
margin, the clock tree stage 55.7 ps and the extraction 101.5 ps, so the mean placement shift rose from
+79 ps on run 3 to +206 ps. Placement gains slack under its margin that the clock tree stage does not keep,
and a larger margin is not expected to close the check. At a clock-gate enable, placement with ideal clocks
also misses the early arrival of the gate's own clock. ``make margin-check-bad`` with zero margins failed on
203 endpoints, as it should.

=====================  ==========  ===============  =======================
stage, run 4           mean (ps)   range (ps)       endpoints over 20 ps
=====================  ==========  ===============  =======================
placement              -29.0       -71.0 to +75.3   2
after the clock tree   -64.3       -122.8 to +12.6  0
global route           -34.4       -85.7 to -9.9    0
=====================  ==========  ===============  =======================

Slack at SS as each stage log of run 4 gives it, with the stage's margin included, in ps. Hold is the worst
at either corner. TNS was 0 at every stage.

=============================================  =================  ==========  =========
stage                                          added uncertainty  setup WNS   hold WNS
=============================================  =================  ==========  =========
placement                                      235                +72.5       not timed
clock tree                                     35                 +20.7       +10.0
global route, before repair                    5                  +4.5        +0.5
global route, after repair                     5                  +73.6       +8.1
detailed route, extracted                      0                  +101.5      +6.7
ECO stage, one round, 83 delay cells           0                  +101.5      +10.0
=============================================  =================  ==========  =========

A partial sign-off run on run 4 (``signoff run signoff/hohoe_ptw.toml --only slack,parasitics -D
build=build``) passed both checks in 7.5 minutes. It is SIGNOFF PARTIAL, not a sign-off::

    PASS  parasitics   3 of 3 items passed, 447 s
    PASS  slack        42 of 42 items passed, 448 s
    figures: period_ns=1.176 setup_slack_ns=0.1071 hold_slack_ns=0.00869

Setup slack in func mode at SS was +107.1 ps against the flow's +101.5 ps, and hold +8.7 ps at FF against
+10.0 ps. Sign-off extracts the exported DEF with OpenROAD, and the flow's extraction does not give the
same values. The same fit on sign-off's SS parasitics of run 4 put four figures outside 5% of the table.
M4, M6 and M7 capacitance, every wire resistance and V1 to V5 were within 4.2%. Over the same 60,164 nets
the flow's extraction carries 7.8% more capacitance and 1.6% less resistance than sign-off's, so the
routed stages and the table are slightly pessimistic against sign-off.

=====  ============  =================  ==================
layer  table         sign-off           table against
                                        sign-off
=====  ============  =================  ==================
M2 C   0.2123 fF/um  0.1733 fF/um       +22.5%
M3 C   0.1731 fF/um  0.1543 fF/um       +12.2%
M5 C   0.1663 fF/um  0.1532 fF/um       +8.5%
V6 R   8.138 ohm     8.620 ohm          -5.6%
=====  ============  =================  ==================

Not checked in attempt 1. Clock nets carry a non-default rule and were not fitted, and the clock tree stage
prices its wires by M5's row. Hold slack was not correlated. The table was fitted and checked at the one
corner that the kit's rules describe, and the fast corner reads the same SPEF. Extracted slack in this
record is the flow's own extraction of the final database, and sign-off's extraction was compared with it
only through the worst slack above.

Attempt 2, a per-layer length correction (runs 5 to 11)
-------------------------------------------------------

On run 5 the worst paths were split into launch clock, data path and required time, once on the
global-route estimate and once on the extraction. Over the 200 endpoints the estimate gave the data path
34.6 ps more delay (4.2 ps in wires and 30.5 ps in cells), the launch clock 15.0 ps more and the required
time 26.8 ps more. The estimate loads the cells more heavily, and both clock arrivals are later by about the
same amount. The global routes are 9% longer than the routed wires in all and put twice the routed length
on M7, so the global-route stage now scales each layer's values by its routed length over its global-route
length. Placement also times each clock gate's clock pin early by its measured advance.

Runs 5 to 11 used the flow of 92f2c79 (band heights from unit areas, scan trunk fix, fitted RC table) at
four threads. Run 5 is that flow as committed, with the margins of run 3, and each later run changes only
the margins, the advances and the global-route estimate. Run 8 is a trial with placement and clock tree
margins set by hand. Runs 9 and 11 share placement and clock tree with run 7.

===  ==========================  ===================  ==============================================
run  margins (ps), place, cts,   clock gate advances  global-route estimate
     global route
===  ==========================  ===================  ==============================================
5    235, 35, 5                  none                 set-up values
6    300, 85, 0 (from run 5)     measured on run 5    set-up values
7    355, 110, 0 (from run 6)    measured on run 6    length factors of run 6, left in the database
8    0, 35, 0 (trial)            measured on run 6    as run 7
9    355, 110, 0                 as run 7             as run 7, global router given the set-up's values
10   330, 50, 0 (from run 7)     measured on run 7    as run 9
11   355, 110, 0 (committed)     as run 7             length factors of run 6, estimate only
===  ==========================  ===================  ==============================================

Length factors, routed over global-route length on signal nets:

=====  ====================  ===============  ================================
layer  global route, run 6   routed, run 6    routed over global route, runs
       (um)                  (um)             5, 6, 11
=====  ====================  ===============  ================================
M2     110,192               93,780           0.844, 0.851, 0.854
M3     110,902               120,663          1.091, 1.088, 1.083
M4     192,940               170,086          0.874, 0.882, 0.867
M5     57,554                75,351           1.284, 1.309, 1.283
M6     147,049               120,027          0.832, 0.816, 0.831
M7     45,299                23,205           0.513, 0.512, 0.546
=====  ====================  ===============  ================================

Re-timing the global-route database of run 5 with its own factors moved the mean shift from -22.9 to
-7.2 ps and the range to -45.5 to +13.3 ps (24 endpoints beyond 25 ps), against -10.2 ps and 30 endpoints
with one factor of 0.908 on every layer. In runs 7 to 10 the scaled values stayed in global_route.odb,
where the detailed router reads them, and it moved wire from M5 to M7 (routed M7 length 39,320, 44,838,
38,758 and 33,492 um, against 23,205 um on run 6) while the global routes kept about the same M7 length.
Since run 11 both routers work with the set-up's values and the factors apply to the estimate alone. Run
11 routed 23,555 um on M7.

===  ===============  ========================  ===============  =======================
run  mean shift (ps)  standard deviation (ps)   range (ps)       endpoints beyond 25 ps
===  ===============  ========================  ===============  =======================
5    -22.9            16.9                      -66.9 to +4.7    48
6    -30.6            13.2                      -76.2 to -11.5   117
7    -12.8            11.8                      -48.2 to +6.7    28
8    +5.1             11.5                      -17.5 to +34.7   21
9    -14.5            10.6                      -46.4 to +2.5    33
10   -6.8             13.5                      -35.9 to +22.0   26
11   -14.1            11.0                      -47.3 to +2.9    39
===  ===============  ========================  ===============  =======================

The target of 25 ps was missed again. The fewest endpoints beyond it were 21 on run 8 (trial margins) and
28 on run 7, and the routing of both was changed by the scaled layer values. On run 11, with the committed
table, 39 remain. The outliers are the paths from one walker's state to the walker fields of all 48 queue
entries and the memories' address pins. On run 5 with the factors their launch clock was still 35 to 49 ps
later on the estimate and their capture 19 to 30 ps later. Clock nets carry a non-default rule that the
estimate does not see, and they are longer on M6 and M7 than their global routes (routed over global
route 1.28 and 1.41 on run 6), which the signal factors do not cover.

Clock gate advance. ``make rc-clock-gates`` on run 5 read a mean arrival of 239.6 ps at the 11,109
registers, with the 94 gates ahead of it by 52.0 to 105.8 ps (mean 73.3 ps, standard deviation 18.6 ps).
The spread of 54 ps is wider than the 20 ps that a stage may read better than extraction, so each gate
keeps its own figure. A probe on the placed database of run 5 with ideal clocks and -100 ps on every CLK
pin moved 8,312 endpoints and 5 ports when GCLK was left alone. With GCLK set to 0, the 94 gate-enable
checks moved by -100.0 ps each and nothing else moved. The committed advances, measured on run 6, ran from
45.8 to 115.4 ps.

=====================  =====  =====================
gates                  count  advance on run 5 (ps)
=====================  =====  =====================
walkers                24     94.3 to 105.8
miss queue entries     48     56.5 to 100.1
context registers      16     52.0 to 59.4
TLB ways               6      56.4 to 64.0
=====================  =====  =====================

Stage shifts, each stage at its own margin against the final extraction of the same run, in ps. Run 5 was
measured at zero margin with the advances of run 5, as the generator does.

===  ======================  ======================  =====================  =================
run  placement, mean and     clock tree, mean and    global route, mean     endpoints over
     range                   range                   and range              20 ps
===  ======================  ======================  =====================  =================
5    +250.1, +201.4 to       +31.5, -83.3 to +95.9   -22.9, -66.9 to +4.7   not checked
     +312.5
6    -13.0, -74.4 to +67.3   -37.4, -97.8 to +36.5   -30.6, -76.2 to -11.5  27 (FAIL)
7    -128.0, -174.5 to       -101.9, -134.8 to       -12.8, -48.2 to +6.7   0 (PASS)
     -11.1                   -47.6
8    +136.5, +48.0 to        -8.9, -61.3 to +51.1    +5.1, -17.5 to +34.7   243 (FAIL)
     +285.8
9    -133.1, -169.9 to       -101.1, -127.2 to       -14.5, -46.4 to +2.5   0 (PASS)
     -66.5                   -74.3
10   -57.9, -109.8 to +75.2  +1.8, -110.3 to +68.9   -6.8, -35.9 to +22.0   48 (FAIL)
11   -133.3, -168.7 to       -100.8, -128.5 to       -14.1, -47.3 to +2.9   0 (PASS)
     -65.5                   -73.5
===  ======================  ======================  =====================  =================

On run 6 the check failed at u_way_2m_0.u_way.u_macro/ce_in (+67.3 ps at placement) and at the ingress
head registers (+36.5 ps after the clock tree). The generator on run 6 gave 355, 110 and 0 ps, which passed
on runs 7, 9 and 11. On run 7 it gave 330, 50 and 0 ps, which failed on run 10 at a walk cache address pin
(+75.2 ps at placement), the ingress spare registers (+68.9 ps after the clock tree) and a lookup check
register (+22.0 ps at global route).

The gate model alone does not bring the placement margin down. With no placement margin (run 8) every one
of the 200 worst endpoints read more than 20 ps better at placement, and the largest shifts were at data
pins. The cause is the later repair. Placement repairs to its margin with fast cells, and the clock tree
stage's repair swaps cells that have slack back to slower ones. On run 9 placement left 5,084 SLVT and
8,391 LVT cells, and the clock tree stage 351 and 3,513. The extracted slack of the worst endpoints
follows the clock tree stage's target, whatever placement reached, and the placement shift grows with the
placement margin (mean +250 ps at zero margin on run 5, which was placed at 235 ps). The generated table
does not settle (235, 300, 355, 330 ps at placement and 35, 85, 110, 50 ps after the clock tree). The
committed table passes, and leaves the final setup slack at +138.8 ps on run 11 against +52.0 ps on run 5.

``make rc-check margin-check rc-check-bad margin-check-bad`` on run 11::

    rc_fit: FAIL, 1 figures outside 5%: M7 C fF/um +7.2%
    global_route    200       0    -14.1    11.0    -47.3     +2.9  g_ingress[3].u_ingress.spare[44]$_DFFE_PP_/D
    stage_margins: FAIL, 39 endpoints more than 25 ps from extracted slack or not timed
    stage_margins: PASS, no stage more than 20 ps better than extraction
    rc_fit: FAIL, 7 figures outside 5%: M2 C fF/um +20.8%, M3 C fF/um +21.5%, ...
    stage_margins: FAIL, 256 endpoints more than 20 ps better than extraction or not timed

``make rc-check`` failed on both parts. The committed table's M7 capacitance (0.1498 fF/um) was 7.2% above
the extraction (0.1397 fF/um). The table failed in the same way on run 6, which had no global-route change
(M6 +6.9%, M7 +7.6%), and passed on run 5 (M6 +4.3%, M7 +4.5%), so it needs a fit that includes layouts of
the current flow. ``margin-check`` passed, and both bad cases failed as they should.

Slack at SS as each stage log gives it, with the stage's margin, in ps. Hold is the worst at either corner.
TNS was 0 at every stage.

=============================  ==============================  ========  ===============================  ========
stage                          run 11 setup                    hold      run 10 setup                     hold
=============================  ==============================  ========  ===============================  ========
placement                      +18.3                           not       +22.5                            not
                                                               timed                                      timed
clock tree                     +37.3                           +10.0     +19.2                            +10.0
global route, before repair    +129.1                          -11.1     +49.4                            -5.4
global route, after repair     +131.3                          +7.4      +59.4                            +8.2
detailed route, extracted      +138.8                          +7.7      +71.8                            +6.6
ECO stage                      +138.8 (one round, 44 cells)    +10.0     +71.8 (two rounds, 41 cells)     +10.1
=============================  ==============================  ========  ===============================  ========

Design area after the ECO stage was 13,947 um2 on run 11 and 13,920 um2 on run 10, against 13,903 um2 on
run 5. No sign-off run was made on runs 5 to 11.

Attempt 3, a refit on the layout with M7 straps (L2 and the release run)
------------------------------------------------------------------------

Layout L2 was built from commit e22a9b7, which adds the M7 power straps to run 11's flow and fits the layer
table to run 11. The straps add capacitance to the wires beside them, and the table missed a fresh
extraction of L2 on M7::

    M5     C fF/um                0.1628     0.1696    0.30%   -4.01%
    M6     C fF/um                0.1940     0.2023    0.17%   -4.10%
    M7     C fF/um                0.1397     0.1493    0.56%   -6.44%
    rc_fit: FAIL, 1 figures outside 5%: M7 C fF/um -6.4%

The table was refitted on L2 (``make rc-table``). At the margins of run 6, placement and the clock tree
stayed pessimistic on every endpoint (at most +3.5 and -72.2 ps), and global route read one endpoint
23.2 ps better than extraction (u_lookup_check.check_key_match[12]). The generator on L2 asked for 345, 25
and 10 ps. Since the margins do not settle, it now never sets a margin below the table that it replaces,
so the committed margins are 355, 110 and 10 ps. The release run of commit a9541d3 (Whole sign-off from a
clean checkout) built with the table and margins fitted on L2.

==============================================================  ===============================  ===============================
figure                                                          L2                               release run
==============================================================  ===============================  ===============================
setup and hold slack at the ECO stage, router's extraction      +121.0 and +10.0 ps              +144.7 and +10.0 ps
gcell edges over the adjusted capacity (none short of tracks)   3                                1
layer check                                                     M7 C -6.4%, M5 and M6 C -4.0     M5 C +6.1% (table fitted on
                                                                and -4.1% (table of run 11)      L2)
global-route slack against extracted, mean, SD and range        -18.7, 9.0, -52.6 to +23.2 ps    -13.8, 14.0, -43.6 to +20.2 ps
endpoints beyond 25 ps                                          40 of 200                        47 of 200
margin check                                                    at 355, 110 and 0 ps, 1          passed at 355, 110 and 10 ps,
                                                                endpoint more than 20 ps         at most +10.2 ps (global
                                                                better (global route, +23.2 ps)  route)
==============================================================  ===============================  ===============================

The release run's own checks::

    rc_fit: FAIL, 1 figures outside 5%: M5 C fF/um +6.1%
    global_route    200       0    -13.8    14.0    -43.6    +20.2  u_axi_read.beat_disabled$_DFF_P_/D
    stage_margins: FAIL, 47 endpoints more than 25 ps from extracted slack or not timed
    place           200       0   -134.8    33.1   -184.6     +6.5  u_miss_queue.g_entry[35].u_entry.request[7]$_DFFE_PP_/D
    cts             200       0   -101.3    18.1   -146.2    -52.5  g_ingress[2].u_ingress.spare[35]$_DFFE_PP_/D
    global_route    200       0    -23.8    14.0    -53.6    +10.2  u_axi_read.beat_disabled$_DFF_P_/D
    stage_margins: PASS, no stage more than 20 ps better than extraction

The layer check failed on M5 alone, although the table had been fitted to a layout of nearly the same flow.
A fit to a single layout moves by up to 6% on M5 to M7 from one layout to the next. A table fitted to
several layouts of the final flow is the next step, and it was not made here, since it changes the layout
that the release run signed off. Global-route slack stays outside 25 ps on 47 endpoints, and the rest of
the gap is in the clock arrivals, whose nets carry a non-default rule and route longer on M6 and M7 than
their global routes.

Attempt 4, clock nets estimated apart (closure builds 4 to 7)
-------------------------------------------------------------

The clock nets took the signal rows and length factors at global route, although their wires carry 11
to 22% less capacitance per um on M3 to M7 and route longer on M6 and M7 than their global routes. The
layer fit now also fits the clock nets alone into clock rows of the table, and the length table gains
clock factors (``make rc-table``, ``make rc-gr-lengths``). set_wire_rc -clock does not reach the
global-route estimate (a probe with 10 fF/um on clock wires left a clock net and the worst slack
unchanged), so the stage and the check estimate the clock nets alone with the clock rows and factors,
write them as a SPEF and read it over the signal estimate. The procedure stops unless every clock net
is in the SPEF at both corners and the timer carries its value. The fit on the release layout:

.. list-table::
   :header-rows: 1

   * - layer
     - signal row C (fF/um)
     - clock row C (fF/um)
     - clock wire (um)
     - routed over global route, clock nets
   * - M2
     - 0.2153
     - 0.2114
     - 3,696
     - 0.681
   * - M3
     - 0.1726
     - 0.1405
     - 7,942
     - 0.871
   * - M4
     - 0.2029
     - 0.1591
     - 4,920
     - 0.699
   * - M5
     - 0.1696
     - 0.1434
     - 3,563
     - 0.718
   * - M6
     - 0.2023
     - 0.1587
     - 5,431
     - 1.441
   * - M7
     - 0.1493
     - 0.1331
     - 9,485
     - 1.568

``make stage-shift`` splits each endpoint's global-route shift, path by path from the same startpoint,
into capture clock, launch clock, wire and the cells on the path (Closure builds). Means over the 200
worst endpoints of the final layout, on each build's global-route database:

.. list-table::
   :header-rows: 1

   * - share (ps)
     - build 0, release flow
     - build 7, clock nets apart
   * - capture clock
     - +25.7
     - -0.5
   * - launch clock
     - -28.2
     - -3.7
   * - wire
     - -2.1
     - -2.0
   * - cells present in both
     - -7.6
     - -7.4
   * - shift
     - -11.5
     - -7.7

The two clock errors had cancelled on register-to-register paths and misled the port paths. Both now
agree within 4 ps on average, and the gap left is the cells' delay on the estimate, which loads them
more heavily than extraction does. ``make rc-check`` on the closing layout (build 5, rebuilt as
build 7)::

    rc_fit: clock rows outside 5%, not counted: M5_clock C fF/um -6.6%, M6_clock C fF/um -5.4%
    rc_fit: PASS, every signal layer within 5% of extraction
    global_route    200       0    -13.0    10.4    -44.8    +23.2  l1_0_rsp_ppn[21]
    stage_margins: FAIL, 10 endpoints more than 25 ps from extracted slack or not timed

.. list-table::
   :header-rows: 1

   * - layout
     - endpoints beyond 25 ps
     - mean (ps)
     - range (ps)
   * - release run (a9541d3), before
     - 47
     - -13.8
     - -43.6 to +20.2
   * - release layout, clock rows fitted on it
     - 16
     - -10.8
     - -40.4 to +23.1
   * - closure build 4
     - 37
     - -12.5
     - -54.7 to +36.3
   * - closure build 5, the closing layout
     - 10
     - -13.0
     - -44.8 to +23.2
   * - closure build 6
     - 45
     - -13.2
     - -35.5 to +23.3

On the release layout the worst endpoint left (a walk-cache address pin, -44.5 ps) took 36.5 ps of its
extra cell delay in one cell whose output net the estimate loads with 9.3 fF against 6.8 fF extracted.
Signal length factors refitted to that layout left 15 endpoints beyond 25 ps, so the length factors are
not the cause. The count moves between 10 and 45 from build to build of the same flow.

Open after the four attempts
----------------------------

- Global-route slack stays more than 25 ps from extracted slack on 10 of the 200 worst endpoints of the
  closing layout. The clock arrivals now agree, and the rest is the estimate's cell loads. The miss
  stays in the sign-off command's pending list as ``rc_correlation``.
- The layer table met 5% on every signal layer of the closing layout in the third round of refitting
  (Closure builds, Layer table), and missed M7 by 0.9 points on the next build. The clock rows, which
  rest on a few thousand um of wire a layer, are printed and not counted.
- Release 1.4 fitted six layouts one by one (Release 1.4, Layer table, second attempt). M7 capacitance
  moved by 4.5% between two netlists of the same flow and fell to 0.1326 fF/um on a netlist synthesized
  with higher wire values, as its M7 wire thinned out. A table at the centre of the fits held every
  layer within 1.8% on the builds that keep the netlist and was not taken, because global-route slack
  missed on all three builds. Synthesis now reads a fixed copy of the layer values, so a refit no longer
  changes the netlist. With that copy the closure table held every layer within 4.4% on the release 1.4
  layout and three more builds, and global-route slack missed on 2 of 200 endpoints of the release
  layout and on 6 to 21 of the others (Release 1.4, Judgement on three builds).
- Hold slack is not correlated. The table is fitted at the one corner that the kit's rules describe,
  and the fast corner reads the same SPEF.
