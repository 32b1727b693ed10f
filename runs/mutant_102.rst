Surviving control mutant 102
============================

The mutant check passes its bars, but one control mutant survives every bench run, in the release runs
and on commit 013498f::

    PASS  mutants      2 of 2 items passed, 346 s
            note: survivor 102 (control): rtl/hohoe_walker.sv:165: 'level != 2'd0' stuck at 1 as the
            condition of 'level <= level - 2'd1;', in the logic of g_walker[8].u_walker.table_ppn

Cause
-----

The mutation sits in the table PPN's logic only, and leaves the level logic alone. On a walk-cache miss
in PROBE_WAIT the walker then always takes the branch of a miss above the root, so a root-level miss no
longer reloads the table PPN with ``walk_context.base``, and the register keeps its value.

That value is already the base. At the start edge in IDLE the gated register loads the table PPN from
``start_context.base`` and ``walk_context`` from ``start_context``, so both come from the same snapshot.
From PROBE_REQUEST and PROBE_WAIT the walker returns to PROBE_REQUEST only after a miss above the root,
which writes the level, the index and the recorded way but not the table PPN. A hit or a step moves it
on to READ_REQUEST, and it never comes back to the probe states before IDLE. At a root-level miss the
table PPN therefore equals the base, and the mutant changes no output while scan_en is low. The
equivalence proof of the mutant check ran out of time on it, so it is counted as a survivor. Walker 8
does take this step in the bench (52 times in the checker's random run below), and every request is
answered correctly.

With scan_en high the walker's clock gate opens in every cycle, and a walker in PROBE_REQUEST loads the
walk step's table. A test that raised scan_en during a walk could tell the mutant apart. It would not
be a function-mode test, and the bench holds scan_en low, as the sign-off command does for its netlist
runs, so none was written.

What was added
--------------

The specification now states the equality (Page walks, Walk-cache probe). The testbench has a walker
checker, tb/hohoe_walker_checker.sv, which is bound into every walker and asserts at each root-level
miss (PROBE_WAIT, probe done, no hit, level 0) that the table PPN equals the walk's context base. It
counts these misses for each walker and prints the counts at the end of a run.

The checker was first included in the sign-off bench, and the design check refused it::

    FAIL  design       13 of 14 items passed, 11 s
            fail bench/inside: 1 places where the bench reaches inside the design:
            tb/hohoe_walker_checker.sv:22 bind hohoe_walker

It is therefore kept out of the bench that design.json lists, and runs with the simulator on the RTL,
with the twelve bench runs::

    for run in workload walks fragments merge replay_race ownerless invalidate context_change \
        faults core_reset cfg_reset random; do
      make sim-rtl SIM_DIR=build/sim_walker/$run SIM_ARGS=+test=$run \
          BENCH_SOURCES="model/hohoe_ref_pkg.sv tb/hohoe_tb_pkg.sv tb/hohoe_bench_pkg.sv tb/hohoe_runs_pkg.sv \
          tb/hohoe_axi_memory.sv tb/hohoe_bus_checker.sv tb/hohoe_ptw_tb.sv tb/hohoe_walker_checker.sv"
    done

To see it fail, the same loop was run on a copy of rtl/hohoe_walker.sv, kept outside the checkout and
given through SYNTH_SOURCES, in which a miss above the root also loads the probe's table output into
the table PPN. The base reload at the root repairs that value, so the port checks saw nothing, and
only the walker checker failed, for example::

    [2874] hohoe_ptw_tb.dut.g_walker[0].u_walker.u_walker_checker: table PPN 0000000 at a root-level
    walk-cache miss, context base 0010027

A second copy with the mutant's edit (no reload at the root) passed every run, as the equality
predicts.

Results
-------

Both mutant runs were ``signoff run signoff/hohoe_ptw.toml --only mutants -j 4``, with ``--out
../so_mut_before`` and ``--out ../so_mut``.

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

The two runs read the same input files, since the checker is not a bench file of the sign-off command.
``signoff run signoff/hohoe_ptw.toml --only design,bench`` passed afterwards (design 14 of 14, bench
16 of 16 in 96 s, lookup rate 100, hit latency 4, bus latency 2).

.. list-table:: Walker checker, root-level misses checked
   :header-rows: 1

   * - run
     - all walkers
     - walker 8
     - RTL
     - copy that loads the probe's table
     - copy with the mutant's edit
   * - workload
     - 77
     - 2
     - pass
     - pass
     - pass
   * - walks
     - 252
     - 1
     - pass
     - fail (204)
     - pass
   * - fragments
     - 972
     - 40
     - pass
     - fail (36)
     - pass
   * - merge
     - 321
     - 17
     - pass
     - fail (21)
     - pass
   * - replay_race
     - 0
     - 0
     - pass
     - pass
     - pass
   * - ownerless
     - 0
     - 0
     - pass
     - pass
     - pass
   * - invalidate
     - 78
     - 4
     - pass
     - fail (2)
     - pass
   * - context_change
     - 343
     - 18
     - pass
     - fail (3)
     - pass
   * - faults
     - 33
     - 0
     - pass
     - fail (29)
     - pass
   * - core_reset
     - 41
     - 1
     - pass
     - pass
     - pass
   * - cfg_reset
     - 10
     - 1
     - pass
     - pass
     - pass
   * - random
     - 833
     - 52
     - pass
     - fail (424)
     - pass

A failed run's figure is its count of checker errors. The workload and reset runs walk contexts of
depth 1 and 2 only, whose first probe is already at the root, so the broken copy does not change them.
The replay_race and ownerless runs walk contexts of depth 1 only, which read their root at once.

Not checked
-----------

Mutant 102 still survives, and will survive every draw that picks it, because no port shows it in
function mode. The walker checker is not part of the sign-off command or of ``make ci``. It has no make
target of its own and runs only as the loop above gives it. The replay_race and ownerless runs take no
root-level miss, so the equality is checked in ten of the twelve runs. The checker runs used the
simulator's default seed and not the sign-off command's simulator. No formal proof of the equality was
made, and coverage was not rerun, since the sign-off bench is unchanged.
