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
order) with the deck's marker database beside it. A clip holds every shape that touches its window,
whole and in place. scripts/drc_windows.py lays the die's grid of 20 columns of 9.920 um and 14 rows of
9.566 um, and names each clip's window (``c05r09`` is column 5 from the west, row 9 from the south) by
the middle of its vias, which must lie within 1 um of that window. On the 1,008 clips of 18 seeds the
vias reached at most 0.81 um past their window. An earlier version of the reader told windows apart by
a hash of the clip, and both gave the same 234 windows.

The reader fails when a run's log ends in no verdict, when its report, a clip or a marker database is
missing or unreadable, when a clip lies in no one window, when the runs read different GDS files, or
when a judged rule has no place in drc/violations.txt. A judged marker is printed with its box in um.
``make drc-windows-bad`` shows the reader failing on a run whose verdict line was removed.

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
last six seeds added 1 to 5 new windows each. On the layout of a9541d3 three seeds had drawn 127 windows,
also with no judged marker.

Where the draw falls
--------------------

``scripts/drc_windows.py build/drc_windows --def build/layout/final.def`` maps the draws of the 18 seeds
and counts each window's standard cells in the final DEF. Row 13 is the north edge and column 0 the west
edge, and the memories stand in rows 7 to 12::

    draws by window, row 0 at the south edge
      r13  0  3  5  3  3  5  4  5  4  5  2  5  5  9  8  6  3  3  2  1
      r12  5  2  2  5  6  3  3  2  5  5  7  7  8  4  5  8  7  5  2  1
      r11  2  0  0  2  4  0  1  0  0  2  3  0  1  1  0  3  2  0  0  2
      r10  2  0  0  1  0  1  0  0  0  3  6  0  5  2  0  5  1  0  0  2
      r09  2  0  0  0  4  0  1  0  0  2  3  0  5  3  0  7  1  0  2  2
      r08  2  0  0  1  5  0  1  3  0  3  6  0  1  0  0  6  3  0  2  3
      r07  3  4  8  2  8  7  3  6  2  0  9  6  6  7  4  7  1  2  4  1
      r06  3  4  6  8  9 10  7  6  5  5  4  4  6  7  6  8  5  4  3  5
      r05  5  5  7  4  5  7  7  9  7  2  2  5  7  7  7  4  7  2  6  2
      r04  1  4  4  5  7  6  6  3  2  4  3  1  4  5  7  9  5  2  2  3
      r03  1  1  7  5  3  3  6  0  0  6  2  0  2  7  7  4  2  6  3  2
      r02  6  3  6  4  7  9  5  1  1 10  0  0  3  8  8  6  3  8  6  3
      r01  5  2  6  7  9  8  6  2  3  6  0  2  1  9  4 10  6  4  2  4
      r00  0  1  7  6  4  7  1  2  5  3  3  4  3  1  5  4  1  2  2  0
    draws by the window's standard cells
                 0 cells:  28 windows,  0.04 draws a window,  27 never drawn
           1 to 49 cells:  18 windows,  0.56 draws a window,  12 never drawn
          50 to 99 cells:  15 windows,  1.27 draws a window,   4 never drawn
        100 to 199 cells:  62 windows,  2.77 draws a window,   2 never drawn
        200 to 299 cells:  91 windows,  4.30 draws a window,   1 never drawn
      300 and more cells:  66 windows,  6.29 draws a window,   0 never drawn

The draw follows the windows' standard cells. Of the 46 windows never drawn, 22 lie wholly over the
memories and hold no cell at all, and the rest lie along the memories' edges, around the walk cache and
at three corners of the die. A window without a cell was drawn once in 504 chances, so more seeds cannot
cover the die in any time that a sign-off allows. The command cannot serve this item, which stands in
signoff/pending as ``drc_windows`` with a reason that starts with 'tool:', and the deck is run on the
remaining windows by the project's own check below.

The deck on the remaining windows
---------------------------------

