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

Open
----

The three base-layer items and the release itself have not been run yet. No layout of this release
carries a per-port hold allowance, spare cells or a new layer table, so the input-port hold rows, the
spare-cell checks, the layer table's judgement on three builds, the stage margins on three builds and
the whole sign-off from an empty clone are all still open. Until they are, head is an RTL and bench
revision with release 1.2's flow, and the signed-off layouts are those of the release table in the
README.

The measurements of the baseline build above (rc-layers-final, rc-check and the hold-cell rows) were
taken on a build folder that is no longer there, so they are recorded here only as the starting point
for the release build and are not judged.

.. list-table:: Baseline build of 9f4be8a with release 1.2's flow (base14, four threads)
   :header-rows: 1

   * - Check
     - Figure
   * - rc-layers-final
     - PASS, M7 C -0.74% (0.1458 against 0.1447 fF/um), every other layer, R and via within 5%
   * - rc-check, global-route slack
     - FAIL, 3 of 200 endpoints beyond 25 ps (u_axi_read.beat_disabled -37.0, beat_last -29.8,
       l1_1_rsp_ppn[25] +27.8 ps), mean -6.7 ps
   * - hold-buffers, input-port rows
     - 1,662 (AXI 472, L1 169, register 10, scan 16, through-bus in 995), against 1,713 on release 1.2
   * - hold-buffers, all rows
     - 2,755 (scan input 961, register to register 85, memory 4, bus middle 43 on top of the above)
