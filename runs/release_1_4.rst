Release 1.4
===========

Release 1.4 is a base-layer revision. The frag_off change of release 1.3, which was patched into release
1.2's routed database as a functional ECO, is taken into rtl/ and tb/, and the whole block is laid out
again. Three items that need new base layers go in with it: the hold delay of each input port is set
for the port instead of its class, spare cells are placed for later metal-only changes, and the layer
table gets a second attempt at the 5% RC target. The findings of the review of this plan are F1 to F5 in
Design review (Plan review of release 1.4).

Roll-in
-------

Commit 9f4be8a applies the release 1.3 RTL patch to rtl/ and takes the bench of release 1.3's later
commits into tb/, byte for byte the files that the frag_off bench patch made of tb/ at 5a815f6. The
bench is locked at those files for this release, and the sign-off command's lock check passes on them.
The RTL is frozen again at this commit, with revision 1.3 of the specification as the reason for the
change (Hohoe-PTW specification, RTL freeze). The twelve one-bit faults of the frag_off logic were
retargeted from the ECO copy to rtl/ (tests/cases/faults) and joined the base configuration, and the ECO
source copy, the changed design's bench and eco-signoff left ``make ci`` and ``make signoff`` (F4). The
ECO stages stay as the flow's path for a change after layout and take the base database and the change
as parameters (Hohoe-PTW flow, Functional ECO); release 1.4 does not run them. Release 1.3's parameter
values are in its record (Release 1.3, Files of the change).

The sign-off command's function checks on 9f4be8a, run before any layout work (``signoff run
signoff/hohoe_ptw.toml --only lock,design,bench,coverage,mutants,faults -j 4``)::

    PASS  bench        16 of 16 items passed, 188 s
    PASS  coverage     3 of 3 items passed, 257 s
    PASS  mutants      2 of 2 items passed, 419 s
            note: survivor 102 (control): rtl/hohoe_walker.sv:165: 'level != 2'd0' stuck at 1 ...
    PASS  faults       12 of 12 items passed, 573 s

Coverage is 99.13% of lines and 98.86% of branches, mutants 30 of 30 and 19 of 20 in control (the
survivor is 102, which ``make walker-check`` covers), as on release 1.3's changed design. ``make ci``
now runs the faults check as well.

Synthesis of the rolled-in RTL gives 46,487 cells (11,203 registers, 11,837.8 um2), against 46,479 for
release 1.3's changed netlist. A layout of 9f4be8a with the release 1.2 flow unchanged (build base14,
four threads) reached +128.2 ps of setup slack and +10.0 ps of hold in the router's own timing after its
ECO stage, at 13,865 um2 (54%).

Hold delay for each input port
------------------------------

Release 1.2 padded every input port for the latest capture register of its class, so a port whose
registers see the clock early was padded past its margin. On the release 1.2 layout l1_3_req_valid ends
at +39.9 ps of hold slack at FF against its 15 ps margin, and its HB3xp67 costs the block's worst setup
path 73.7 ps at SS.

``make hold-allowance`` now gives each input port its own allowance, the latest clock arrival at its own
capture registers less the reference register's arrival, at FF on the extracted final layout. A capture
register whose allowance is 2 ps or more below its port's keeps its own (206 registers of 15 ports, the
L1 valid and the AXI ID inputs among them). Placement pads a port until its worst hold slack, less the
allowance of each path's register, reaches 15 ps, and leaves the clock's hold uncertainty as the
constraints give it (Hohoe-PTW flow, Placement and scan stitching). On the baseline layout only 12 of
1,146 ports would have gained more than 1 ps from an allowance for each register (at most 5.5 ps, on
l1_0_req_valid), so the first builds kept one allowance for each port. On 00a216d the short path of l1_3_req_valid ended at
head_valid, 8.8 ps ahead of the register that set the port's allowance, and the port ended at +31.9 ps,
which led to the register allowances.

The spread does not carry over from one layout to the next. The reference register of the input delays
is the register nearest the mean clock arrival at both corners, and its early arrival at FF launches
every hold path from a core_clk port. Over the baseline and the six builds of this item, the mean launch
of those paths moved between 112.4 and 127.1 ps, and their mean spread between 7.4 and 21.6 ps, while
placement sees neither.
A port padded short of its spread is topped up after the clock tree at every end it reaches: allowances
taken from the one build before gave 1,012 input-port cells on 98fea63 and 2,258 on ff16991. The largest
allowance over the builds rose with each build taken in and padded the AXI and through-bus ports past
their spread on 6903a14. Each allowance is now the mean over the layouts of this flow, five for 9e87fe0.
A trial that also padded the ports on their own nets against the built tree, in the clock tree stage,
gave 1,626 input-port cells and 600 ports within 10 ps of the margin on 62c4b93's allowances (1,645 and
643 without it), and was not kept.

Every build below ran at four threads from the commit named, from placement to GDS on the netlist of
the baseline. Release 1.2's row is a rebuild of 9a51eab from synthesis, byte for byte build G (final.def a73dc71d, final.gds 4c937c92, final.v df2f0b55).
The baseline is a build of b8bf835 with release 1.2's flow, which gave base14's figures again. Slack is
the router's extraction of final.odb at SS and FF (``make port-slack``, ``make worst-paths``), the measure
that gives release 1.2's +39.9 ps.

