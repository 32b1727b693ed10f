First full pass and whole sign-off run
======================================

The layout was built from floorplan to GDS with the stage scripts of commit f198bce and the scan-enable
naming fix of commit 13b5962 (WALKERS 24, RTL of commit ec47f3d), in about ten minutes at four threads,
and the whole sign-off command was run on a saved copy of that layout (``signoff run
signoff/hohoe_ptw.toml -D build=build/snap2``) in about 45 minutes at eight cores.

First attempt
-------------

The first whole run, on the layout of 19:08, stopped in every check that reads the routed netlist::

    ERROR rtl  yosys exited with 1: final.v:272198: ERROR: Cannot add cell `\scan_enable_tree_0_0'
    because a signal with the same name was already created

The scan stitch named each scan_en buffer and its output net alike (546 of them). The buffers and nets
now have different names, and the layout was rebuilt. The same run had already shown structure and
crossing items that needed listing. The fixed AR fields, the page-table bits that the walk ignores and
the register port's handshake are now in the sign-off configuration with their reasons.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - other
   * - placement
     - +116.9
     - not timed
     - utilization 51.8%
   * - global route, before repair
     - +26.2
     - -8.2
     - 5 gcell edges over capacity after the layer adjustments, 0 after rerouting
   * - global route, after repair
     - +25.2
     - +6.3
     -
   * - detailed route
     -
     -
     - 0 router violations, 0 antenna violations
   * - ECO stage
     - +68.4
     - +5.2 (from -0.4)
     - design area 13,856 um2, 54% utilization

Sign-off result
---------------

Passed: lock, design, bench, coverage, mutants, gatesim (24 of 24, synthesized and final netlists from
random and all-ones starts), size, equiv, rtl, placement, macros, grid, routing, lvs (metal traced to the
cells' pins, since the kit has no LVS deck), parasitics, electrical, corners, power, ir, clocks, sdc,
constrained, exceptions and goals. Failed::

    FAIL  slack  hold/func/FF: -0.001237 ns, axi_rdata[35] to u_axi_read.beat_entries[33]$_DFF_P_/D;
                 1 of 23040 endpoints miss
    FAIL  drc    rule/M6.W.2: 105 of 'Max. vertical width of M6 : 640nm' at (71.77, 57.08) ...;
                 stock blocks have none

The hold miss is the router's figure of +5.2 ps read 6.4 ps lower with the sign-off extraction, on an
input from the AXI R bus whose minimum input delay is 0. The ECO stage needs a hold margin that covers
that difference. The M6 markers stand where the power grid's stacked vias from M5 to M8 cross under the
1.6 um M8 straps, where the DEF's via VIA56_5_1 leaves an M6 shape 1.33 um tall (five cuts), over M6's
0.64 um limit. M7 straps between M6 and M8, or via stacks no wider than 0.64 um, are the fix. Neither
was tried in this run.

The DRC deck ran on 56 of the die's 280 windows, as the command draws them, so the count of 105 markers
covers a fifth of the die and is not the block's total. Other seeds draw other windows and were not run.

Checks that were judged on a copy of the layout made before the crossings and structure entries were
written were run again on the same copy with those entries, and both passed
(``--only crossings,structure``).

The record check failed because runs/signoff.csv has no row yet. The run's figures were these.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack
     - +76.6 ps at SS (func)
   * - hold slack
     - -1.2 ps at FF, +8.1 ps at TT, +15.4 ps at SS
   * - clocks
     - latency 210 ps, skew 42 ps, port-register skew 21 ps, clock slew 41 ps at TT
   * - static IR drop
     - 1.76% (12.3 mV)
   * - power
     - 51.4 mW at TT on the workload run, 37.4 mW of it the macros' budgeted power
   * - cells
     - 46,186 logic cells, 58,133 placed cells, utilization 53.6%

Hold fix
--------

The missed end was read at +5.2 ps by the router. Its extraction gave the input buffer's output net
6.0 fF against sign-off's 4.7 fF, and its reference register for the port delay was 3.9 ps later at FF.
The ECO stage now keeps 15 ps of hold behind input ports and 10 ps elsewhere. On the routed database
this took 279 delay cells in a first round and one in a second, with 0 routing violations, and a partial
sign-off run of the result (slack only) read hold +5.9 ps at FF, +13.0 at TT and +15.4 at SS, and setup
+76.5 ps at SS. The whole run has not been repeated on that layout.
