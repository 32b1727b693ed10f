Release 1.6
===========

Release 1.6 lays out the RTL of release 1.5 again. The release 1.5 layout missed three targets that
release 1.4 had met or nearly met: the layer table was 5.8% and 5.2% below a fresh fit on M2 and M6
capacitance, placement read two miss-queue clock-gate enables 50.2 and 48.0 ps better than sign-off with
its margin, and global-route slack was more than 25 ps from extracted slack on 11 of the 200 worst
endpoints. The layer table, the length table, the stage margins with placement's clock model, and the
port hold allowances had all been measured on earlier layouts (closure builds 2 to 4, release 1.2 builds
C to E and the builds of release 1.4), so the new layout was judged with tables that had never seen it.
No RTL, constraint or bench file changes.

Cause
-----

The release 1.5 layout carries more wire beside other wires on M6 (51.9% of its signal wire against
47.8% on release 1.4's layout rebuilt at df9b00b) and its own fit gives M2 0.2246 and M6 0.2044 fF/um,
against the table's 0.2117 and 0.1937. A table fitted on release 1.5 alone was within 2.3% of every layer
on the next layout, so the miss was the age of the table and not the method.

The placement shift sits on the enables of the miss-queue clock gates. Its margin table came from build
D of release 1.2, whose largest shift was +79.0 ps, and release 1.5 reads +115 ps there. Measured again
on release 1.5 with its own tables the placement shift is +100.3 ps at entry 31, with the clock-gate
advances of that layout, so the table had to cover this layout's shift.

The global-route misses of release 1.5 lie on nets that the estimate prices with too much capacitance.
The load split (``make rc-load-split``) of release 1.5::

    rc_load_split: estimate           mean  -13.2 ps, sd   8.8 ps,  11 endpoints beyond 25 ps of extracted slack
    rc_load_split: without_per_um     mean   -9.1 ps, sd   8.3 ps,   0 endpoints beyond 25 ps of extracted slack
    rc_load_split: extracted_c        mean   -0.5 ps, sd   5.4 ps,   0 endpoints beyond 25 ps of extracted slack

The nets on the worst paths carry 2.4% less wire capacitance per um than the table gives on their routed
lengths, and the missed ones 8.5% less, since the router gives them higher layers and more room than the
average net. The worst missed nets were priced on M5 by the global routes and routed on M7 (a 38 um
two-pin net at 8.35 fF estimated against 6.38 fF extracted). The critical length factor of the length
table, measured on release 1.2 build E, covered their length and not their capacitance per um.

Changes
-------

- Every table that the layout stages or their checks read is taken from layouts of the current RTL and
  flow. The layer table, signal and clock rows, is set at the centre of each layout's own fit
  (``RC_TABLE_COMBINE=centre``). The length table and the critical factors sum the wires of all the
  layouts (``RC_POOL``, new). The stage margins take the largest shift of any of them, measured with the
  new tables, and each clock-gate advance is the largest over them (``MARGIN_POOL``, ``GATE_POOL``). The
  hold allowances add each new layout's hold-path table to flow/hold_pool/.
- The global-route estimate of the worst paths' nets takes a second factor, ``critical_per_um``, their
  extracted wire capacitance over the table's value on their routed lengths, measured by the load split
  beside the length factor (Hohoe-PTW flow, Global-route estimate).
- Placement repairs setup only on failing paths, as the later stages do. With the margins of f1def18
  placement met six failing ends, ran the router's full sizing, which removed 737 buffers including one
  port buffer that placement had built, and stopped on its own guard.

Builds
------

Each build ran at four threads from the commit named, with the netlist of release 1.5 (46,976 cells,
the same file in every build, since synthesis reads its own fixed layer values). Each build's tables come
from the layouts before it. The figures are those of ``make rc-check``, ``make rc-layers-final`` and
``make margin-check`` on the build, and setup is the router's extraction of final.odb at SS.

.. list-table::
   :header-rows: 1

   * - build
     - tables from
     - layer check, worst signal layer
     - global-route slack, beyond 25 ps of 200 (mean, SD, worst)
     - margin check, most optimistic shift (place, tree, global route)
     - setup
   * - release 1.5, 6764034
     - earlier releases
     - FAIL, M2 C -5.8%, M6 C -5.2%
     - 11 (-13.2, 8.7, -50.1 ps)
     - FAIL, +50.2, +8.8, +10.1 ps
     - +97.0 ps
   * - L1, bec27f6
     - release 1.5
     - PASS, M7 C +2.3%
     - 4 (-6.1, 9.0, +28.6 ps)
     - FAIL, -35.1, +14.9, +28.6 ps (global-route margin 0)
     - +137.5 ps
   * - L2, 7fb4c48
     - release 1.5, L1
     - PASS, M6 C +3.3%
     - 8 (-3.7, 9.1, -41.5 ps)
     - PASS, -11.1, +13.9, +2.8 ps
     - +147.8 ps
   * - L4, ba013fa
     - release 1.5, L1, L2
     - PASS, M7 C +2.4%
     - 3 (-4.0, 8.6, -27.0 ps)
     - PASS, -42.2, +0.9, +0.6 ps
     - +146.3 ps
   * - L5, e19c8d6, the release layout
     - release 1.5, L1, L2, L4
     - PASS, M6 C +1.1%
     - 1 (-4.8, 5.6, +30.5 ps)
     - PASS, -36.4, +12.1, +10.5 ps
     - +162.6 ps

The same flows on the RTL of release 1.4 (rtl/ of df9b00b, 46,487 cells) judge the tables on another
netlist. With the tables of ba013fa: layer check PASS (M7 C -3.8%), global-route slack 0 of 200 (mean
-2.4 ps, SD 5.2 ps), margin check PASS. With those of e19c8d6: layer check PASS (M7 C -4.7%), 1 of 200
(g_walker[6].u_walker.u_clock_gate.u_cell/ENA -46.1 ps), margin check PASS.

The count of endpoints beyond 25 ps moves from layout to layout far more than with the tables. Each
layout timed with every later set of tables kept its count within one endpoint (release 1.5: 3, 2, 2;
L1: 4, 4, 4; L2: 8, 8), and the load split of L4 leaves none beyond 25 ps once the path nets' length
term or capacitance is taken from extraction. What remains is the layer and topology that the router
gives single nets, which no per-layer table follows.

Two other corrections were tried on the layouts above and not taken:

- One length factor for all signal layers (0.8973, with its critical factors measured again) in place
  of a factor for each layer, since the missed nets change layer between global and detailed routing:
  0, 4, 3, 0 and 16 endpoints on release 1.5, L1, L2, release 1.4 and the release 1.4 RTL with the
  flow of 7fb4c48, against 3, 4, 8, 0 and 9 with the layer factors.
- Detailed routing without timing on L2's global routes, so that no net leaves its guide's layers: the
  router's setup fell from +147.8 to +102.7 ps, and global-route slack read +17.8 ps optimistic on
  average with the critical factors (62 beyond) and +5.4 ps with SD 11.8 ps without them (10 beyond).

Release run
-----------

Release 1.6 is commit e19c8d6. It was cloned into an empty folder and built with one command,
``make signoff SIGNOFF_ARGS=--record DRC_REST_JOBS=12``, from 11:43 to 12:54. The layout came out byte
for byte that of build L5 (final.def sha256 8f9d17b6, final.gds 979275f4, final.v a97bd147)::

    SIGNOFF PASS hohoe_ptw: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
    signoff: 30 passed, 1 failed
      make --no-print-directory rc-check

The release bars then passed on the same build (``signoff run signoff/hohoe_ptw.toml --release -j 6``,
29 checks, record 18 of 18). Setup at SS is +159.9 ps (+107.8 on release 1.5), hold at FF +8.4 ps, power
51.70 mW, static drop 1.45%. drc-rest found no judged marker on the 224 windows that the run did not draw.

Input-port delay cells rose to 2,036 (release 1.5: 1,441; builds L1, L2 and L4: 1,363, 1,433 and 1,771),
above the bound of 1,713, and 156 of 1,146 ports end within 10 ps above their margin (release 1.5: 595).
No port is below its margin. The cause was not split between the hold allowances, whose pool now holds
the new layouts, and the new margins. SLVT rose to 7.5% of cells.

Not checked
-----------

The tables of e19c8d6 were judged on its own layout and on one layout of the release 1.4 RTL. No
further layout was built to see how the count of global-route misses moves with them; over the builds
above it moved between 0 and 11. The margin pool keeps release 1.5's placement shift (+101.1 ps), so
placement's margin stays at 90 ps although the later layouts shifted at most +85.0 ps. The measurements
of the earlier layouts behind the margin table were kept outside the repository, as before; the
hold-path tables are in flow/hold_pool/.
