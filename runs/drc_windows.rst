DRC over the whole die
======================

The sign-off command's DRC check runs the flow's KLayout deck on windows of 10 um. The die of
198.396 x 133.920 um holds 280 of them, and one run checks a fifth (56 windows), as its note says::

    PASS  drc          3 of 3 items passed, 2098 s
            note: the deck ran on 56 of the die's 280 windows; --seed draws others
            note: 31363 markers lie in 12 rules that stock blocks break too, and are not judged

``make drc-windows`` runs that check again with seeds 1, 2, 3 and on, each as a whole run of the command
with its own folder, until every window of the die has been drawn once::

    signoff run signoff/hohoe_ptw.toml -D build=build --only drc --seed N --out build/drc_windows/seed_N -j 2

Runs go three side by side at two jobs each (DRC_PARALLEL, DRC_JOBS), and the target stops after seed 60
(DRC_MAX_SEEDS). It clears build/drc_windows first, so that every draw belongs to the layout as it
stands. The seeds are fixed, and a seed repeats its draw. Seeds 1 and 2, run twice on the same layout,
gave the same 56 windows in the same order both times.

Reading the draws
-----------------

The command does not record where the windows it drew lie. Its report gives their number in the note
above, and its drc folder holds one GDS clip for each window (window0.gds to window55.gds, in drawing
order) with the deck's marker database beside it. scripts/drc_windows.py therefore takes a print of each
clip, the SHA-256 of the stream with its dates blanked, and counts a window as new when no earlier seed
gave the same print. It fails when a run's log ends in no verdict, when its report, a clip or a marker
database is missing or unreadable, when the runs read different GDS files, or when a judged rule has no
place in drc/violations.txt. A judged marker is printed with its box in um. ``make drc-windows-bad``
shows the reader failing on a run whose verdict line was removed.

Release layout
--------------

The figures below come from ``make drc-windows DRC_MAX_SEEDS=3`` on the release layout (final.gds
sha256 fee061bfd2c7aaa0, built by the release run of a9541d3 and again byte for byte by that of
a71c299, recorded in 013498f). The three runs shared the machine with other work (load average 17 to 19 on 15 cores), and
the round took 38 minutes of wall time.

.. list-table::
   :header-rows: 1

   * - seed
     - windows drawn
     - new
     - union
     - check time (s)
     - stock markers, not judged
     - judged markers
   * - 1
     - 56
     - 56
     - 56
     - 2098
     - 31,363 in 12 rules
     - none
   * - 2
     - 56
     - 43
     - 99
     - 2160
     - 30,612 in 14 rules
     - none
   * - 3
     - 56
     - 28
     - 127
     - 2221
     - 30,696 in 14 rules
     - none

::

    drc_windows: FAIL, 127 of 280 windows drawn in 3 seeds, 153 never

The draws are independent samples, not a partition of the die. Each pair of seeds shares 13 to 16
windows, where independent draws of 56 from 280 share 11 on average, and window 0 is the same clip in
every draw so far. With independent draws a window stays undrawn after k seeds with a chance of 0.8 to
the power k, so all 280 are drawn with even odds after 27 seeds and with 95% odds after 39. At 38
minutes a round of three, full cover takes 9 to 13 rounds, that is 6 to 8 hours, and the run was
stopped after the first round. Every draw keeps its window clips, about 0.56 GB a seed, so full cover
needs 15 to 22 GB free under build/.

Not checked
-----------

153 of the 280 windows of the release layout were not drawn, and the deck has not run on them. Which
windows they are cannot be named, because the command gives no window positions. A window is known only
by its clip, so two windows that gave the same clip would be counted once. The memories are taken as
their LEF pins, and markers in the rules that stock blocks break are counted and not judged. The
figures are to be replaced by a full ``make drc-windows`` on the closing layout.
