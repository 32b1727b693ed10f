frag_off bench after release 1.3
================================

The release 1.3 record listed three gaps of the frag_off bench (Release 1.3, Not checked): a CTX_CONFIG
write cut by a cfg reset, directory leaves at spans 18 and 27, and a check of which value a leaf selected
while a write crosses may take. The cases below close them inside the existing twelve runs. Only
eco/frag_off_bench.patch changed, with a twelfth planted fault in the changed block's configuration. The
RTL, the reference model and the base bench are as released.

Cases
-----

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - run
     - case
   * - context_change
     - A write that sets frag_off on context 11 and then one that clears it, each with 24 walks in flight
       whose lines return around the write. The bench stamps the rise of reg_req and reg_ack at the pins
       and the time of each R transfer. The walk step acts on a leaf in the second cycle after its R
       transfer. A leaf selected before reg_req rises must answer as the model gives it with the old value,
       one selected after reg_ack rises with the new value, and one in between with either value and
       nothing else.
   * - fragments
     - Leaves at every level of a size-0 table of depth 4 (context 3) and of depth 3 (context 14), so at
       spans 27, 18, 9 and 0, each with two fragment fields above the span, one PPN aligned and one with a
       random agreement. Both contexts then change frag_off with the software sequence and the leaves are
       walked again. Each answer is checked against the model and against the expected fragment (the span
       under frag_off, else the field cut to 27 and to the PPN's agreement). A page of the class block must
       hit and a page beyond the 2 MB block in the span must walk, and every answer in a directory leaf's
       span must carry the VPN below the span and the leaf's PPN above it.
   * - cfg_reset
     - 16 CTX_CONFIG writes cut by a cfg reset: frag_off set and cleared, at four points of the handshake,
       on context 7 (enabled, frag_off alone changes) and on context 8 (disabled, depth and size change
       with frag_off). The read-back must equal the value before or the value written in every field. The
       bench and the model then take the value read back, and fresh 64 KB fragments of the context must
       walk with it.

The points of the cut are timed from the cfg edge that takes reg_req (E0). The core side performs a write
about 3 ns after E0, and the cfg side is reset at the third cfg edge after cfg_rst_n falls.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - point
     - fall of cfg_rst_n
     - state of the write
   * - 0
     - 20.5 to 23.5 ns after E0
     - not taken by the core side, which an invalidation cut by an earlier cfg reset still holds
   * - 1
     - 0.3 to 3.3 ns after E0
     - crossing to the core side and performed there
   * - 2
     - 5.5 to 9.0 ns after E0
     - answered by the core side, done crossing back; reg_ack never rises
   * - 3
     - 11 to 28 ns after E0
     - done in the cfg side's synchronizer; reg_ack rises at E3 with the requester in reset

Results
-------

The runs below are at commit 3394621, each with its own output folder and three threads::

    signoff run signoff/hohoe_ptw_frag_off.toml --only lock,design,bench,coverage,mutants -j 3
    PASS  bench        16 of 16 items passed, 180 s
    PASS  coverage     3 of 3 items passed, 253 s
    PASS  mutants      2 of 2 items passed, 469 s
            note: survivor 102 (control): ../build/eco/src/rtl/hohoe_walker.sv:165: 'level != 2'd0' stuck at 1 ...

    signoff run signoff/hohoe_ptw.toml --only lock,design,bench -j 3
    PASS  bench        16 of 16 items passed, 107 s

    signoff run signoff/hohoe_ptw_frag_off.toml --only faults -j 3
    PASS  faults       12 of 12 items passed, 790 s

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.3
     - after these cases
   * - lines, branches (changed RTL)
     - 99.13%, 98.86%
     - 99.13%, 98.86%
   * - mutants, control mutants
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20 (survivor 102)
   * - simulation time of the twelve runs
     - 11.7 s
     - 14.1 s
   * - planted faults caught
     - 11 of 11
     - 12 of 12
   * - leaves selected while a frag_off write crossed
     - 11 by the older bounds, counted only
     - 18 (6 with the old value, 12 with the new), each judged
   * - cut CTX_CONFIG writes
     - none
     - 16, 12 read as written and 4 (point 0) as before

The context_change run prints the window counts::

    frag_off write of 1: leaves selected 5 before reg_req rose, 9 while it crossed, 10 after reg_ack rose
    frag_off write of 0: leaves selected 4 before reg_req rose, 9 while it crossed, 11 after reg_ack rose

The new fault, eco/faults/step_keeps_field_bit4.patch, makes the walk step clear bits 3:0 of the fragment
field under frag_off and keep bit 4. All twelve runs of the release 1.3 bench pass with it. The fragments
run now fails it at a span-9 leaf whose field is 20 (fragment 12 answered, 9 expected).

Each new check was also seen to fail on a planted error in a copy outside the repository. A model that
answers fragment 1 for a last-level leaf under frag_off failed the crossing check on leaves that matched
neither value. A window ending 1 ns after the rise of reg_req failed the after-reg_ack check on the leaves that
took the old value. A bench that kept the written value after a cut at point 0 failed the walks of
context 7. A model that ignores frag_off at spans of 18 and more failed the span-18 leaves.

Not covered
-----------

- No one-bit fault of the frag_off logic is seen by the cut writes or the crossing window alone. frag_off
  shares its write enable, data and timing with the other CTX_CONFIG fields, and the walk step reads it at
  one point, more than 20 core cycles before reg_ack rises. These two cases are shown to fail only on the
  planted errors above.
- At span 27 frag_off cannot change an answer, because the span is the floor of the fragment limit and 27
  its cap, so no fault of a span-27 leaf that ignores frag_off can be seen. Spans 28 to 30 (depth 4 with
  size 1 to 3) are not run with frag_off.
- Context 8 is enabled after its cut with a CTX_CONFIG write of the fields as read back, so its walks
  follow that write. Only context 7's walks follow the cut alone.
- Which value a leaf in the window takes is not checked, because the specification leaves it free.
- At point 3, reg_ack rose after cfg_rst_n fell in 4 of 4 cuts, at E3 and before the cfg side was reset.
  The reset table and the reset synchronizers allow this, but the interface specification's Cfg reset
  alone said that an access in flight when the reset falls is not acknowledged. That sentence now gives
  the reset's timing (revision 1.3 of the interface specification). The bench fails a reg_ack after the
  fall at points 0 to 2 and counts it at point 3. It does not judge that reg_ack falls at the edge that
  resets the cfg side.
- A frag_off write repeated across a core reset, and frag_off with marked or ownerless walks outside the
  random run, stay untested.
