Placement at full size
======================

The first placements were judged against the specification's bound for placed timing. Setup at SS,
with scan flops, clock gates, 5% derates on cells and nets and 35 ps of setup uncertainty, must be no
worse than -59 ps (5% of the 1176 ps period). Clocks are ideal at this stage.

First run, WALKERS 16 (commit d90d81e)
--------------------------------------

The stock density target of 0.62 packed the cells into about 60% of the room beside the macros and left
the south-east corner empty, and a trial global route showed 6.4% of the die above the capacity that
detailed routing can fill. The placement density is now computed as the cells' share of the room beside
the macros plus 0.10 of headroom (0.46 here), which brought that share to 2.7% with no overflow. The
placer's own scan_en tree used inverter pairs, some of them cells that the set-up bars, so the stitch
step removes it and builds a buffer tree. Placement also ran without wire RC until every stage read the
set-up's wire settings after linking.

Second run, WALKERS 24 (commit 701361b)
---------------------------------------

With 24 walkers the outline grows to a core of 195.6 x 131.8 um (die 197.7 x 133.9 um), aimed at 50%
utilization from the measured cell area with flops counted at their scan twins' size. The fifteen
core_clk chains hold 739 or 740 flops each.

.. list-table:: Worst setup slack by class at SS (ps)
   :header-rows: 1

   * - class
     - WALKERS 16
     - WALKERS 24
   * - L1 request to ingress
     - 163.4
     - 194.1
   * - response to L1
     - 115.8
     - 141.0
   * - AXI R to capture
     - 215.0
     - 169.2
   * - AXI AR out
     - 363.6
     - 379.5
   * - through-bus in
     - 671.3
     - 647.8
   * - through-bus middle hop
     - 561.1
     - 598.9
   * - through-bus out
     - 438.9
     - 471.1
   * - macro read
     - 239.8
     - 238.8
   * - macro address and data
     - 184.0
     - 161.6
   * - register port
     - 290.8
     - 336.4
   * - register to register
     - 155.8
     - 129.2

The worst path at 24 walkers runs from the arbiter's lookup request register to the registered fault
check (disabled context or out-of-range VPN), which reads the context registers beside the macro read.
Utilization after placement is 51.5%. Hold, the clock tree and global-route congestion were not judged in
these runs.