``make drc-windows-rest`` and ``make drc-rest`` run the flow's KLayout deck
(``$FLOW_HOME/platforms/asap7/drc/asap7.lydrc``) on every window that the sign-off runs did not draw:
after the seeds, and after the last whole sign-off run. scripts/drc_rest.py clips each window from
final.gds with every shape that touches it or its 1 um halo, whole, as the command's clips are, and runs
the deck on the clip. A marker that touches the window fails the check when its rule is not one that the
sign-off runs left unjudged. Those rules are the runs' own, together with the 16 that the 18 seeds' runs
left unjudged on the release layout (scripts/drc_unjudged_rules.txt, written by ``make
drc-unjudged-rules``). Markers in the halo are left out, since shapes cut off at the clip's edge make
them. ACTIVE.LUP.1 asks for a tap within 30 um of every device, farther than the halo reaches, so a
window whose clip holds no tap shows it. Its markers are counted and not judged, unless the halo
is wider than 30 um (``--halo``). The check fails when a clip has no shape, when the deck ends with an
error, runs past an hour or writes no marker database, and when a marker has no rule or place.
``make drc-rest-bad`` adds a 10 nm M2 wire over a memory (window c05r09, ``tests/cases/gds_narrow_wire.py``)
and passes only when the check fails there on M2.W.1 and on no other rule::

    judged: c05r09 M2.W.1 at (54.554, 90.374) to (54.564, 91.374) um
    drc_rest: FAIL, 1 markers in M2.W.1; 1 windows, 136 markers in 2 rules that the sign-off runs did not judge
    drc-rest-bad: the check failed on the narrow M2 wire in c05r09 alone, as it must

.. list-table::
   :header-rows: 1

   * - run
     - windows
     - markers in unjudged rules
     - ACTIVE.LUP.1, not judged
     - judged markers
   * - the 46 windows that no seed drew (``make drc-windows-rest``)
     - 46
     - 13,154 in 15 rules
     - 2, at c11r02
     - none
   * - the 224 windows that the release 1.0 run did not draw, with that run's rules alone
     - 224
     - 102,734 in 14 rules
     - 136, in 68 windows
     - 12, in V1.S.4 and LIG.SDT.S.8 at c07r11 and c07r13
   * - the same, with the rules of the seeds' runs added
     - 224
     - 102,746 in 16 rules
     - 136, in 68 windows
     - none
   * - the 224 windows that the release 1.1 run did not draw (``make drc-rest`` in ``make signoff``)
     - 224
     - 102,746 in 16 rules
     - 136, in 68 windows
     - none

The first reading of the release 1.0 run's windows failed on two rules that its 56 windows had not met.
Both stood unjudged in the seeds' runs, so the seeds' rules were added to every reading. ACTIVE.LUP.1
came out as two markers (one from each of the deck's two latch-up checks) in each of 68 windows, which
is what a clip shows when no tap lies within it, since the flow places taps 25 um apart in alternate rows
and 50 um apart along one row.

A halo past 30 um, which would let the deck judge ACTIVE.LUP.1, did not serve. The clip of window c11r02
with a halo of 31 um (72 x 71 um) ran past an hour in the deck when flat (208 MB), and past 50 minutes
when kept hierarchical (18 MB), both in the latch-up rule itself. The deck's log counts lines from the
start of the macro's text, which begins on line 18 of asap7.lydrc, so its lines 186 and 187 are the two
latch-up lines, 203 and 204 of the file.

Not checked
-----------

The memories are black boxes, taken as their LEF pins, so the deck sees no memory layout. Markers in
the rules that stock blocks break are counted and not judged, by the sign-off command and by the own
check alike. The deck on the remaining windows is the flow's copy, in which three rules file their markers under other names (M1.S.2 under a blank name, LIG.LISD.S.7 and LIG.SDT.S.8 run into their
descriptions); the reader names them as the sign-off command's markers do. ACTIVE.LUP.1 is judged on a
window only with a halo past 30 um.
