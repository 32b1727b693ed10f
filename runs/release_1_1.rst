Release 1.1
===========

Release 1.1 is commit d4e07cc. It differs from release 1.0 (f1917fb) in two points, and its layout is
the same byte for byte.

- The timing models are written with the router's timer taking each input of a gate on its own arc, as
  OpenSTA does at the top. They now agree with flat timing at every port and corner (Timing models
  against flat timing).
- ``make signoff`` runs the flow's DRC deck on every window of the die that the sign-off command's run
  did not draw (``make drc-rest``), with its failing case (DRC over the whole die).

The commit was cloned into an empty folder and built with one command::

    make signoff SIGNOFF_ARGS=--record DRC_REST_JOBS=12

The run rebuilt every stage from synthesis to GDS at four threads, ran the whole sign-off command with
eight jobs, and then the project's own checks with their failing cases. It took 113 minutes of
wall time, with the release bars running beside it for the last hour. The layout came out byte for byte
that of release 1.0 and closure build 5 (final.def sha256 ffd32468, final.gds 505131e1, final.v
6728ae7b). The sign-off command wrote the same 16 figures to runs/signoff.csv as the release 1.0 run,
so the committed file is unchanged. The layout picture and the layout's stage figures are those of
release 1.0 (Release 1.0).

Sign-off command
----------------

::

    PASS  drc          3 of 3 items passed, 1476 s
            note: the deck ran on 56 of the die's 280 windows; --seed draws others
            note: 31426 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  clocks       16 of 16 items passed, 2916 s
    SIGNOFF PASS hohoe_ptw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure of the report equals that of the release 1.0 run: setup slack +136.6, +250.6 and +311.1 ps
at SS, TT and FF in func mode, hold slack +6.2 ps at FF, port skew 16.5 ps, clock slew 42.4 ps, static
drop 1.45%, workload power 51.3 mW, 57,185 placed cells at 53.4% utilization, coverage 99.1% of lines
and 98.9% of branches, and 30 of 30 mutants with 19 of 20 in control.

Own checks
----------

``make signoff`` ended with ``signoff: 21 passed, 1 failed``: the sign-off command and 20 own checks and
failing cases passed. Only ``rc-check`` failed, whose global-route part stays in signoff/pending as ``rc_correlation``.

::

    views_timing: 0 failures, table in build/views/timing/differences_model.csv
    views-timing-bad: the check failed on bus_out[0] alone (4 added failures), as it must
    global_route    200       0    -13.0    10.4    -44.8    +23.2  l1_0_rsp_ppn[21]
    stage_margins: FAIL, 10 endpoints more than 25 ps from extracted slack or not timed
    beyond the halo, not judged: ACTIVE.LUP.1 136 (reach 30 um, halo 1 um)
    drc_rest: PASS, 224 windows, 102746 markers in 16 rules that the sign-off runs did not judge, no other marker
    drc-rest-bad: the check failed on the narrow M2 wire in c05r09 alone, as it must

.. list-table::
   :header-rows: 1

   * - check
     - release 1.0
     - release 1.1
   * - timing models against flat timing
     - 82 of 17,262 comparisons beyond the bound, failed
     - none beyond the bound, largest difference 0.72 ps
   * - DRC deck on the windows that the run did not draw
     - not run
     - 224 windows, no marker in a judged rule (ACTIVE.LUP.1 counted, 136 markers)
   * - global-route slack
     - 10 of 200 beyond 25 ps, failed
     - 10 of 200 beyond 25 ps, failed
   * - the other own checks and failing cases
     - passed
     - passed, with the same figures except the models' setup and hold, which moved by up to 1.1 ps in
       the figures of ``make views-check`` (29 checks, none failed)

Release bars
------------

The release bars were run on the same build, with their own output folder::

    signoff run signoff/hohoe_ptw.toml --release -j 6 --out ../so_release
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hohoe_ptw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 63 minutes at six jobs. Every check of the command passed, the record of runs/signoff.csv
included.

The command judges its own checks only. ``rc_correlation`` and ``drc_windows`` in signoff/pending are
the project's own keys, which it does not judge. The block is still not signed off as a whole, because
the global-route part of the RC correlation check fails.

Not checked
-----------

ACTIVE.LUP.1 is not judged on the windows that the run did not draw, because its reach of 30 um passes
the clip's halo of 1 um. A clip of window c11r02 with a halo of 31 um, kept hierarchical (18 MB), did not
finish in the deck within 50 minutes, and a flat one (208 MB) within an hour. By construction the flow
places taps 25 um apart in alternate rows (50 um along one row) and at both ends of every row segment,
so that no cell lies more than 25 um from a tap of its own row; this is reasoning from the settings,
not a check. Timing, power and drop that rest on the memories are estimates from their typical view.