.. list-table:: Builds of this item
   :header-rows: 1

   * - build
     - allowance
     - input-port cells
     - all hold cells
     - ports at 15 to 25 ps at FF
     - worst setup at SS
   * - release 1.2
     - each class, from build D
     - 1,713
     - 2,950
     - 67
     - +135.8 ps
   * - b8bf835, baseline
     - each class, from build D
     - 1,662
     - 2,755
     - 83
     - +128.2 ps
   * - 98fea63
     - each port, from b8bf835
     - 1,012
     - 2,223
     - 533
     - +149.9 ps
   * - ff16991
     - each port, from 98fea63
     - 2,258
     - 3,827
     - 395
     - +151.7 ps
   * - 62c4b93
     - each port, largest over two builds
     - 1,645
     - 2,901
     - 643
     - +135.9 ps
   * - 6903a14
     - each port, largest over three builds
     - 1,342
     - 2,563
     - 120
     - +99.5 ps
   * - 00a216d
     - each port, mean over four builds
     - 1,199
     - 2,285
     - 504
     - +156.9 ps
   * - 9e87fe0
     - each port and early register, mean over five builds
     - 962
     - 2,075
     - 223
     - +140.0 ps

Hold delay cells by the path that each serves (``make hold-buffers``), on 9e87fe0 (final.def a0c1a75b,
final.gds a83d8a84, final.v f210e3a2), the layout that the head of this item builds:

.. list-table::
   :header-rows: 1

   * - path
     - release 1.2
     - baseline
     - 9e87fe0
   * - input ports, AXI
     - 457
     - 472
     - 307
   * - input ports, L1
     - 200
     - 169
     - 51
   * - input ports, register port
     - 11
     - 10
     - 11
   * - input ports, scan
     - 17
     - 16
     - 16
   * - through-bus in
     - 1,028
     - 995
     - 577
   * - input-port rows together
     - 1,713
     - 1,662
     - 962
   * - through-bus middle hop
     - 52
     - 43
     - 43
   * - scan inputs
     - 1,089
     - 961
     - 966
   * - into a memory
     - 5
     - 4
     - 1
   * - register to register
     - 91
     - 85
     - 103
   * - all, and their area
     - 2,950, 214.1 um2
     - 2,755, 201.1 um2
     - 2,075, 153.6 um2

The input-port rows are below release 1.2's 1,713 on every build but ff16991. The scan-input row, which
the router's repair pads, moved between 919 and 1,365 over these builds and is not bounded here.

``make port-slack`` on 9e87fe0 finds no input port below its margin at any corner in either mode, and
the shift constraints give the same figure as the functional ones for every port::

    port_slack: func ss: 1146 ports, lowest 27.9 ps, 0 below 15 ps
    port_slack: func tt: 1146 ports, lowest 16.3 ps, 0 below 15 ps
    port_slack: func ff: 1146 ports, lowest 15.2 ps, 0 below 15 ps
    port_slack: shift ss: 1146 ports, lowest 27.9 ps, 0 below 15 ps
    port_slack: shift tt: 1146 ports, lowest 16.3 ps, 0 below 15 ps
    port_slack: shift ff: 1146 ports, lowest 15.2 ps, 0 below 15 ps
    port_slack: PASS, 1146 ports, none below 15 ps in func or shift mode at any corner

.. list-table:: Worst hold slack of each input port at FF on 9e87fe0, over both modes
   :header-rows: 1

   * - class
     - ports
     - 15 to 25 ps
     - above, with a delay cell
     - above, with none
     - range
   * - L1
     - 196
     - 84
     - 17
     - 95
     - 15.4 to 49.9 ps
   * - AXI
     - 312
     - 25
     - 281
     - 6
     - 15.7 to 45.0 ps
   * - through-bus
     - 576
     - 83
     - 490
     - 3
     - 15.7 to 40.6 ps
   * - register port
     - 46
     - 23
     - 0
     - 23
     - 15.2 to 41.3 ps
   * - scan
     - 16
     - 8
     - 6
     - 2
     - 16.6 to 34.8 ps

The target of every port within 10 ps above its margin is missed by 923 ports. The 129 without a delay
cell need none, because their own paths already have the slack. Of the 794 padded ports above 25 ps, 790
were split into their parts on placement's own timing of place.odb: the mean allowance stood 10.4 ps above
this layout's own spread on average (AXI 10.7, through-bus 10.0 ps), because the reference register
arrived late on this build (mean launch 125.5 ps), and the cell step added 6.9 ps, the smallest delay
cell giving 11.8 ps at FF. The allowance was the larger share on 634 of them and the cell step on 149.
On 62c4b93, whose reference arrived early, 643 ports were inside. The per-port list with each port's
figures at SS, TT and FF in both modes is the table that ``make port-slack`` writes. l1_3_req_valid ends
at +18.9 ps, with one HB1xp67 that costs its worst setup path 26.3 ps at SS.

