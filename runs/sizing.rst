Walker count from the first synthesis
=====================================

The specification sets WALKERS, between 12 and 24, to the value whose synthesized cell count comes nearest
48,000, and the miss queue follows it at 2 x WALKERS entries. The RTL was synthesized at four values with
the project's synthesis step (`make synth` with the package's WALKERS changed, SS libraries, LVT with
SLVT on late paths, 4 threads) at commit 2cebb05. Counts include registers, clock gates and the eight
macros, and exclude nothing.

.. list-table::
   :header-rows: 1

   * - WALKERS
     - cells
     - registers
     - area (um2)
     - slack by the synthesis estimate (ps)
   * - 12
     - 27,445
     - 7,186
     - 9,004
     - +4
   * - 16
     - 33,256
     - 8,439
     - 9,877
     - +1
   * - 20
     - 39,529
     - 9,802
     - 10,785
     - +2
   * - 24
     - 45,716
     - 11,186
     - 11,721
     - +2

Each added walker costs about 1,530 cells, of which the walker itself is about a fifth and its two
queue entries most of the rest. 48,000 is out of reach inside the range. 24 walkers give 45,716 cells,
4.8% short, which is the value nearest the target, so WALKERS is 24 and the miss queue holds 48 entries
(12 per port). No logic was added to reach the planned size. The planned 48,000 was an estimate before
synthesis, and the outline is sized from the measured area, so the shortfall changes the die and not
the function.

The latest path in the estimate moves with the count (arbiter to the fault check at 24, a queue entry's
state to the 2 MB way's enable at 16), and stays within a few picoseconds of the period at every
value, so the walker count does not set the clock.
