Runs
====

One row for each run that decided something. Slack is at the SS corner in func mode, in ps, with the
constraints of its commit. Hold is at the FF corner. Overflow is global-route overflow, and DRC is the
router's violation count. Area is the design area that the layout tool reports (standard cells, taps and
macros). A dash means the stage did not reach that figure.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area (um2)
     - record
   * - first placement, WALKERS 16
     - d90d81e
     - placement
     - +115.8
     - 0
     - -
     - 0 (trial)
     - -
     - 11,234
     - placement.rst
   * - walker count trial synthesis
     - 2cebb05
     - synthesis
     - +1 to +4 (estimate)
     - 0
     - -
     - -
     - -
     - 9,004 to 11,721
     - sizing.rst
   * - placement, WALKERS 24
     - 701361b
     - placement
     - +129.2
     - 0
     - -
     - -
     - -
     - 13,280
     - placement.rst
