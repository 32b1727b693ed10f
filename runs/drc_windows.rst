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

Release 1.0 layout
------------------

Seeds 1 to 18 were drawn on the release 1.0 layout (final.gds sha256 505131e189fcafee, the same file in
the main build and in the release run of f1917fb). ``make drc-windows DRC_PARALLEL=3 DRC_JOBS=2
DRC_MAX_SEEDS=15`` ran seeds 1 to 12 in rounds of three, and seeds 13 to 18 were run by the same command
line, three side by side, after the release run had freed the machine. The loop stopped after seed 12,
because the reader found the later seeds still running, and the reader was then run over all 18.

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
     - 2277
     - 31,447 in 13 rules
     - none
   * - 2
     - 56
     - 44
     - 100
     - 2324
     - 31,292 in 16 rules
     - none
   * - 3
     - 56
     - 26
     - 126
     - 2407
     - 31,693 in 13 rules
     - none
   * - 4
     - 56
     - 15
     - 141
     - 1906
     - 31,792 in 13 rules
     - none
   * - 5
     - 56
     - 19
     - 160
     - 1948
     - 31,585 in 14 rules
     - none
   * - 6
     - 56
     - 17
     - 177
     - 1902
     - 30,522 in 14 rules
     - none
   * - 7
     - 56
     - 15
     - 192
     - 2259
     - 32,044 in 14 rules
     - none
   * - 8
     - 56
     - 8
     - 200
     - 2274
     - 32,750 in 16 rules
     - none
   * - 9
     - 56
     - 5
     - 205
     - 2205
     - 29,791 in 16 rules
     - none
   * - 10
     - 56
     - 5
     - 210
     - 2233
     - 31,288 in 12 rules
     - none
   * - 11
     - 56
     - 3
     - 213
     - 2142
     - 31,670 in 16 rules
     - none
   * - 12
     - 56
     - 6
     - 219
     - 2130
     - 32,023 in 13 rules
     - none
   * - 13
     - 56
     - 5
     - 224
     - 2052
     - 32,166 in 14 rules
     - none
   * - 14
     - 56
     - 4
     - 228
     - 2045
     - 30,995 in 15 rules
     - none
   * - 15
     - 56
     - 1
     - 229
     - 2050
     - 30,289 in 14 rules
     - none
   * - 16
     - 56
     - 2
     - 231
     - 2020
     - 29,684 in 14 rules
     - none
   * - 17
     - 56
     - 1
     - 232
     - 2073
     - 31,161 in 13 rules
     - none
   * - 18
     - 56
     - 2
     - 234
     - 2091
     - 32,633 in 14 rules
     - none

::

    drc_windows: FAIL, 234 of 280 windows drawn in 18 seeds, 46 never

No draw had a judged marker. Each run also counted 29,684 to 32,750 markers in 12 to 16 rules that stock
blocks break, which are not judged. The union grows far more slowly than independent draws would make it:
18 seeds drew 234 windows, where independent draws of 56 from 280 would leave about 5 undrawn, and the
last six seeds added 1 to 5 new windows each. The draw favours some windows, and the remaining 46 may need
many more seeds. On the layout of a9541d3 three seeds had drawn 127 windows, also with no judged marker.

Not checked
-----------

46 of the 280 windows of the release 1.0 layout were not drawn, and the deck has not run on them. Which
windows they are cannot be named, because the command gives no window positions. A window is known only
by its clip, so two windows that gave the same clip would be counted once. The memories are taken as
their LEF pins, and markers in the rules that stock blocks break are counted and not judged. Full cover
was not reached in this release.
