DRC windows of release 1.1
==========================

The DRC deck of the sign-off command checks 90 of the die's 450 windows of about 10 um in each run, and
``--seed`` draws others. The draw of each seed is fixed, and it favours windows that hold more signal wires,
so windows with few signal wires are seldom drawn. On release 1.0 seven draws, the default and seeds 1 to 6,
reached 234 windows and left 216 undrawn (runs/2026-12-20-closure-signoff.rst, Further DRC draws). This run
drew the release 1.1 layout with further seeds, to stop once every window was drawn or three draws in a row
added at most two windows each.

Layout and draws
----------------

The layout is that of release 1.1 (runs/2026-12-20-release-1.1.rst) as ``make layout`` built it. Its DEF and
GDS were copied into a folder of their own with the project's files, whose sign-off configuration is that
of commit 3657575, before the first draw. Their digests equal those in ``releases/1.1/manifest.sha256``::

    28d0819e9037aee3b2e2de67b57167f9ed6f8d1e4774ea8b2901b8d8c41c3359  pnr/final.def
    6111aaa84fef392306712805b2a0190d4c41a51d6f577080dd33b002519f95a2  pnr/final.gds
    e56ddcb161ecf671d879dc8b55cea18e52e1a0135c38a7cfd9b8a57d17976a13  pnr/final.gds, dates zeroed by scripts/gds_digest

Each draw ran as ``signoff run signoff/embrasure_rf.toml --only drc --seed N --out DIR`` with a folder of its
own, the default draw without ``--seed``, for N = 1 to 20 and at most three at a time.
``scripts/drc_windows --jobs 4`` then read the 21 reports and the window clips beside them. The check took
676 to 1,332 s a draw, longer with more runs beside it on the machine. Seeds 3, 4 and 5 were stopped
before they ended, up to three times each, to free memory for the record and release runs of release 1.1
on the same machine, and were run again from the start. Only their whole runs are counted.

Results
-------

Every draw passed with no marker judged. Each found 52,149 to 57,672 markers in 12 or 13 rules that stock
blocks break too, which the command does not judge. From the last draw's report and from the window list::

    PASS  drc          3 of 3 items passed, 676 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
            note: the deck ran on 90 of the die's 450 windows; --seed draws others
            note: 53589 markers lie in 12 rules that stock blocks break too, and are not judged

    21 runs drew 314 of the die's 450 windows, 136 never
    0 of 21 runs have judged markers

.. list-table::
   :header-rows: 1

   * - Draw
     - New windows
     - Judged markers
     - Windows drawn in all
     - Check time (s)
   * - default
     - 90
     - 0
     - 90
     - 1,188
   * - seed 1
     - 50
     - 0
     - 140
     - 1,213
   * - seed 2
     - 33
     - 0
     - 173
     - 1,217
   * - seed 3
     - 27
     - 0
     - 200
     - 862
   * - seed 4
     - 14
     - 0
     - 214
     - 858
   * - seed 5
     - 13
     - 0
     - 227
     - 1,300
   * - seed 6
     - 7
     - 0
     - 234
     - 1,332
   * - seed 7
     - 4
     - 0
     - 238
     - 1,148
   * - seed 8
     - 7
     - 0
     - 245
     - 978
   * - seed 9
     - 6
     - 0
     - 251
     - 981
   * - seed 10
     - 8
     - 0
     - 259
     - 963
   * - seed 11
     - 10
     - 0
     - 269
     - 969
   * - seed 12
     - 8
     - 0
     - 277
     - 938
   * - seed 13
     - 5
     - 0
     - 282
     - 960
   * - seed 14
     - 4
     - 0
     - 286
     - 889
   * - seed 15
     - 6
     - 0
     - 292
     - 904
   * - seed 16
     - 3
     - 0
     - 295
     - 971
   * - seed 17
     - 4
     - 0
     - 299
     - 937
   * - seed 18
     - 2
     - 0
     - 301
     - 918
   * - seed 19
     - 9
     - 0
     - 310
     - 795
   * - seed 20
     - 4
     - 0
     - 314
     - 676

The stopping rule was not met. Seeds 16 to 20 added 3, 4, 2, 9 and 4 windows, and the draws ended with the
time set for the run. The drawn windows by row, with row 14 at the north edge and column 0 at the west edge
(``#`` drawn, ``.`` never drawn)::

    14  ....##.##.##.#.##.###.#..#..##
    13  ..###.###########.##..#.......
    12  .#.##.##.########..##.##.#..#.
    11  .#.....##########..##.##.#....
    10  .#....##.#########.##.##.#....
     9  ......###.############...#..#.
     8  ..#...#..#############...#...#
     7  .#.#.######.##############....
     6  .#.#.#######################..
     5  ..##########################.#
     4  ...#########################..
     3  #.#########################..#
     2  ..#########################...
     1  ##.##########.....#########...
     0  #.############.#..#########...
        012345678901234567890123456789

Of the 136 windows never drawn, 94 lie over the two macro groups (rows 6 to 14, columns 0 to 9 and 20 to
29). Another 35 lie near the edges of the die, and 7 in the middle (11,7, 17,11 to 17,13 and 18,10 to
18,12).

Release 1.0 and release 1.1
---------------------------

Each of the default draw and seeds 1 to 6 drew on release 1.1 exactly the windows it drew on release 1.0,
compared with the window lists of the release 1.0 draws, which were kept outside the repository. A seed's
draw depends only on the seed and the wiring of the windows, and the change rewired few windows (below), so
these seven draws checked the same places on the new layout and again reached 234 windows. Seeds 7 to 20
added 80 windows, to 314 drawn, and 136 windows are left undrawn against 216 on release 1.0.

Windows of the change
---------------------

The change added its 151 cells in windows 16,7 to 16,11 and 17,8, and routed 304 nets again
(runs/2026-12-20-release-1.1.rst). A comparison of the release 1.0 and release 1.1 DEF files, made outside
the repository, puts the vertices of the changed wiring in 22 windows of columns 14 to 17. Every one of them
was drawn at least once. Window 16,11, which holds one new cell, was drawn only by seed 12, and 16,13 only
by seed 9.

Not checked
-----------

The 136 windows that no draw reached were not checked by the deck on this layout, most of them over the
macros, where the draw seldom falls. Further seeds still add a few windows each. The windows of the
change were found from the vertices of the changed wires, so a window that a changed wire only crosses is
not among them, and the comparison cannot be made again from the repository. The macro has no layout in the
kit, so DRC takes it as its LEF. The markers in the rules that stock blocks break too were not judged, and no
other sign-off check ran in these draws.