.. list-table:: Worst setup path at SS from each class of input port (``make port-slack``)
   :header-rows: 1

   * - class
     - release 1.2
     - baseline
     - 9e87fe0
   * - L1
     - +135.8 ps, l1_3_req_valid to g_ingress[3].u_ingress.spare[1], HB3xp67 73.7 ps
     - +128.2 ps, l1_2_req_valid to g_ingress[2].u_ingress.spare[17], HB1xp67 32.3 and HB3xp67 74.3 ps
     - +180.7 ps, l1_3_req_valid to g_ingress[3].u_ingress.request_ready, HB1xp67 26.3 ps
   * - AXI
     - +141.0 ps, axi_rid[0] to u_axi_read.beat_last, HB1xp67 26.3 ps
     - +137.5 ps, axi_rid[4] to u_axi_read.beat_disabled, HB1xp67 27.0 ps
     - +140.0 ps, axi_rid[2] to u_axi_read.beat_word[0], no delay cell
   * - through-bus
     - +465.9 ps
     - +481.5 ps
     - +508.0 ps
   * - register port
     - +5,534.1 ps
     - +5,572.4 ps
     - +5,577.3 ps
   * - scan
     - +5,790.2 ps
     - +5,789.5 ps
     - +5,796.9 ps

On 9e87fe0 the five worst setup paths of the block start at axi_rid[0] to axi_rid[2], and none carries a
delay cell of hold repair. 91.2 ps of the worst one lies in its port buffer, an HB1xp67 as on release 1.2
(90.8 ps), which this item leaves as it is. ``make port-slack-bad`` takes
the 926 delay cells of placement off the port nets of 9e87fe0's layout and fails on 911 ports, as it must.

Not checked
~~~~~~~~~~~

The sign-off command did not run on any build of this item, so none of the figures above is the
command's. margin-check, rc-check, the project's own checks and the timing views were not run on 9e87fe0.
The allowance for each port keeps the hold target only as well as the spread repeats, and over these
builds it did not: the band of 10 ps above the margin held between 120 and 643 ports. The mean over the
builds was judged on two builds only (504 and 223 ports inside). The hold-path tables of the earlier
builds, from which the mean is taken, were not in the repository at that commit, so a regeneration
without them started from one build (they are now, see Hold-path tables of the seven layouts). TT is timed in a session of its own, in which the reference register is picked from TT
alone. The 36 ps that 6903a14's worst setup path lost outside its delay cells was not traced.

Offset guard and the release layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first build with the spare cells in, c99c09b, took the allowances of 9e87fe0 (the mean over five
builds) and gave 1,750 input-port cells, 37 more than release 1.2. The spare flops add 82 sinks to the
tree, and on that layout the mean spread of the L1, AXI and through-bus paths was 22.6, 21.2 and
16.5 ps against means of 14.0, 16.8 and 16.1 ps over the five builds, so many ports were padded short
and topped up at their ends after the tree. The spread of
every path of a class on one layout moves with the reference register by one offset. Commit df9b00b
therefore gives each port its mean spread about its class's offset on each layout, plus the largest
offset of its class over the layouts, taken from c99c09b and the six builds above (offsets of 8.9 to
22.6 ps for the L1 ports, 6.4 to 26.5 for AXI, 6.3 to 23.1 for the through-bus). A port padded a little
long costs one cell on its own net, while one padded short costs a cell at every end it reaches. The
hold-path tables of the seven layouts are kept in flow/hold_pool/ (Hold-path tables of the seven layouts).

.. list-table:: Input-port delay cells on the layouts with spare cells (``make hold-buffers``)
   :header-rows: 1

   * - path
     - release 1.2
     - c99c09b, mean over five builds
     - df9b00b, release layout
     - release flow on the release 1.2 netlist
   * - input ports, AXI
     - 457
     - 538
     - 470
     - 449
   * - input ports, L1
     - 200
     - 200
     - 160
     - 126
   * - input ports, register port
     - 11
     - 10
     - 10
     - 16
   * - input ports, scan
     - 17
     - 24
     - 16
     - 17
   * - through-bus in
     - 1,028
     - 978
     - 797
     - 664
   * - input-port rows together
     - 1,713
     - 1,750
     - 1,453
     - 1,272
   * - through-bus middle hop
     - 52
     - 33
     - 31
     - 38
   * - scan inputs
     - 1,089
     - 1,278
     - 1,044
     - 965
   * - into a memory
     - 5
     - 11
     - 1
     - 9
   * - register to register
     - 91
     - 147
     - 58
     - 110
   * - all, and their area
     - 2,950, 214.1 um2
     - 3,219, 224.0 um2
     - 2,587, 189.3 um2
     - 2,394, 178.4 um2

The last column is the flow of df9b00b on the RTL of release 1.2 (build X below), whose allowances come
from the other netlist. On the release layout no input port is below its 15 ps margin at SS, TT or FF in
either mode (lowest 29.1, 24.5 and 15.3 ps), and the shift constraints give the functional figure for
every port::

    port_slack: func ss: 1146 ports, lowest 29.1 ps, 0 below 15 ps
    port_slack: func tt: 1146 ports, lowest 24.5 ps, 0 below 15 ps
    port_slack: func ff: 1146 ports, lowest 15.3 ps, 0 below 15 ps
    port_slack: PASS, 1146 ports, none below 15 ps in func or shift mode at any corner

