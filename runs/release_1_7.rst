Release 1.7
===========

Release 1.7 lays out the RTL of release 1.6 again with a change to the hold delay of the input ports.
Release 1.6 (e19c8d6) met the layer-table and stage-margin targets, but its input-port rows of ``make
hold-buffers`` came to 2,036 delay cells against the bound of 1,713 (release 1.2's count) that releases
1.4 and 1.5 had met, and 990 of the 1,146 input ports ended more than 10 ps above their 15 ps margin at
FF. No RTL, constraint, bench or table file changes.

Cause
-----

The delay cells of the input-port rows of release 1.6, by the step that inserted them, against release
1.5 (6764034). Both layouts were read from their kept databases (build L5 is byte for byte release 1.6).

.. list-table::
   :header-rows: 1

   * - row
     - placement, 1.5
     - placement, 1.6
     - branch top-ups after the tree, 1.5
     - branch top-ups after the tree, 1.6
     - ECO, 1.5
     - ECO, 1.6
   * - AXI
     - 433
     - 431
     - 13
     - 270
     - 1
     - 1
   * - L1
     - 130
     - 139
     - 79
     - 99
     - 15
     - 0
   * - through-bus
     - 661
     - 925
     - 7
     - 128
     - 81
     - 0
   * - register port and scan
     - 12
     - 12
     - 5
     - 29
     - 4
     - 2

Two steps added the cells. Placement pads each port to its margin plus an allowance for the tree, and
each allowance carries the largest offset of its class over the layouts in flow/hold_pool. Those offsets
run from 6.3 to 26.8 ps for the through-bus and from 8.9 to 27.9 ps for the L1 ports over the eleven
layouts, and the four layouts taken in for release 1.6 raised the largest through-bus and L1 offsets by
3.7 and 5.4 ps, which padded 264 more through-bus cells. A port padded for a layout whose offset is
larger than its own keeps the excess, because no later step removed a cell.

The stages after the tree added the other 526, nearly all of them at global route, which padded 569
branch cells over all ends (release 1.5: 44). Mean hold slack at FF of each class's ports on
each stage's own estimate, on the clock-tree database, the global-route database before and after its
repair, and the extracted routed database of each layout:

.. list-table::
   :header-rows: 1

   * - class
     - clock tree, 1.5
     - clock tree, 1.6
     - global route before repair, 1.5
     - global route before repair, 1.6
     - global route after repair, 1.6
     - extracted, 1.5
     - extracted, 1.6
   * - AXI
     - 27.6
     - 20.5
     - 32.0
     - 11.3
     - 31.1
     - 29.0
     - 36.0
   * - L1
     - 18.9
     - 19.2
     - 24.2
     - 17.1
     - 23.2
     - 22.0
     - 28.0
   * - through-bus
     - 25.1
     - 27.9
     - 32.3
     - 26.1
     - 29.8
     - 21.9
     - 32.3

On release 1.6 the global-route estimate read 262 of the 312 AXI ports below the 15 ps that the stage
tops up to, and extraction then read every class 2.4 to 4.9 ps better than global route, so the ports
that the stage padded ended some 20 ps long. Release 1.6's clock-tree database routed again with release
1.5's layer and length tables read the AXI ports 4.6 ps better (the capture clock 5.2 ps earlier) and the
other classes within 1 ps, and release 1.5's database with release 1.6's tables moved by 0.6 to 1.3 ps.
The rest is the tree itself, which reached the AXI capture registers 7 ps later relative to the
reference register than on release 1.5. The estimates of the clock tree stage and of global route each
stand some 5 ps from extraction at these ends, in either direction from layout to layout: on the same
netlist the clock tree stage's estimate read the class means between 4.9 ps below and 4.4 ps above
extraction over builds L1, L4, L5 and release 1.5. A top-up at either stage to the ECO stage's port
margin therefore puts a cell on every end that its estimate reads a little short. These figures come
from timing sessions on the kept databases of those builds, which the repository does not keep.

Change
------

- After the clock tree each input port's delay cells are fitted to the built tree on the port's own net
  (flow/hold.tcl, ``refit_input_ports``): a port sheds the cells or sizes that its worst hold slack at FF
  spares above 15 ps, the largest cut first, and a port short of 15 ps takes a larger size of one of its
  cells before a new cell, keeping 20 ps of setup slack at SS. The stage writes each port's figures to
  reports/cts_port_refit.tsv.
- The branch top-ups of the clock tree and global route stages pad ends behind input ports only below
  0 ps, and the router's hold repair at those stages runs with the hold checks from those ports set
  aside. The ECO stage keeps their 15 ps margin on extracted wires, as before.
- ``make port-slack`` gives each port above the band its reason, from the stage's table and the delay
  cells on its short path.
- ``make port-hold-cells`` holds the input-port rows below 1,713 in ``make signoff``. Its failing case
  puts a second delay cell behind each one on the port nets of the final layout. On the layout of
  e19c8d6 the check fails::

      port_hold_cells: FAIL, 2036 delay cells on the input-port rows, bound below 1713 (release 1.2)

Placement's allowances stay as they were, so that placement and its setup repair see the longest delay
that a port can need, and the fit after the tree sheds what the built tree does not.

Build L6
--------

Build L6 ran this flow on release 1.6's netlist and tables in the working checkout. The fit after the
tree removed 267 cells, made 227 smaller and 149 larger, and added 104, with no port short of 15 ps.
Global route padded 37 ends on their branches (release 1.6: 569) and the ECO stage 126 ends. Global
route read the worst hold slack before repair at -10.4 ps and after repair at +1.9 ps, and the router's
extraction read +5.2 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.5
     - release 1.6
     - build L6
   * - AXI
     - 457
     - 447
     - 702
     - 505
   * - L1
     - 200
     - 224
     - 238
     - 161
   * - register port
     - 11
     - 2
     - 19
     - 14
   * - scan
     - 17
     - 19
     - 24
     - 22
   * - through-bus in
     - 1,028
     - 749
     - 1,053
     - 713
   * - input-port rows together
     - 1,713
     - 1,441
     - 2,036
     - 1,415
   * - all delay cells of hold repair
     - 2,950
     - 2,702
     - 3,465
     - 2,769
   * - ports within 10 ps above the margin
     - -
     - 595
     - 156
     - 793
   * - global-route endpoints beyond 25 ps of extracted slack
     - -
     - 11
     - 1
     - 0

On build L6 no port is below 15 ps at any corner in either mode (lowest 15.0 ps at FF), and each class
ends within the band as follows: AXI 238 of 312, L1 111 of 196, through-bus 425 of 576, register port
11 of 46, scan 8 of 16. Of the 353 ports above the band, 166 were within it at the clock tree stage's
estimate and read more on extracted wires, 64 carry a delay cell of later hold repair on their short path
(global route's below 0 ps and the ECO stage's below 15 ps), 48 have no delay cell and their own path
has the slack (25 of them register-port inputs, which time against cfg_clk), 43 were short at the tree
and ended at the smallest cover of their shortfall, 31 shed a cell that left them short and were grown
again, and 1 is within the step of its smallest cell. Each is named with its reason in
runs/release_1_7_ports.tsv. Global-route slack was within 25 ps of extracted slack on all 200 worst
endpoints (mean -4.1 ps, SD 6.0 ps, from -22.5 to +12.4 ps), the layer table within 5% of a fresh fit on
every signal layer, and no stage more than 20 ps better than sign-off with its margin.

Release run
-----------

Release 1.7 is commit e9f0038. It was cloned into an empty folder and built with one command,
``make signoff SIGNOFF_ARGS=--record DRC_REST_JOBS=12``, from 16:45 to 17:54. The layout came out byte
for byte that of build L6 (final.def sha256 68039fb2)::

    SIGNOFF PASS hohoe_ptw: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
    port_hold_cells: PASS, 1415 delay cells on the input-port rows, bound below 1713 (release 1.2)
    port_hold_cells: FAIL, 2759 delay cells on the input-port rows, bound below 1713 (release 1.2)
    port_slack: PASS, 1146 ports, none below 15 ps in func or shift mode at any corner
    stage_margins: PASS, every endpoint within 25 ps of extracted slack
    signoff: 33 passed, 0 failed

The second port_hold_cells line is the check's failing case, the final layout with a second cell behind
each of the 1,344 delay cells on the port nets. The release bars then passed on the same build (``signoff
run signoff/hohoe_ptw.toml --release -j 6``, 29 checks, record 18 of 18). Setup at SS is +164.1 ps
(release 1.6: +159.9), hold at FF +9.1 ps (+8.4), power 51.61 mW (51.70), static drop 1.45%, and SLVT
7.5% of 59,203 cells. The layer table is within 2.2% of a fresh fit on every signal layer (M7 C +2.1%),
and with their margins placement, the clock tree and global route read their 200 worst endpoints at most
-41.0, +2.8 and -7.6 ps from sign-off. drc-rest found no judged marker on the 224 windows that the run
did not draw. The input-port rows and the port table are those of build L6 above. With SIGNOFF PASS and
all 33 own checks passed in one run, the block is signed off; signoff/pending keeps only the command's
DRC draw (``drc_windows``), which the flow's deck on the other windows stands in for.

Not checked
-----------

The change was judged on one layout, build L6, and its release run. No further layout was built to see
how the port rows and the global-route count move from build to build; the rows moved by several hundred
cells between builds of one flow before (release 1.6 builds L1 to L5: 1,363 to 2,036). The per-class
figures of the stage estimates above come from sessions that the repository does not keep. Placement's
allowances were left as they were, and their largest offset still pads ports that the fit then sheds.
