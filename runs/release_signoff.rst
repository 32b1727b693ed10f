Whole sign-off from a clean checkout
====================================

The release run was made twice from empty clones, first on commit a9541d3 with ``--record``, then on
commit a71c299, which differs from it in the floorplan check and in documents only. The second run
rebuilt a layout byte for byte equal to the first (final.def, final.gds and final.v), passed the
record check against runs/signoff.csv, and failed only the RC correlation among the own checks.

First run
---------

Commit a9541d3 was cloned into an empty folder and built with one command::

    make signoff SIGNOFF_ARGS=--record

It rebuilt every stage from synthesis to GDS at four threads, ran the whole sign-off command with eight
jobs over both modes and all three corners, and then the project's own checks with their failing cases.
The run took 71.5 minutes of wall time. The sign-off command wrote its figures to runs/signoff.csv,
which is committed with this record.

Layout
~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - setup slack at SS
     - hold slack
     - design area
   * - placement (355 ps stage margin)
     - +6.2 ps
     - not timed
     - 13,436 um2 (52.0%)
   * - global route, after repair (10 ps stage margin)
     - +109.9 ps
     - +7.4 ps
     - 13,929 um2
   * - detailed route, router's extraction
     - +144.7 ps
     - +6.6 ps
     - 13,929 um2
   * - ECO stage, one round of 21 delay cells
     - +144.7 ps
     - +10.0 ps
     - 13,930 um2

Global route left one gcell edge over the adjusted capacity, with free tracks, and detailed routing
ended with no violation.

Sign-off command
~~~~~~~~~~~~~~~~

::

    PASS  slack        42 of 42 items passed, 508 s
    PASS  clocks       16 of 16 items passed, 2970 s
    PASS  ir           2 of 2 items passed, 1589 s
    PASS  drc          3 of 3 items passed, 1760 s
            note: the deck ran on 56 of the die's 280 windows; --seed draws others
            note: 30065 markers lie in 16 rules that stock blocks break too, and are not judged
    SIGNOFF PASS hohoe_ptw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - setup, func, SS
     - +148.9 ps (l1_3_req_valid to g_ingress[3].u_ingress.spare[30])
   * - hold, func and shift, FF
     - +9.0 ps (u_axi_read.beat_entries[10] to a walker's scan input)
   * - port skew, core_clk, SS
     - 13.5 ps against 58.8 ps, mean arrival 203.8 ps
   * - clock slew, TT
     - 47 ps against 60 ps
   * - static drop, VDD and VSS
     - 1.45% (10.1 mV) and 1.19% (8.3 mV), both at walk-cache macro 0
   * - power, workload run at TT
     - 51.5 mW
   * - slew and capacitance, every mode and corner
     - no pin over; worst slew 0.28 ns against 0.32 ns
   * - DRC
     - no judged marker; M6.W.2 of the first whole run is gone
   * - bench figures
     - lookup rate 100 per 100 cycles, hit latency 4, bus latency 2
   * - mutants
     - passed; survivor 102 (walker 8's table PPN) as before

The record check was not applicable in this run, since the run wrote runs/signoff.csv. The next whole
run compares its figures with that file.

Own checks
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift simulation
     - passed: 16 chains at 100 MHz, chains 0 to 14 of 739 to 740 flops, chain 15 of 84, each inverting once a flop
   * - four-state simulation
     - passed: 12 control outputs known at every read over 400 cycles after both resets
   * - Vt mix
     - passed: SLVT 0.8% of 58,164 cells
   * - outline
     - passed: die 198.396 x 133.920 um, ratio 1.481, utilization 53.9%
   * - clock report
     - core_clk at SS: registers 186.2 to 217.2 ps (mean 203.8, skew 31.1), macros 198.2 to 213.4, clock gates 120.2 to 163.8
   * - floorplan check
     - failed, then passed after the checker was fixed (below)
   * - RC correlation
     - failed: the table's M5 capacitance 6.1% above a fresh fit, and 47 of 200 endpoints more than 25 ps from extracted slack
   * - stage margins
     - passed: at most +6.5 ps at placement, -52.5 ps after the tree and +10.2 ps at global route against extraction
   * - hand-off views and their check
     - passed: 17 items, clock-to-output ordered FF < TT < SS at all 865 outputs
   * - failing cases of each check
     - every one failed for its stated reason

Summary line of the run::

    signoff: 12 passed, 2 failed
    signoff: failed:
      make --no-print-directory check-floorplan
      make --no-print-directory rc-check

The floorplan check read 12 of the 16 chains as broken. Under the placement margin, repair had moved
the next scan input of some chains behind two inverters (QN, INVx2, INVx1, SI). The chain and its
polarity are intact, as the scan shift simulation of the same netlist showed, but the check followed
buffers only. Commit 3b443b5 lets it follow inverters, counting them, and fail on any scan input or
scan output reached through an odd number. Run again on this build's place.def, it passed::

    check_floorplan: 6995 checks, 0 failed

The RC correlation misses stay open in signoff/pending. The layer table was fitted to layout L2 of the
commit before, and a fresh fit to this layout reads M5 capacitance 6.1% below the table, so a fit to a
single layout moves by more than the 5% allowed from one layout to the next. Global-route slack read
13.8 ps pessimistic on average (-43.6 to +20.2 ps). The record RC correlation and stage margins gives
the attempts.

Not checked
-----------

The memories have a typical view and no layout, so their timing, power and drop are estimates, and DRC
and LVS take them as their LEF pins. The kit has no LVS deck, so LVS traced metal and vias to the cell
pins and extracted no device. The DRC deck ran on the 56 windows that the command draws.

Second run
----------

Commit a71c299 was cloned into an empty folder and built with ``make signoff`` (68.7 minutes). Its
final.def, final.gds and final.v equal those of the first run byte for byte, and the sign-off command
compared its figures with runs/signoff.csv::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hohoe_ptw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks gave the figures of the first run, and the floorplan check now passed::

    check_floorplan: 6995 checks, 0 failed
    rc_fit: FAIL, 1 figures outside 5%: M5 C fF/um +6.1%
    stage_margins: FAIL, 47 endpoints more than 25 ps from extracted slack or not timed
    signoff: 13 passed, 1 failed
    signoff: failed:
      make --no-print-directory rc-check