.. list-table:: Worst hold slack of each input port at FF on the release layout, over both modes
   :header-rows: 1

   * - class
     - ports
     - 15 to 25 ps
     - above, with a delay cell
     - above, with none
     - range
   * - L1
     - 196
     - 99
     - 53
     - 44
     - 16.1 to 39.0 ps
   * - AXI
     - 312
     - 63
     - 247
     - 2
     - 17.1 to 39.3 ps
   * - through-bus
     - 576
     - 329
     - 247
     - 0
     - 15.3 to 48.7 ps
   * - register port
     - 46
     - 24
     - 0
     - 22
     - 15.8 to 38.9 ps
   * - scan
     - 16
     - 10
     - 3
     - 3
     - 16.1 to 33.4 ps

525 of the 1,146 ports end within 10 ps above the margin. Every port, with its delay cells and its
slack at each corner and mode, is named in runs/release_1_4_ports.tsv, generated by ``make port-slack``
on the release layout. The 71 ports above the band without a delay cell have that slack on their own
path and were not padded. The 550 padded ports above the band end at +30.3 ps on average and 43 of them
above +35 ps. They carry the guard, on average the largest offset of their class less this layout's
(about 5 ps), and the step of the delay cells, of which the smallest gives about 12 ps at FF. The band
target is missed on these ports, and the record keeps that rather than a narrower guard, which cost
more cells than the bound allows on c99c09b.

.. list-table:: Worst setup path at SS from each class of input port on the release layout
   :header-rows: 1

   * - class
     - release 1.2
     - df9b00b
   * - L1
     - +135.8 ps, l1_3_req_valid to g_ingress[3].u_ingress.spare[1], HB3xp67 73.7 ps
     - +167.9 ps, l1_3_req_valid to g_ingress[3].u_ingress.spare[31], HB2xp67 50.3 ps
   * - AXI
     - +141.0 ps, axi_rid[0] to u_axi_read.beat_last, HB1xp67 26.3 ps
     - +133.6 ps, axi_rid[0] to u_axi_read.beat_last, HB1xp67 28.0 ps
   * - through-bus
     - +465.9 ps
     - +471.3 ps
   * - register port
     - +5,534.1 ps
     - +5,569.2 ps
   * - scan
     - +5,790.2 ps
     - +5,800.9 ps

The worst AXI path is the block's worst in the router's extraction. Its start port, axi_rid[0], carries
one HB1xp67 of placement's hold padding (28.0 ps at SS), as it did on release 1.2 (26.3 ps), and its port
buffer, an HB1xp67 as before, takes 88.2 ps. It loses 7.4 ps against release 1.2's figure for this path.

Hold-path tables of the seven layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The allowances of df9b00b were written from the hold-path tables of c99c09b and the six builds above,
which were first kept outside the repository. After the release run, each of the seven commits was
cloned into an empty folder and built to GDS at four threads, and ``make hold-allowance`` wrote each
layout's table. The final.def of 9e87fe0 came out as recorded above (a0c1a75b). With those tables,
scripts/port_hold.py of df9b00b wrote flow/hold_allowance.tcl byte for byte as committed in df9b00b.
The tables are now kept in flow/hold_pool/ (``make hold-keep``), and ``make hold-allowance-tables``
writes the committed allowances again from them alone, again byte for byte.

.. list-table:: Layouts behind the port allowances
   :header-rows: 1

   * - commit
     - final.def sha256
     - hold paths from input ports at FF
   * - c99c09b
     - c686b553
     - 1,611
   * - 98fea63
     - f4f1ca39
     - 1,611
   * - ff16991
     - 622551de
     - 1,611
   * - 62c4b93
     - 90d058cc
     - 1,611
   * - 6903a14
     - 55c06fa8
     - 1,611
   * - 00a216d
     - 7b3c6a33
     - 1,611
   * - 9e87fe0
     - a0c1a75b
     - 1,611

Layer table, second attempt
---------------------------

Release 1.2's layout missed M7 capacitance by -5.0% against a fresh fit to its own extraction, while the
baseline build of this release passed at -0.7% with the same table. The table in use was fitted to
closure builds 2 to 4, before the stages timed each gate input alone and placed the ports' hold delay.
Six layouts were fitted one by one with ``make rc-spread``, each from the extraction of its final.odb.
They were built from four commits and three netlists, three of them with a candidate table.

.. list-table:: Builds of the second attempt, each at its own thread count
   :header-rows: 1

   * - build
     - commit and inputs
     - cells after synthesis
     - layer table of the layout
     - final.def (md5, first 8)
     - setup slack, extracted (ps)
   * - h3, h2, r
     - head b8bf835 at 3 and 2 threads, 13ea037 at 4 threads
     - 46,487
     - closure
     - b3fbc4e6 for all three
     - +128.2
   * - g
     - release 1.2, b1c4536
     - 46,311
     - closure
     - d9c00c7e
     - +135.8
   * - e
     - release 1.2 build E, 2ee72d2
     - 46,311
     - closure
     - 5738c516
     - +135.4
   * - j1
     - 7bb4b82
     - 46,487 (netlist of h3)
     - candidate
     - 0f69c88d
     - +115.6
   * - j2
     - 7bb4b82 with rtl/ of b1c4536
     - 46,311 (netlist of g)
     - candidate
     - 42b63899
     - +97.1
   * - j3
     - 7bb4b82 after ``make rc-synthesis-set``, so synthesis read the candidate
     - 47,288
     - candidate
     - 1dfbc572
     - +138.6

