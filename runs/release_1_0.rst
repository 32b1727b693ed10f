Release 1.0
===========

Release 1.0 is commit f1917fb. It was cloned into an empty folder and built with one command::

    make signoff SIGNOFF_ARGS=--record

The run rebuilt every stage from synthesis to GDS at four threads, ran the whole sign-off command with
eight jobs over both modes and all three corners, and then the project's own checks with their failing
cases, ``make views`` among them. It took 94 minutes of wall time, with other work on the machine. The layout came out byte for byte
closure build 5 (final.def sha256 ffd32468, final.v 6728ae7b), which was made with the same tables
(Closure builds). The sign-off command wrote its figures to runs/signoff.csv, which is committed with
this record.

.. image:: ../doc/images/hohoe_ptw_routed.png

Layout
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup slack at SS
     - hold slack
     - design area
   * - placement (50 ps stage margin)
     - +89.7 ps
     - not timed
     - 13,495 um2 (52.2%)
   * - clock tree (10 ps stage margin), hold repair of 1,934 cells
     - +93.5 ps
     - +9.9 ps
     - 13,782 um2
   * - global route, after repair (25 ps stage margin)
     - +63.6 ps
     - +4.2 ps
     - 13,796 um2
   * - detailed route, router's extraction
     - +131.2 ps
     - -2.1 ps
     - 13,796 um2
   * - ECO stage, one round of 351 delay cells
     - +130.0 ps
     - +10.0 ps
     - 13,817 um2

Global route left three gcell edges over the adjusted capacity, all with free tracks, and detailed
routing ended with no violation.

Sign-off command
----------------

::

    PASS  slack        42 of 42 items passed, 558 s
    PASS  clocks       16 of 16 items passed, 3275 s
    PASS  ir           2 of 2 items passed, 1950 s
    PASS  drc          3 of 3 items passed, 1740 s
            note: the deck ran on 56 of the die's 280 windows; --seed draws others
    PASS  lvs          7 of 7 items passed, 496 s
    PASS  mutants      2 of 2 items passed, 1913 s
    SIGNOFF PASS hohoe_ptw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release run of a9541d3
   * - setup slack, func, SS / TT / FF
     - +136.6 / +250.6 / +311.1 ps
     - +148.9 ps at SS
   * - hold slack, func, FF / TT / SS
     - +6.2 / +15.5 / +22.4 ps
     - +9.0 ps at FF
   * - port skew, clock slew
     - 16.5 ps, 42.4 ps
     - 13.5 ps, 47 ps
   * - static IR drop, VDD and VSS
     - 1.45%, 1.20%
     - 1.45%, 1.19%
   * - workload power at TT (leakage)
     - 51.3 mW (1.08 mW)
     - 51.5 mW
   * - cells synthesized, placed
     - 46,303, 57,185
     - 46,292
   * - utilization after routing
     - 53.4%
     - 53.9%
   * - coverage, lines and branches
     - 99.1%, 98.9%
     - 99.1%, 98.9%
   * - mutants, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20

Setup slack is 12 ps lower than in the release run of a9541d3, whose placement margin of 355 ps had
bought it with SLVT cells that the clock-tree stage then swapped back. The SLVT share rose from 0.8% to
6.1% because the later repairs no longer swap cells back.

Own checks
----------

``make signoff`` ended with ``signoff: 18 passed, 2 failed``: the sign-off command and 17 own checks and
failing cases passed, and ``rc-check`` and ``views-timing`` failed. Both stay in signoff/pending.

::

    scan_shift_sim: PASS, 16 chains shift at 100 MHz with their own clock: chains 0 to 14 of 739 to 740 flops, chain 15 of 84, 11183 scan flops, each chain inverting once a flop
    four_state_sim: PASS, 12 control outputs known at every read after both resets acted, over 400 core_clk cycles after release, from an unknown start
    vt_mix: PASS, SLVT 6.1% of 57185 cells, within 35% (SLVT 6.1%, LVT 9.7%, RVT 84.2%)
    outline: PASS, die 198.396 x 133.920 um, ratio 1.481 (within 1.425 to 1.575); utilization 53.4% of the core
    core_clk   ss     registers   11101    195.7    212.9    228.9     33.3
    check_floorplan: 8173 checks, 0 failed
    outline_derivation: PASS
    rc_fit: PASS, every signal layer within 5% of extraction
    global_route    200       0    -13.0    10.4    -44.8    +23.2  l1_0_rsp_ppn[21]
    stage_margins: FAIL, 10 endpoints more than 25 ps from extracted slack or not timed
    stage_margins: PASS, no stage more than 20 ps better than extraction
    views_check: 29 checks, 0 failed
    views_timing: 82 failures, table in build/views/timing/differences_model.csv
    walker_check: PASS, 12 runs, 2960 root-level misses checked, 42 s

.. list-table::
   :header-rows: 1

   * - check
     - result
     - failing case
   * - scan shift, four-state simulation, Vt mix, outline
     - pass
     - each failed on its bad case
   * - clock report
     - core_clk at SS 195.7 to 228.9 ps, skew 33.3 ps
     - 4,893 clock pins on a port without a tree, failed
   * - floorplan check
     - 8,173 checks, none failed
     - 39 of 67 failed
   * - outline derivation
     - 49.7% of the fixed core
     - 61.5% on the shrunk outline, failed
   * - layer RC
     - every signal layer within 5%
     - failed on a table 20% high
   * - global-route slack
     - 10 of 200 beyond 25 ps, **failed**
     -
   * - stage margins, final layout's cells
     - at most +18.5 ps after the tree
     - 159 endpoints over 20 ps with every margin at 0, failed
   * - hand-off views
     - 29 checks, none failed
     - failed on each bad view's own items
   * - timing models against flat timing
     - 82 of 17,262 comparisons beyond the bound, **failed**
     - a shifted arc added 4 failures at bus_out[0]
   * - walker check
     - 12 runs, 2,960 root-level misses checked
     - the broken walker failed in the faults run

On each stage's own database, which the margin check prints without judging, 73 of the 200 worst ends
read more than 20 ps better than extraction, up to +96.3 ps at placement on the L1 ingress registers,
whose input paths get their hold delay cells only later. The views of this run equal those of closure
build 7 (the same models and figures, 82 misses with the same worst values).

Release bars
------------

The release bars were run on the same build, with their own output folder::

    signoff run signoff/hohoe_ptw.toml --release -j 6 --out ../so_release
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hohoe_ptw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The command judges its own checks, and every one of them passed, the record of runs/signoff.csv
included. The two open items of signoff/pending, ``rc_correlation`` and ``views_timing``, are the
project's own checks under keys of its own, which the command does not judge, so its release bars did
not fail for them. The block is still not signed off as a whole, because those two own checks fail.

Not checked
-----------

The DRC deck ran on the run's own 56 windows. Further draws on the same layout are recorded with the
DRC draws (DRC over the whole die). Timing, power and drop that rest on the memories are estimates from
their typical view.
