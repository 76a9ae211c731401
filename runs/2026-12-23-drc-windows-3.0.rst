DRC windows of the compact (release 3.0)
========================================

The DRC deck of the sign-off command checks 79 of the compact's 392 windows of about 10 um in each run, and
``--seed`` draws others. This run drew the compact's layout of the collector room RTL, whose digests
``releases/3.0`` holds, with further seeds until three draws in a row added at most two windows each, and
counts how often a window beside a macro is drawn against a window elsewhere.

Layout and draws
----------------

The layout was laid out again from the committed files by ``make layout views_files THREADS=8`` at commit
be86960, whose RTL, constraints, flow and sign-off configuration are those of the record run of 9e7a6ce
(runs/2026-12-23-collector-room.rst), and again at bec42a7, which reverts the RTL change of 1c4bc49. Both
times ``make check_views_compact`` found all 10 files equal to ``releases/3.0/manifest.sha256``, among them::

    c0bf4261c9fce5f7371a8114cb1c71cd86520d77f17cb55502c79d441ee2439a  pnr/final.def
    5abcd181ffbca957bfa25b039a708c7a6b61ec4a753000bdf3bb1cdfd0fa7b51  pnr/final.gds:zeroed-dates

Each draw ran as ``signoff run signoff/embrasure_rf-compact.toml --only drc --seed N -j 3 --out
build/drc_N``, with the default draw, without ``--seed``, in ``build/drc_default``. The default draw is the
record run's: it drew the same 79 windows with no judged marker. Draws of the first layout, started at 04:19
UTC, were stopped before any ended, when that build was laid out again for the RTL of 1c4bc49; they are not
counted. On the second build four draws ran at a time from 06:01 UTC, and the check took 883 to 1,142 s a
draw. Seeds 29, 30 and 31 added 1, 1 and 0 windows, which met the rule at 32 draws. Seeds 32 to 35 had been
started beside them and ended, adding 2, 3, 4 and 2 windows (317 windows in 36 draws); seeds 36 to 40 were
stopped. The counts below are of the 32 draws to the rule::

    make drc_windows DRC_WINDOWS_DEF=build/pnr/final.def \
      DRC_WINDOWS_REPORTS="build/drc_default/report.json build/drc_1/report.json ... build/drc_31/report.json"

Results
-------

Every draw passed with no judged marker. Each found 46,314 to 51,579 markers in 12 rules that stock blocks
break too, which the command does not judge. From the last draw's log and from ``make drc_windows``::

    PASS  drc          3 of 3 items passed, 900 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
            note: the deck ran on 79 of the die's 392 windows; --seed draws others
            note: 49004 markers lie in 12 rules that stock blocks break too, and are not judged

    32 runs drew 306 of the die's 392 windows, 86 never
    0 of 32 runs have judged markers
    stop rule (each of the last 3 runs adds at most 2 windows): met, the last 3 added 1, 1, 0

    windows          die  drawn  never  draws per window
    beside a macro   220    134     86              2.30
    elsewhere        172    172      0             11.75

The draws of each window, row 13 at the top and column 0 at the left (. never, 1 to 9, + ten or more;
the macros fill rows 4 to 13 of columns 0 to 10 and 17 to 27)::

      13  ..211..11118++++732...1.11..
      12  .1122.11..9++++87..11..1....
      11  .1.....212+++++56+.1.1121...
      10  .4....12126++++++7121..1..1.
       9  1.1.......+++++++64.33.111..
       8  ..1...12.37+++++922.222..11.
       7  .1.12334.3427+97642111.31...
       6  ...1.1.21.8+++9+881..1.1..11
       5  .112632.116+++9+587214121.11
       4  ++9+9+99++7++++6++8+9++65+++
       3  ++++++8+++9++++7+++++++++++9
       2  +++++++++9++++++++++++++++95
       1  ++++++9++9++++++++++++++8896
       0  38+57+676577+526+7++558++672
          0123456789012345678901234567

All 86 windows never drawn lie beside a macro, within 10 um of one of the eight ``fakeram_256x128``, where
the draws come 2.30 times a window against 11.75 elsewhere. The record draw and seeds 1 to 17 of the layout of 175928e had
reached 270 windows in 18 draws (runs/2026-12-21-release-3.0.rst).

.. list-table::
   :header-rows: 1

   * - Draw
     - New windows
     - Judged markers
     - Windows drawn in all
     - Stock markers
     - Check time (s)
   * - default
     - 79
     - 0
     - 79
     - 50,906
     - 1,119
   * - seed 1
     - 48
     - 0
     - 127
     - 51,579
     - 1,134
   * - seed 2
     - 28
     - 0
     - 155
     - 49,571
     - 1,108
   * - seed 3
     - 24
     - 0
     - 179
     - 50,107
     - 1,102
   * - seed 4
     - 18
     - 0
     - 197
     - 48,519
     - 1,127
   * - seed 5
     - 19
     - 0
     - 216
     - 49,401
     - 1,129
   * - seed 6
     - 7
     - 0
     - 223
     - 51,051
     - 1,142
   * - seed 7
     - 6
     - 0
     - 229
     - 48,933
     - 1,122
   * - seed 8
     - 7
     - 0
     - 236
     - 51,272
     - 1,141
   * - seed 9
     - 4
     - 0
     - 240
     - 49,175
     - 1,096
   * - seed 10
     - 5
     - 0
     - 245
     - 49,329
     - 1,098
   * - seed 11
     - 4
     - 0
     - 249
     - 49,530
     - 1,111
   * - seed 12
     - 6
     - 0
     - 255
     - 46,314
     - 1,111
   * - seed 13
     - 3
     - 0
     - 258
     - 49,862
     - 1,117
   * - seed 14
     - 4
     - 0
     - 262
     - 48,506
     - 1,108
   * - seed 15
     - 7
     - 0
     - 269
     - 48,908
     - 1,093
   * - seed 16
     - 3
     - 0
     - 272
     - 50,874
     - 1,045
   * - seed 17
     - 4
     - 0
     - 276
     - 48,950
     - 1,025
   * - seed 18
     - 1
     - 0
     - 277
     - 49,253
     - 1,036
   * - seed 19
     - 5
     - 0
     - 282
     - 50,046
     - 1,011
   * - seed 20
     - 1
     - 0
     - 283
     - 50,166
     - 1,045
   * - seed 21
     - 5
     - 0
     - 288
     - 49,134
     - 1,016
   * - seed 22
     - 2
     - 0
     - 290
     - 48,941
     - 1,026
   * - seed 23
     - 2
     - 0
     - 292
     - 49,775
     - 1,027
   * - seed 24
     - 3
     - 0
     - 295
     - 47,181
     - 897
   * - seed 25
     - 3
     - 0
     - 298
     - 48,566
     - 910
   * - seed 26
     - 2
     - 0
     - 300
     - 49,746
     - 919
   * - seed 27
     - 0
     - 0
     - 300
     - 50,876
     - 938
   * - seed 28
     - 4
     - 0
     - 304
     - 50,428
     - 883
   * - seed 29
     - 1
     - 0
     - 305
     - 49,723
     - 924
   * - seed 30
     - 1
     - 0
     - 306
     - 49,109
     - 890
   * - seed 31
     - 0
     - 0
     - 306
     - 49,004
     - 900