Builds at two, three and four threads gave the same layout byte for byte, so the thread count does not
give another layout of this flow, and builds that differ only in it cannot count as separate builds.
The layout flow of b1c4536 is that of head, so g differs from h3 in the netlist alone.

The table below gives each layer's capacitance in fF/um as the build's own fit puts it. Resistance
moved by at most 0.04% from build to build and via resistance by at most 0.31%, and the closure table
was within 1.03% of both on every build.

.. list-table:: Capacitance of each layer's own fit (make rc-spread)
   :header-rows: 1

   * - layer
     - h3
     - g
     - e
     - j1
     - j2
     - j3
     - spread, without j3
     - closure table against the fits
   * - M2
     - 0.2177
     - 0.2201
     - 0.2208
     - 0.2176
     - 0.2199
     - 0.2178
     - 1.5%
     - 0.2117, -2.7 to -4.1%
   * - M3
     - 0.1723
     - 0.1717
     - 0.1714
     - 0.1725
     - 0.1719
     - 0.1716
     - 0.6%
     - 0.1714, -0.6 to 0.0%
   * - M4
     - 0.1981
     - 0.1950
     - 0.1953
     - 0.1957
     - 0.1942
     - 0.1937
     - 2.0%
     - 0.1960, -1.1 to +1.2%
   * - M5
     - 0.1707
     - 0.1670
     - 0.1677
     - 0.1718
     - 0.1704
     - 0.1676
     - 2.9%
     - 0.1642, -1.7 to -4.4%
   * - M6
     - 0.1995
     - 0.1966
     - 0.1952
     - 0.1954
     - 0.1975
     - 0.1921
     - 2.2%
     - 0.1937, -2.9 to +0.8%
   * - M7
     - 0.1458
     - 0.1524
     - 0.1523
     - 0.1510
     - 0.1482
     - 0.1326
     - 4.5%
     - 0.1447, -5.0 to +9.2%
   * - M7 signal wire (um)
     - 29,384
     - 27,817
     - 27,876
     - 29,745
     - 27,079
     - 22,287
     -
     -
   * - M7 wire beside another wire
     - 15.9%
     - 16.9%
     - 17.9%
     - 16.3%
     - 17.9%
     - 10.8%
     -
     -

The closure table is low on M2 and M5 on every build, and M7 moves more than any other layer, by 4.5%
between h3 and g on 4.4 to 4.8% of the signal wire. A table at the low end of that range, as the closure
table is, leaves no room for the next layout. M7 capacitance follows the neighbours on M7. Build j3,
synthesized with higher wire values, has 801 more cells, 24% less M7 wire than h3 and 10.8% of it beside
another wire, and its M7 capacitance falls to 0.1326 fF/um. The share beside another wire was counted
on the routed DEF, as wire within one free track of another shape on the same layer. Build F of release 1.2,
also synthesized again with a refitted table, had 19,336 um of M7.

The candidate (7bb4b82) was made on h3 with ``make rc-table RC_TABLE_COMBINE=centre RC_TABLE_PART=signal``
and a pool of h3, g and e. Each layout is fitted alone, and each value is set where its largest relative
distance to the fits is least, so M7 came to 0.1490 fF/um, 2.2% from h3 and from g. The clock rows were
kept, since the global-route clock estimate was fitted with them. Synthesis now reads its own copy of the
closure values (flow/tech/rc_synthesis.csv, written by ``make rc-synthesis-set``), so j1 and j2 have the
netlists of h3 and g byte for byte. Build j3 shows what a refit does without that copy.

.. list-table:: Candidate less each judgement build's own fit (rc-layers-final)
   :header-rows: 1

   * - layer
     - R, worst of the three
     - C on j1
     - C on j2
     - C on j3
   * - M2
     - +0.03%
     - +0.73%
     - -0.32%
     - +0.63%
   * - M3
     - -0.01%
     - -0.34%
     - +0.03%
     - +0.16%
   * - M4
     - +0.01%
     - +0.47%
     - +1.25%
     - +1.50%
   * - M5
     - +0.01%
     - -1.75%
     - -0.94%
     - +0.69%
   * - M6
     - +0.02%
     - +0.99%
     - -0.08%
     - +2.72%
   * - M7
     - +0.02%
     - -1.33%
     - +0.52%
     - +12.40%
   * - V1 to V6
     - -0.25% (V6 on j2)
     -
     -
     -

.. list-table:: Verdicts on the judgement builds, with the closure table's on the same netlists
   :header-rows: 1

   * - build
     - layer check
     - global-route slack, mean and range (ps)
     - endpoints beyond 25 ps
   * - j1
     - PASS, worst M5 C -1.75%
     - -7.5, -38.8 to +21.0
     - 5
   * - j2
     - PASS, worst M4 C +1.25%
     - -7.6, -29.2 to +18.2
     - 2
   * - j3
     - FAIL, M7 C +12.40%
     - -14.4, -46.7 to +9.2
     - 15
   * - h3, closure table
     - PASS, worst M5 C -3.78%
     - -6.7, -37.0 to +27.8
     - 3
   * - g, closure table
     - FAIL, M7 C -5.03%
     - -4.8, -33.1 to +19.5
     - 1

