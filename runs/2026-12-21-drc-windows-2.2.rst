DRC windows of release 2.2
==========================

The DRC deck of the sign-off command checks 90 of the die's 450 windows of about 10 um in each run, and
``--seed`` draws others. A seed's draw depends only on the seed and the layout, and it favours windows that
hold more signal wires. This run drew the grade's layout of release 2.2 with further seeds until three
draws in a row added at most two windows each, and counts how often a window beside a macro is drawn
against a window elsewhere.

Layout and draws
----------------

The layout is the grade's of release 2.2 (runs/2026-12-21-release-2.2.rst), laid out again from the
committed files by ``make gds THREADS=8`` in a working tree at commit 3f67bbd (12 minutes), whose RTL,
constraints, flow and sign-off configuration differ from the release's commit 2159645 only in the ECO
stage's second round (commit 842ffb6). Its DEF and GDS equal ``releases/2.2/manifest.sha256``::

    e834635b93c96c3e72e8bdcd0b4b6012347a329799b7e695512a87719f8ca7fa  build/pnr/final.def
    9df2c8ac42e0fbfa1e320dc719171a3870c98a1ea8b423eabe41c05e36141c15  build/pnr/final.gds, dates zeroed by scripts/gds_digest

Each draw ran as ``signoff run signoff/embrasure_rf-1000mhz.toml --only drc --seed N -j 3 --out
build/drc22_seedN``, with the default draw, without ``--seed``, in ``build/drc22_record``. The default draw
is the record run's: it drew 90 windows and found 54,328 stock markers, as the record run of release 2.2
did. Seeds 1 to 12 had been drawn on the same layout before, in runs whose reports were lost with their
machine; drawn again here, each added the number of windows that runs/2026-12-21-release-2.2.rst (seeds 1
to 9) and commit 3f67bbd (seeds 10 to 12) give, so the draws repeat. Five draws ran at a time, and the check
took 1,463 to 1,913 s a draw. Seeds 25 to 28 were started and then stopped once seed 24 had met the rule;
they are not counted. Then::

    make drc_windows DRC_WINDOWS_DEF=build/pnr/final.def \
      DRC_WINDOWS_REPORTS="build/drc22_record/report.json build/drc22_seed1/report.json ... build/drc22_seed24/report.json"

Results
-------

Every draw passed with no judged marker. Each found 53,039 to 59,264 markers in 12 or 13 rules that stock
blocks break too, which the command does not judge. From the last draw's log and from ``make
drc_windows``::

    PASS  drc          3 of 3 items passed, 1791 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
            note: the deck ran on 90 of the die's 450 windows; --seed draws others
            note: 55312 markers lie in 13 rules that stock blocks break too, and are not judged

    25 runs drew 321 of the die's 450 windows, 129 never
    0 of 25 runs have judged markers
    stop rule (each of the last 3 runs adds at most 2 windows): met, the last 3 added 2, 1, 2

.. list-table::
   :header-rows: 1

   * - Draw
     - New windows
     - Judged markers
     - Windows drawn in all
     - Stock markers
     - Check time (s)
   * - default
     - 90
     - 0
     - 90
     - 54,328
     - 1,463
   * - seed 1
     - 48
     - 0
     - 138
     - 56,800
     - 1,499
   * - seed 2
     - 35
     - 0
     - 173
     - 57,287
     - 1,502
   * - seed 3
     - 28
     - 0
     - 201
     - 56,416
     - 1,495
   * - seed 4
     - 14
     - 0
     - 215
     - 57,421
     - 1,499
   * - seed 5
     - 11
     - 0
     - 226
     - 56,333
     - 1,620
   * - seed 6
     - 8
     - 0
     - 234
     - 57,022
     - 1,610
   * - seed 7
     - 8
     - 0
     - 242
     - 58,363
     - 1,649
   * - seed 8
     - 6
     - 0
     - 248
     - 56,506
     - 1,650
   * - seed 9
     - 5
     - 0
     - 253
     - 55,413
     - 1,656
   * - seed 10
     - 6
     - 0
     - 259
     - 56,750
     - 1,579
   * - seed 11
     - 7
     - 0
     - 266
     - 53,860
     - 1,537
   * - seed 12
     - 9
     - 0
     - 275
     - 54,609
     - 1,545
   * - seed 13
     - 6
     - 0
     - 281
     - 54,012
     - 1,565
   * - seed 14
     - 3
     - 0
     - 284
     - 57,033
     - 1,628
   * - seed 15
     - 6
     - 0
     - 290
     - 55,553
     - 1,832
   * - seed 16
     - 3
     - 0
     - 293
     - 55,284
     - 1,872
   * - seed 17
     - 4
     - 0
     - 297
     - 56,906
     - 1,895
   * - seed 18
     - 3
     - 0
     - 300
     - 56,217
     - 1,913
   * - seed 19
     - 8
     - 0
     - 308
     - 53,039
     - 1,862
   * - seed 20
     - 4
     - 0
     - 312
     - 55,778
     - 1,833
   * - seed 21
     - 4
     - 0
     - 316
     - 55,968
     - 1,795
   * - seed 22
     - 2
     - 0
     - 318
     - 56,614
     - 1,821
   * - seed 23
     - 1
     - 0
     - 319
     - 59,264
     - 1,826
   * - seed 24
     - 2
     - 0
     - 321
     - 55,312
     - 1,791

