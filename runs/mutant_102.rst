Surviving control mutant 102
============================

Control mutant 102 survives every bench run, in the release runs and on commit 013498f. It holds the
condition ``level != 2'd0`` at 1 in walker 8's table PPN logic only, so a root-level walk-cache miss in
PROBE_WAIT no longer reloads the table PPN with ``walk_context.base``, while the level logic is
unchanged::

    PASS  mutants      2 of 2 items passed, 346 s
            note: survivor 102 (control): rtl/hohoe_walker.sv:165: 'level != 2'd0' stuck at 1 as the
            condition of 'level <= level - 2'd1;', in the logic of g_walker[8].u_walker.table_ppn

Cause
-----

The mutant is equivalent in function mode. At the start edge in IDLE the gated register loads the table
PPN from ``start_context.base`` and ``walk_context`` from ``start_context``, which is one snapshot. A
miss above the root writes the level, the index and the recorded way but not the table PPN, and a hit
or a step takes the walker to READ_REQUEST, from which it does not return to the probe states before
IDLE. The table PPN therefore already holds the base at a root-level miss, and the mutant changes no
output while scan_en is low. The equivalence proof of the mutant check ran out of time, so the mutant
is counted as a survivor. Walker 8 takes this step in the bench (52 times in the random run) and every
request is answered correctly.

With scan_en high the walker's clock gate opens in every cycle, and a walker in PROBE_REQUEST loads the
walk step's table. A test that raised scan_en during a walk could tell the mutant apart, but it would
not be a function-mode test. The bench holds scan_en low, as the sign-off command does for its netlist
runs, so none was written.

Fix
---

The specification states the equality (Page walks, Walk-cache probe). A walker checker in the testbench
(tb/hohoe_walker_checker.sv) is bound into every walker. It asserts at each root-level miss (PROBE_WAIT,
probe done, no hit, level 0) that the table PPN equals the walk's context base, and prints each
walker's count of checked misses at the end of a run. Inside the sign-off bench the design check
refused it::

    FAIL  design       13 of 14 items passed, 11 s
            fail bench/inside: 1 places where the bench reaches inside the design:
            tb/hohoe_walker_checker.sv:22 bind hohoe_walker

The checker therefore runs in ``make walker-check``, which simulates the RTL with the checker added
over the twelve bench runs that design.json lists, each in its own folder under build/walker_check. A
run fails on a non-zero exit, on a missing BENCH PASS or when a walker has no count line, and the check
fails when a run fails or when no root-level miss was checked over all runs.

``make walker-check-bad`` generates a copy of the walker in which a miss above the root also loads the
probe's table output into the table PPN (tests/cases/walker_probe_reload.py, written to
build/checks/bad). The base reload at the root repairs that value, so the port checks see nothing and
only the checker fails. The target passes only when walker-check fails on the copy with the checker's
own message. It uses the faults run, the shortest run that reaches the fault (6,844 cycles). Both
targets run in ``make signoff``.

Results
-------

Both mutant runs were ``signoff run signoff/hohoe_ptw.toml --only mutants -j 4``, with ``--out
../so_mut_before`` and ``--out ../so_mut``. They read the same input files, since the checker is not a
bench file of the sign-off command.

.. list-table:: Mutant check
   :header-rows: 1

   * - run
     - all mutants
     - control mutants
     - survivor
   * - before, commit 013498f
     - 30 of 30
     - 19 of 20 (95%)
     - 102
   * - after, with the walker checker
     - 30 of 30
     - 19 of 20 (95%)
     - 102

``signoff run signoff/hohoe_ptw.toml --only design,bench`` passed afterwards (design 14 of 14, bench 16
of 16 in 96 s, lookup rate 100, hit latency 4, bus latency 2), and passed again with the two targets in
place (design 14 of 14 in 12 s, bench 16 of 16 in 101 s, the same three figures).

With the two targets in place, ``make walker-check`` passed in 51 s and ``make walker-check-bad`` in 7 s::

    walker_check: run random passed, 833 root-level misses checked, 6 s
    walker_check: PASS, 12 runs, 2960 root-level misses checked, 49 s

    walker_check: run faults failed, exit status 2, no BENCH PASS, 29 checker errors in 33 root-level misses, 4 s
      [578] hohoe_ptw_tb.dut.g_walker[0].u_walker.u_walker_checker: table PPN 0000000 at a root-level walk-cache miss, context base 0010001
    walker_check: FAIL, 1 of 1 runs failed, 4 s

In the table below, the counts of all walkers and the RTL column are from that walker-check run, and
the column of the probe-loading copy from walker-check on the same tree with ``WALKER_SOURCES`` naming
the generated copy over all twelve runs, for example::

    [2874] hohoe_ptw_tb.dut.g_walker[0].u_walker.u_walker_checker: table PPN 0000000 at a root-level
    walk-cache miss, context base 0010027

Walker 8's counts and the column of a copy with the mutant's edit (no reload at the root) come from
the simulator loop on commit 013498f that preceded the targets. The same counts and results were seen
there for the other columns. A failed run's figure is its count of checker errors.

.. table:: Walker checker, root-level misses checked

   ==============  ===========  ========  ====  ==================  =============
   run             all walkers  walker 8  RTL   probe-loading copy  mutant's edit
   ==============  ===========  ========  ====  ==================  =============
   workload        77           2         pass  pass                pass
   walks           252          1         pass  fail (204)          pass
   fragments       972          40        pass  fail (36)           pass
   merge           321          17        pass  fail (21)           pass
   replay_race     0            0         pass  pass                pass
   ownerless       0            0         pass  pass                pass
   invalidate      78           4         pass  fail (2)            pass
   context_change  343          18        pass  fail (3)            pass
   faults          33           0         pass  fail (29)           pass
   core_reset      41           1         pass  pass                pass
   cfg_reset       10           1         pass  pass                pass
   random          833          52        pass  fail (424)          pass
   ==============  ===========  ========  ====  ==================  =============

The workload and reset runs walk contexts of depth 1 and 2 only, whose first probe is already at the
root, so the probe-loading copy does not change them. The replay_race and ownerless runs walk contexts
of depth 1 only, which read their root at once.

Not checked
-----------

Mutant 102 still survives, and will survive every draw that picks it, because no port shows it in
function mode. The walker check is part of ``make signoff`` but not of the sign-off command or of
``make ci``, and ``make signoff`` has not yet been run with it. The replay_race and ownerless runs take
no root-level miss, so the equality is checked in ten of the twelve runs, and walker-check fails only
on a zero total, not on a zero run. The failing case is shown on the faults run alone. The checker
runs use the simulator's default seed and not the sign-off command's simulator. No formal proof of the
equality was made, and coverage was not rerun, since the sign-off bench is unchanged.