::

    j1  rc_fit: PASS, every signal layer within 5% of extraction
    j1  stage_margins: FAIL, 5 endpoints more than 25 ps from extracted slack or not timed
    j2  rc_fit: PASS, every signal layer within 5% of extraction
    j2  stage_margins: FAIL, 2 endpoints more than 25 ps from extracted slack or not timed
    j3  rc_fit: FAIL, 1 figures outside 5%: M7 C fF/um +12.4%
    j3  stage_margins: FAIL, 15 endpoints more than 25 ps from extracted slack or not timed

On j1 the five missed endpoints are walk-cache request registers (u_walk_cache.request_vpn), read up to
38.8 ps worse at global route than extracted. To split the table's share from the layout's, each layout
was timed again at global route with the other table in the estimate (``make rc-gr-slack`` with
``TECH`` set to the other table's set-up and ``RC_DIR`` to a folder of its own):

.. list-table:: Endpoints beyond 25 ps with either table in the global-route estimate
   :header-rows: 1

   * - layout
     - closure table
     - candidate
   * - h3
     - 3
     - 3
   * - g
     - 1
     - 1
   * - j1
     - 3
     - 5
   * - j2
     - 1
     - 2
   * - j3
     - 12
     - 15

The candidate's values cost one to three endpoints on the layouts that it made and none on h3 and g,
and the mean shift grows by about 1 ps. The count moves far more with the layout, from 1 to 15, and the
closure table itself gives 3 on the layout of head. The load split of j1 (``make rc-load-split``) puts
0.071 of the 0.082 fF that the estimate adds to a worst-path net in its capacitance per um (-4.7 ps on
average), and with extracted capacitance in the estimate one endpoint is left beyond 25 ps. These nets
have fewer neighbours than the average net of their layer (Release 1.2, Global-route slack, the fifth
attempt), so a table centred on all nets is pessimistic for them, and the critical factor of the length
table covers their length but not their capacitance per um. Measured on j1 that factor came out
0.9757 against the committed 0.9710, which would make the estimate slightly more pessimistic, and it
was not committed.

The candidate met the layer limit on the two builds that keep the closure netlist and missed M7 by 12.4%
on j3, and global-route slack missed on all three, so the closure table stays (13ea037). The three
builds were named before any of them was run. Build r, made at 13ea037, is h3 byte for byte. The fixed
synthesis values stay, since they leave the netlist and the layout as they were and keep a later refit
from moving the netlist. No third attempt was made. With the synthesis
values fixed, only the two netlists give different layouts of this flow, the global-route count on them
moves with the layout more than with the table, and no table can span M7 from 0.1326 to 0.1524 fF/um
within 5%.

The method can be run again on other builds. In each build, ``make rc-extract-final``, then::

    make rc-spread RC_SPREAD_NEIGHBOURS=1 RC_SPREAD="NAME=BUILD/rc/final ..." \
        RC_SPREAD_TABLES="closure=flow/tech/rc_table.csv candidate=CSV"
    make rc-table RC_TABLE_COMBINE=centre RC_TABLE_PART=signal \
        RC_TABLE_POOL="build/rc/final BUILD/rc/final ..." RC_TABLE_RUN="the builds named"

Not checked here: the release build with per-port hold delay and spare cells, which may move M7 as the
netlist change of j3 did, hold slack, the stage margins, the sign-off command, and the clock rows, which
were neither refitted nor judged. The neighbour share counts shapes on the same layer only and leaves out
coupling to the layers above and below.

Spare cells
-----------

The spare cells have a record of their own (Spare cells), with the mix, its placement, the dry run of
release 1.3's change and the placement trial. The release layout carries the mix of that record, 59
groups and 895 RVT cells (82 of them scan flops on core_clk), which are 1.9% of the synthesized netlist
and 1.5% of the 58,219 cells that the sign-off command counts on the final layout. The specification
gives their reason (Hohoe-PTW specification, Spare cells) and the integration note says where they are
and how a change uses them (Hohoe-PTW integration, Spare cells). The picture in the README marks them
(``make spare-picture``).

On the release layout the spare flops are stitched into chains 0 to 14, which hold 746 or 747 flops
each against 84 in chain 15, and the scan shift simulation shifts all 11,281 scan flops. The sign-off
command's constraint, equivalence and RTL checks pass with them in, and ``make spare-stages`` finds every
group whole and every cell of its own type on the DEF of each stage from placement to finish.

Judgement on three builds
-------------------------

Builds at two, three and four threads give one layout byte for byte (Layer table, second attempt), so
the other builds of this flow differ in their inputs. Three were judged: the release layout (df9b00b),
the build before the offset guard (c99c09b), whose flow differs only in the port allowances, and build
X, the flow of df9b00b on the RTL of release 1.2 (46,311 cells), so another netlist through the same
stages. A fourth, faf9dfc, is an earlier integration with the first spare mix and the mean allowances
of four builds. Every build ran at four threads. No margin was set again, so no build served both to
set and to judge one.

.. list-table:: Own checks of the RC and margin tables on each build
   :header-rows: 1

   * - build
     - rc-layers-final, worst layer
     - global-route slack, mean, beyond 25 ps of 200
     - margin-check, most optimistic shift of each stage (place, clock tree, global route)
     - input-port delay cells
   * - df9b00b, release
     - PASS, M5 C -4.02%, M7 C -1.19%
     - -8.2 ps, 2 (l1_0_rsp_ppn[20] -26.3, u_walk_cache.request_vpn[25] -26.1 ps)
     - PASS, -10.4, -2.7, +6.9 ps
     - 1,453
   * - c99c09b
     - PASS, M5 C -4.40%, M7 C -0.42%
     - -10.2 ps, 7
     - PASS, +15.7, -7.1, +8.8 ps
     - 1,750
   * - X
     - PASS, M2 C -3.48%, M7 C -2.57%
     - -10.7 ps, 21
     - PASS, -4.4, -11.6, +15.6 ps
     - 1,272
   * - faf9dfc
     - PASS, M5 C -4.24%, M7 C -1.29%
     - -10.2 ps, 6
     - PASS, -19.5, -4.5, +2.3 ps
     - 1,301

Every layer resistance is within 0.05% and every via within 0.71% on all four. The closure table, which the
second attempt kept, holds every layer within 5% on each build, so ``rc_layers`` leaves signoff/pending.
It holds with little room on M5 and M2, where it is low on every build (-2.8 to -4.4%), and it holds
because synthesis now reads fixed layer values (Layer table, second attempt). A table refitted together
with synthesis moved M7 by 12.4% on build j3. No third attempt was made, since the limit is met.

Global-route slack still misses on every build. The release layout has 2 endpoints beyond 25 ps, the
closest of any layout to the limit, but X has 21, and ``rc_correlation`` keeps its row with the release
figure. The stage margins hold on all four builds against the 20 ps limit, the largest shift +15.7 ps at
placement on c99c09b.

Release run
-----------

Release 1.4 is commit df9b00b. It was cloned into an empty folder with no other folder beside it and
built with one command::

    make signoff SIGNOFF_ARGS=--record DRC_REST_JOBS=12

The first such run was cut off by a shutdown of the machine during its own checks, after the sign-off
command had passed with the figures below, and its logs were lost with its folder. The run recorded here
is the second, from a new empty clone of the same commit. It rebuilt every stage from synthesis to GDS
at four threads, and the layout came out byte for byte that of the first run and of the build of the
same commit in the working checkout (final.def sha256 2f669b56, final.gds f5259280, final.v dd5e59cc).
The release bars ran beside it on the same build with their own output folder once the layout was
built (``signoff run signoff/hohoe_ptw.toml --release -j 6 --out ../so_release``).

::

    PASS  equiv        6 of 6 items passed, 164 s
    PASS  slack        42 of 42 items passed, 175 s
    PASS  lvs          7 of 7 items passed, 196 s
    PASS  drc          3 of 3 items passed, 736 s
            note: the deck ran on 56 of the die's 280 windows; --seed draws others
            note: 31415 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 823 s
    PASS  faults       12 of 12 items passed, 196 s
    figures: ... power_mw=51.575 period_ns=1.176 setup_slack_ns=0.13548 hold_slack_ns=0.008385 ...
    SIGNOFF PASS hohoe_ptw: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

    signoff run signoff/hohoe_ptw.toml --release -j 6 --out ../so_release
    PASS  faults       12 of 12 items passed, 217 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hohoe_ptw: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The lock check had nothing to compare in the empty clone, which has no locked folder beside it, so it
counted as not applicable there. ``signoff lock`` in the working checkout, whose tb/ and limits are those
of df9b00b, passes (8 of 8 locked files equal). The ``--record`` run renewed runs/signoff.csv with
release 1.4's figures (cell area 8,896.54 um2, hold slack 8.385 ps, setup slack 135.48 ps, power
51.575 mW, 2,540 excepted endpoints) in place of release 1.2's.