The stop rule was met by seeds 22, 23 and 24, which added 2, 1 and 2 windows. The union had grown by 3 to 9
windows a draw from seed 8 to seed 21.

Windows beside a macro
----------------------

A window is beside a macro when it overlaps the box of one of the eight placed macros grown by 10 um on
each side; these are the windows of rows 5 to 14 in columns 0 to 10 and 19 to 29, over and around the two
macro groups. From ``make drc_windows``::

    beside a macro: within 10 um of one of the 8 placed fakeram_256x128 of build/pnr/final.def
    windows          die  drawn  never  draws per window
    beside a macro   220    127     93              2.04
    elsewhere        230    194     36              7.83

A window beside a macro was drawn 2.04 times in the 25 draws, a window elsewhere 7.83 times, so about a
quarter as often, as in release 2.1's draws (0.83 against 3.12, runs/2026-12-21-release-2.1.rst) and in
the ten draws of release 2.2's record (0.78 against 3.17). Of the 129 windows never drawn, 93 lie beside a
macro, 45 in the west group's columns and 48 in the east group's, 39 of them in the outer columns 0 to 2 and
27 to 29. The 36 others lie at the
die's edges, 21 in columns 0 to 2 and 27 to 29 of rows 0 to 4 and 7 along the south edge in columns 13 to
17, and 8 in columns 11 to 18 of rows 7 to 14 (11,7, 12,14, 14,14, 17,12 to 17,14, 18,11 and 18,12).
The map gives for each window the number of draws that reached it, and the picture of the layout is
runs/pictures/layout.png, committed with release 2.2::

    runs that drew each window, row 14 at the top and column 0 at the left (. never, 1 to 9, + ten or more):
      14  ..2.12.311+5.1.24.251.11.1..11
      13  ..112..1116655892.28..1.1.....
      12  .1121.11..7+++985..53.21....1.
      11  .......111+++++931.31.12.1....
      10  .3....1..27+++++++161..1.1....
       9  1.1...11.1+++++9+++832...1..1.
       8  ..1...3.1511+++68+8+31...1...1
       7  .1.1.322.2+.8++7+854112211.1..
       6  .1.5125356717++++52937622432.1
       5  ..1+++99978+++++65++7+77++31.1
       4  ...++++++++++7++7++++++++++1..
       3  1.1+++8+++9++3968++++++++9+..1
       2  ..1+++++++++713123++++++++8...
       1  12.6++7+98+73.....6++++++66...
       0  1.11885533462112..4+666+761...
          012345678901234567890123456789

    windows beside a macro (m) and elsewhere (-), as the map above:
      14  mmmmmmmmmmm--------mmmmmmmmmmm
      13  mmmmmmmmmmm--------mmmmmmmmmmm
      12  mmmmmmmmmmm--------mmmmmmmmmmm
      11  mmmmmmmmmmm--------mmmmmmmmmmm
      10  mmmmmmmmmmm--------mmmmmmmmmmm
       9  mmmmmmmmmmm--------mmmmmmmmmmm
       8  mmmmmmmmmmm--------mmmmmmmmmmm
       7  mmmmmmmmmmm--------mmmmmmmmmmm
       6  mmmmmmmmmmm--------mmmmmmmmmmm
       5  mmmmmmmmmmm--------mmmmmmmmmmm
       4  ------------------------------
       3  ------------------------------
       2  ------------------------------
       1  ------------------------------
       0  ------------------------------
          012345678901234567890123456789

Not checked
-----------

The 129 windows that no draw reached were not checked by the deck on this layout, most of them beside the
macros and at the die's edges, where the draw seldom falls. The macro has no
layout in the kit, so DRC takes it as its LEF. The markers in the rules that stock blocks break too were not
judged, and no other sign-off check ran in these draws. The layout of release 1.1 was not drawn again.