.. list-table:: The sign-off command's figures
   :header-rows: 1

   * - figure
     - release 1.3 (changed block)
     - release 1.4
   * - setup slack, func, SS, TT and FF
     - +141.8, +261.3, +317.6 ps
     - +135.5, +270.6, +327.9 ps
   * - worst setup path at SS
     - u_walk_step.leaf_frag_limit[2] to u_fill.fill_word[8]
     - axi_rid[0] to u_axi_read.beat_last
   * - hold slack, FF, TT and SS
     - +8.6, +16.3, +26.5 ps
     - +8.4, +16.0, +24.0 ps
   * - worst hold path at FF
     - not recorded
     - g_walker[9].u_walker.walk_context[21] to g_walker[15].u_walker.walk_context[30] (SI)
   * - port skew (core_clk, SS), clock slew
     - 21.2 ps, 46.0 ps
     - 14.2 ps, 45.1 ps
   * - static drop, VDD
     - 1.45%
     - 1.51%
   * - workload power at TT
     - 51.6 mW
     - 51.58 mW (macros 37.40 mW)
   * - standard-cell area, cells on the final layout
     - 8,798 um2 (release 1.2)
     - 8,896.5 um2, 58,219
   * - coverage, mutants
     - 99.1% lines, 98.9% branches; 30 of 30, 19 of 20
     - the same

Setup at SS gives away 6.3 ps against release 1.3. The worst path starts at axi_rid[0], whose net
carries one HB1xp67 of placement's hold padding (28.0 ps at SS in the router's timing) ahead of its port
buffer, an HB1xp67 too (88.2 ps). The same path was +141.0 ps on release 1.2 with a delay cell of 26.3 ps.
The loss stands because the offset guard pads the AXI ports for the largest reference offset of the
seven layouts, which keeps the input-port cells below the bound. The path still meets timing by 135.5 ps.
Hold at FF gives away 0.2 ps, on a scan stitch from walker 9 to walker 15. The flow repairs hold to
+10.0 ps in the router's timing, and sign-off's extraction reads it 1.6 ps lower. Power is 0.03 mW below
release 1.3's 51.6 mW with the spares in, and the drop rises from 1.45% to 1.51% of the supply.

Own checks of the release run
-----------------------------

``make signoff`` then ran the project's own checks on the same layout, each with its failing case, from
21:32 to 21:59. It ends::

    signoff: 28 passed, 1 failed
    signoff: failed:
      make --no-print-directory rc-check

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - checks: scan shift, four-state, Vt mix, outline
     - passed; 16 chains at 100 MHz, chains 0 to 14 of 746 to 747 flops and chain 15 of 84, 11,281 scan
       flops; 12 control outputs known after both resets; SLVT 6.3% of 58,219 cells; ratio 1.481, 54.0%
   * - checks-bad
     - each of the four failed as it must
   * - clock-report and its failing case
     - core_clk registers 208.2 ps mean insertion at SS, 36.9 ps spread; the case without a tree failed
   * - check-floorplan and its failing case
     - 8,189 checks, 0 failed; the bad floorplan failed 39 of 67
   * - outline-derivation and its failing case
     - passed (49.7% of the fixed core); the shrunk core failed at 61.5%
   * - rc-check
     - **failed**: every signal layer within 5%, global-route slack 2 of 200 endpoints beyond 25 ps
       (l1_0_rsp_ppn[20] -26.3 ps, u_walk_cache.request_vpn[25] -26.1 ps; mean -8.2, SD 7.5)
   * - rc-check-bad
     - failed on the scaled table, 7 figures outside 5%
   * - rc-layers-final
     - passed, every signal layer within 5% (M5 C -4.02%, M7 C -1.19%)
   * - margin-check and its failing case
     - passed, most optimistic shift -10.4 ps at placement, -2.7 ps after the tree, +6.9 ps at global route;
       the zeroed margins failed on 152 endpoints
   * - views, views-check and its failing case
     - passed, 29 items; the bad views failed on their own items
   * - views-timing and its failing case
     - passed, all 17,262 comparisons within 1.11 ps (core_rst_n setup at SS); the shifted arc failed on
       bus_out[0] alone
   * - walker-check and its failing case
     - passed, 12 runs, 2,561 root-level misses checked; the probe reload failed
   * - drc-rest and its failing case
     - passed, the flow's deck on the 224 windows that the run did not draw: 103,979 markers in the 14 rules
       that no sign-off run judges, no other marker; the narrow M2 wire in c05r09 failed alone
   * - drc-latchup and its failing case
     - passed, no marker over the whole die (farthest device 12.4 um from its tap, reach 30 um); the case
       without taps failed inside its box alone (36,522 markers)
   * - spare-stages
     - passed on the DEF of every stage from placement to final: 59 groups of 895 cells (82 flops), all
       RVT, every standard cell within 28.9 um of a group (10.1 um on average)
   * - spare-check-bad
     - 23 groups deleted, 13,302 cells farther than 32 um, failed as it must
   * - port-slack and its failing case
     - passed, 1,146 ports, none below 15 ps in either mode at any corner (lowest 29.1, 24.5 and 15.3 ps at
       SS, TT and FF); with 1,243 port delay cells taken off, 958 ports fell below their margin

``make signoff`` exits with an error because rc-check fails on global-route slack, the row
``rc_correlation`` of signoff/pending. The sign-off command's drc check drew 56 of the 280 windows
again, and drc-rest found no marker in a judged rule on the other 224.

What went unchecked
-------------------

The band of 10 ps above the hold margin holds 525 of the 1,146 ports on the release layout, and the rest
are named in runs/release_1_4_ports.tsv rather than brought into it. The spare cells have not been used
for a change, so no metal-only change has been routed with them, and the equivalence job holds the spare
flops as constants rather than proving them (Spare cells). The clock rows of the layer table were not
refitted. rc-layers-final prints them beside the signal rows but its verdict leaves them out. On the
release layout each clock row is within 3.6% of the fresh fit (M6 clock C -3.55%, every clock resistance
within 0.02%); their figures on the other builds were not recorded. Figures that rest on the SRAM macros
(their timing, power and drop) are estimates, because the kit gives them a typical view and no layout.
