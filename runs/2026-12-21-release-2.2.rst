Release 2.2
===========

Release 2.2 is the 1 GHz speed grade of release 2.1 with the macros' clocks gated, so that it draws no more
than the 850 MHz block on the top's supply. The abstract, the function and the latencies are those of
release 2.1, and the grade's configuration sets release 1.1's 71.9 mW as a goal on ``power_mw``. The
runs below were made on eight threads.

Where the power goes
--------------------

``make rebuild_release RELEASE=2.1`` laid release 2.1 out again from commit da8242d in
``build/release_2.1`` (238 s) and found it equal to its manifest::

    check_views: 10 of 10 files as in releases/2.1/manifest.sha256

Sign-off's power check on the rebuilt layout (``signoff run signoff/embrasure_rf-1000mhz.toml --only power``
in the clone, 477 s) gave the figures of release 2.1's release run, and the same table of instances, bit for
bit. ``make power_kinds`` groups that table. Sign-off adds the limits' ``power.macro_mw`` of 4 mW to each
macro, 32 mW in all, which no design change can lower. Every sum of the grouping equals sign-off's figure.

.. list-table:: Power on the workload at TT in mW, sign-off's figures and the table by kind
   :header-rows: 1

   * - Figure or kind
     - Release 2.1
     - Release 2.2
   * - ``power_mw``
     - 78.710
     - 70.136
   * - ``macro_power_mw``
     - 57.849
     - 49.487
   * - ``clock_power_mw``
     - 4.139
     - 4.051
   * - ``sequential_power_mw``
     - 6.892
     - 6.901
   * - ``combinational_power_mw``
     - 9.829
     - 9.696
   * - ``internal_power_mw``
     - 32.333
     - 24.903
   * - ``switching_power_mw``
     - 13.196
     - 12.056
   * - ``leakage_power_mw``
     - 1.180
     - 1.177
   * - Macros, less the budget: clock pins (internal)
     - 21.603
     - 14.322
   * - Macros: read data (switching)
     - 3.215
     - 2.134
   * - Macros: leakage
     - 1.031
     - 1.031
   * - Clock tree buffers
     - 3.224 (605)
     - 3.064 (543)
   * - Clock gates of the registers
     - 0.915 (271)
     - 0.910 (271)
   * - Clock gates of the macros
     - none
     - 0.077 (8)
   * - Flops (11,328)
     - 6.842
     - 6.849
   * - Hold cells: port, scan, macro and other inputs
     - 0.219, 0.063, 0.093, 0.022 (1,355, 2,348, 702, 224)
     - 0.220, 0.054, 0.038, 0.017 (1,336, 2,030, 258, 175)
   * - Spare gates and spare flops
     - 0.001 and 0.050 (964 and 40)
     - 0.001 and 0.050
   * - Port buffers
     - 0.950 (1,519)
     - 0.915 (1,517)
   * - Logic by unit, largest: ``u_dispatch``, collectors, ``u_ls_port``, banks
     - 1.732, 2.932, 0.721, 2.300
     - 1.673, 2.973, 0.719, 2.263

The release 2.2 column is that of the working layout's power check (``build/so22_final``), whose layout the
record run rebuilt equal to it. The largest load the design can move is the macros' clock pins: the kit's
view charges 1.345 pJ on each edge of ``clk``, enabled or not, 2.69 mW a macro at 1 GHz.

The bank occupancy on the workload (``make bank_occupancy``, a probe bound into each bank beside the
testbench, ``+test=workload +seed=11``, the run that sign-off's power check simulates) gave these counts of
the 22,056 cycles; each bank's counts add up to the cycles run.

.. list-table:: Cycles of each bank on the workload
   :header-rows: 1

   * - Bank
     - Read
     - Full write
     - Read of a merge
     - Write of a merge
     - No access
     - Accessed
   * - 0
     - 9,259
     - 3,249
     - 1,068
     - 1,068
     - 7,410
     - 66.4%
   * - 1
     - 9,184
     - 3,190
     - 1,079
     - 1,079
     - 7,522
     - 65.9%
   * - 2
     - 9,150
     - 3,238
     - 1,071
     - 1,071
     - 7,524
     - 65.9%
   * - 3
     - 9,264
     - 3,266
     - 1,071
     - 1,071
     - 7,382
     - 66.5%

Each count includes two cycles before reset with an unknown chip enable, taken as idle. From these the
levers were named and sized before they were built: a gate on each macro's clock saves the idle cycles'
clock energy, 7.28 mW; the model's read data, random on every edge without a read, would no longer toggle
into the crossbar on idle edges, 1.09 mW by the table's read data power; the cells hold the rest, about
21 mW, of which the clock tree takes 3.2 mW and the hold cells 0.4 mW.

The saving in three parts
-------------------------

.. list-table:: Power saved from release 2.1 to release 2.2, mW
   :header-rows: 1

   * - Part
     - Predicted
     - Measured
   * - Macros' clock pins, enabled edges at 2.69 pJ
     - 7.28
     - 7.28
   * - The model's random read data on idle edges
     - 1.09
     - 1.08
   * - Cells
     - none
     - 0.21
   * - Total
     - 8.37
     - 8.57

The second part is the testbench model's, not the design's. ``make held_read_power`` runs sign-off's power
check outside sign-off with a copy of the model that holds its read data on every edge without a read, as a
real macro does. On release 2.1 it gave 76.94 mW against 78.71 mW (-1.77 mW, all of it switching on the
macros' read data). On release 2.2 it gave 69.47 mW against 70.14 mW (-0.67 mW), the random data that the
model still drives after each write. The held data is thus worth 1.10 mW less in release 2.2 than in release
2.1, in line with the 1.08 mW of read data power that the table lost: of release 2.2's saving, 1.08 mW, an
eighth, is the model's.

Macro clock gates
-----------------

The RTL change (commit da4e9b9) puts a clock gate in each ``rf_sram`` wrapper, enabled by the bank's
registered chip enable, with ``scan_en`` as its test enable, and asserts that read data is taken only in the
cycle after a read. ``make read_check_fails`` applies two patches to a copy of the RTL and runs the testbench
on each; both fail on the read check of the expected bank and of no other::

    collector_late, sim: bank 1: read data taken in a cycle that follows no read
    merge_late, sim: bank 2: read data taken in a cycle that follows no read

In the run of ``merge_late`` (``+test=errors +seed=5``) the testbench itself prints ``BENCH PASS``: only the
check fails it. The four-state simulator reports a failed assertion and runs on to the verdict, and the
simulator runs now fail on its exit status too (commit 9262ea5). Verilator, as sign-off builds the bench,
evaluates the assertion and stops at it.

On the changed RTL, before the layout: the twelve testbench runs passed in the four-state simulator and in
Verilator with the figures of release 2.1 (0.8658 on the workload, 1.0 on each peak run); ``make xcheck``
passed; sign-off's mutants and coverage (``--only mutants,coverage``) killed 29 of 30 mutants and 20 of 20 in
control, the same draw and the same survivor (the write-after-read stall) as release 2.1, with 476 of 476
lines and 191 of 191 branches; ``make model`` passed all 22 of its runs (11 passes and 11 expected failures,
about 15 minutes). The models read no RTL. Equivalence, the scan shift through every chain and the four-state
reset check ran again in the record run.

Layouts
-------

Each layout was taken to GDS with ``make layout``, then ``make views`` and ``make check_dropin``. The clock
report (``make clock_report``) judges the macros' mean arrival within 60 ps of the registers'.

.. list-table:: Clock structures of the gated macros
   :header-rows: 1

   * - Layout
     - Macros' clock
     - Tree
     - Result
   * - G1
     - Each gate (x5) fed from the tree net nearest in time and place, the released search started at the
       clock port
     - as built
     - The macros were clocked 20 to 80 ps after the registers: no tree net near the macros is early enough
       for the gate's 90 ps. Not routed
   * - G2
     - A BUFx16f on the clock pin, a BUFx16f in each macro group's middle channel, gates x5
     - as built
     - Macros 62.5 ps ahead of the registers at SS, over the report's limit
   * - G3
     - As G2, gates x3
     - as built
     - 70.1 mW, setup +26.5 ps at SS (router), clock report passed; insertion 19.4 ps earlier than release
       1.1's at SS and 8.0 ps at FF, and the pin's load 17.3 fF
   * - G4
     - Each gate (x5) fed from the tree net that best meets the lead, as the plan first had it
     - as built
     - The registers' spread rose to 67.7 ps, over the report's limit of 60
   * - G5
     - Group buffers on the tree's first net
     - first two levels at regular Vt
     - Insertion 48 ps later at SS and 30 ps at FF, every input group's hold 10 to 24 ps below release 1.1's
   * - G6
     - BUFx6f on the clock pin, group buffers, gates x5; input ports repaired to 28 ps of hold
     - first buffer BUFx12f at regular Vt
     - Drop-in met, macros 65.7 ps ahead at SS, over the limit
   * - G7
     - As G6, gates x3 at regular Vt, input ports at 25 ps
     - as G6
     - Every check met, but the regular-Vt cells put the implant layers RVTN and RVTP into the abstract, which
       then differed from release 1.1's
   * - Release 2.2
     - As G6, gates ICGx2 at low Vt
     - first buffer BUFx6f at low Vt
     - Every check met (below)

G3 showed the cause of the early tree: release 2.1's buffers of the macros hung on the tree's leaves
with 46 to 120 um of wire each and delayed the branches above the latest registers, the banks' write lanes,
by about 16 ps at SS. Without that load the tree's latest sink came earlier. The rules then needed at least
14 ps more at SS for at most 6 ps more at FF, where the issue inputs' hold would fall below the limit. A
buffer stage grows by 1.6 to 1.9 times as much at SS as at FF, and two levels at regular Vt overshot (G5).
A weaker first buffer adds about three times as much at SS as at FF: BUFx6f in place of BUFx16f, driving
26 fF, adds 10.0 ps at SS and 3.1 ps at FF.

Release 2.2's layout in the working tree, before the record run::

    route: 5 gcell edges over their adjusted capacity, by at most 2 tracks
    5_final: setup/SS +36.9 ps
    5_final: hold/SS +22.1 ps
    5_final: hold/FF +6.8 ps
    SS     macros clocked -50.9 ps after the registers' mean
    FF     macros clocked -43.4 ps after the registers' mean
    PASS: the grade keeps the reference's clock insertion delay and its input hold at FF

The global routes of G3, G6, G7 and release 2.2 had five to eight edges over by two tracks in one column
of crossbar buffers beside the east macros (x 193 um, y 34 to 40 um), where the route stage stopped at one
track. G7's route with six such edges finished with no router violation, and the stage now starts from up
to two tracks.

Power recovery in the cells
---------------------------

The router's power recovery (``repair_timing -recover_power 100``) was tried after the clock stage's setup
repair at a margin of 40 ps, and after the route stage's at 20 and 0 ps. The router took each back::

    [INFO RSZ-9930] The repair is taken back (WNS 4.332, TNS 0.0, area +0.0%): it saved no area, or it cost slack.

The cells keep their sizes, and the flow has no recovery step. The goal is met by the macros' gates alone,
with 1.76 mW to spare, so the other levers of the plan were measured and not built: the spare flops draw
0.050 mW, the hold cells on scan and macro inputs 0.092 mW (1,102 fewer cells than release 2.1, since the
macros are now clocked 43 to 51 ps ahead of the registers), and the clock tree's buffers 3.06 mW, which the
drop-in window of -0.4 to +5.2 ps at FF leaves no room to slow.

Sign-off
--------

The record run ran ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean clone of commit 71f83d9 whose
``build/`` was an empty folder outside the checkout, and wrote ``runs/signoff.csv``. A first start of it
stopped in release 1.1's sign-off when the machine's disk filled (``OSError: [Errno 28] No space left on
device``), and it was started again from an empty folder once space was freed. The release run then ran
``make signoff THREADS=8 SIGNOFF_ARGS=--release`` on a fresh clone of commit 2159645, release 2.2, which
holds that record.

Record run, release 1.1 on its ECO build::

    PASS  rebuilt      5 of 5 items passed, 4 s
    PASS  frozen       10 of 10 items passed, 505 s
    PASS  slack        36 of 36 items passed, 845 s
    PASS  drc          3 of 3 items passed, 1200 s
    SIGNOFF PASS embrasure_rf: 30 passed; not applicable: antenna, levels, faults, record
    scripts: 12 passed, 0 failed

Every figure of release 1.1 equals that of its earlier record. The grade on ``build/pnr``, whose final DEF
equals the working layout's::

    PASS  rebuilt      6 of 6 items passed, 4 s
    PASS  equiv        6 of 6 items passed, 245 s
    PASS  mutants      2 of 2 items passed, 322 s
    PASS  slack        36 of 36 items passed, 987 s
    PASS  drc          3 of 3 items passed, 1113 s
    PASS  power        3 of 3 items passed, 1157 s
    PASS  ir           2 of 2 items passed, 1686 s
    PASS  sdc          20 of 20 items passed, 2308 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS embrasure_rf-1000mhz: 29 passed; not applicable: frozen, antenna, levels, faults, record
    scripts: 33 passed, 1 failed

The six ``rebuilt`` items are release 1.1's abstract and the five views of ``releases/2.2``, so the grade's
abstract still equals release 1.1's. ``equiv`` proved the routed netlist, with its eight macro gates, equal
to the RTL. The mutants are those of the run on the RTL before the layout (one survivor, the write-after-read
stall). ``make scan_shift`` shifted through all 16 chains of 708 flops and ``make xcheck`` passed.

``make eco_repair`` failed. It runs the ECO stage metal-only at a hold margin of 10 ps on the routed layout,
where 30 endpoints miss it. The stage took 30 spares and rerouted 90 nets, and the rerouting brought one
endpoint that had not missed under the margin::

    still missing:
      u_dispatch.gen_lane[4].entry1_q[19]$_DFF_P_/SI +10.0 ps at FF, hold

The stage now repairs in a second round the endpoints that the first round's routing brought under the
margin (commit 842ffb6). On the same layout the case then took 31 spares and rerouted 93 nets with no miss
left, and ``make eco_repair_fails`` still failed its bad cases. The release run, of commit 2159645, holds
the stage before that change.

After the grade's run, ``make check_port_slack`` passed: the largest optimistic difference of the views
against sign-off is +1.2 ps (hold at FF, the input groups), and its bad case failed as expected. The spare
trial mapped the N7 change in reverse onto 69 spares (error 34, issue 15, sequencer 20) with setup at SS
+36.8 ps before and after at the router's extraction.

.. list-table:: Release 2.1 against release 2.2, record runs
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 2.2
   * - Setup slack at SS, TT, FF (ps)
     - +61.5, +168.1, +213.7
     - +50.9, +166.0, +215.6
   * - Hold slack at SS, FF (ps)
     - +23.7, +4.8
     - +21.6, +6.5
   * - Port skew (ps)
     - 18.8
     - 8.2
   * - Power on the workload (mW)
     - 78.7
     - 70.1
   * - Static IR drop
     - 0.82% (5.7 mV)
     - 0.78% (5.5 mV)
   * - SLVT share
     - 6.0% (4,078 of 67,950)
     - 5.9% (3,985 of 67,188)
   * - Utilization
     - 50.0%
     - 49.8%
   * - Hold cells: scan, port, macro, other inputs
     - 4,629: 2,348, 1,355, 702, 224
     - 3,799: 2,030, 1,336, 258, 175
   * - Spare cells
     - 964 gates and 40 flops
     - the same
   * - Clock insertion (``max_clock_tree_path``) against release 1.1
     - 2.8 to 4.6 ps earlier at SS and FF
     - -1.4 to +3.2 ps at SS, -3.9 to -3.7 ps at FF
   * - Input hold at FF against release 1.1, worst group
     - every group at or above release 1.1's less 3 ps
     - every group at or above release 1.1's, the issue inputs by +0.4 ps
   * - Views against sign-off, largest optimistic
     - +1.4 ps
     - +1.2 ps
   * - DRC
     - 0 judged markers, 264 of 450 windows in 11 draws
     - 0 judged markers, 253 of 450 windows in 10 draws, 197 never; 321 in 25 draws, stop rule met (DRC
       windows of release 2.2)

.. list-table:: Worst setup slack at SS by path class, record runs (``make path_classes``, ps)
   :header-rows: 1

   * - Class
     - Release 2.1
     - Release 2.2
   * - Arbiter grant
     - +86.3
     - +50.9
   * - Write-back check
     - +74.1
     - +71.7
   * - Allocation
     - +77.1
     - +59.2
   * - Dispatch select
     - +135.7
     - +118.4
   * - ``opr_ready``
     - +70.9
     - +55.5
   * - Forwarding lane gates
     - +129.3
     - +118.8
   * - Macro to slot
     - +499.4
     - +505.7
   * - Bank to macro
     - +336.6
     - +359.5
   * - Issue inputs
     - +61.5
     - +61.3
   * - ALU write-back inputs
     - +99.1
     - +110.6
   * - Load/store write-back inputs
     - +77.1
     - +99.0

The worst path moved from the issue inputs to the arbiter's grant into the collectors' state, the class
that the plan names first at 1 GHz; its slack follows the tree's first buffer, which is slower at SS.

Release run, on a fresh clone of commit 2159645::

    SIGNOFF PASS embrasure_rf: 31 passed; not applicable: antenna, levels, faults
    scripts: 12 passed, 0 failed
    PASS  rebuilt      6 of 6 items passed, 4 s
    PASS  slack        36 of 36 items passed, 826 s
    PASS  drc          3 of 3 items passed, 1054 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS embrasure_rf-1000mhz: 30 passed; not applicable: frozen, antenna, levels, faults
    scripts: 33 passed, 1 failed

Both configurations passed with the release bars and their figures equal to the record's (``record``, 18
items each); the grade's power is 70.14 mW again. The one failed script is ``make eco_repair``, with the
same endpoint at +10.0 ps as in the record run, since commit 2159645 holds the ECO stage before its second
round. After it, ``make check_port_slack`` passed with the record's figures and its bad case failed as
expected, and the breakdown, occupancy and held read data runs gave the record's figures.

Release run of 92da288
----------------------

No run of commit 2159645 passed every script, so the release run was made again on a fresh clone of commit
92da288, which holds the ECO stage's second repair round and the DRC record, before the working flow moved
on to the compact part. Its grade's views still equal ``releases/2.2``. ``make signoff THREADS=8
SIGNOFF_ARGS=--release`` ran with an empty build folder::

    SIGNOFF PASS embrasure_rf: 31 passed; not applicable: antenna, levels, faults
    scripts: 12 passed, 0 failed
    PASS  rebuilt      6 of 6 items passed, 4 s
    PASS  slack        36 of 36 items passed, 890 s
    PASS  drc          3 of 3 items passed, 1036 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS embrasure_rf-1000mhz: 30 passed; not applicable: frozen, antenna, levels, faults
    scripts: 34 passed, 0 failed

Both configurations passed under the release bars with the record's figures (``record``, 18 items each):
setup +50.9 ps at SS, hold +6.5 ps at FF and 70.136 mW for the grade, 71.93 mW for release 1.1. ``make
eco_repair`` passed this time, the stage taking 31 spares and rerouting 93 nets with no miss left::

    4_eco: hold/FF +10.0 ps
    PASS: build/eco_repair/metal/reports/4_eco_changes.rpt shows 31 spares taken, 93 nets rerouted, no miss left and no violation

After the grade's sign-off, the five scripts that read it passed (``scripts: 5 passed, 0 failed``): ``make
check_port_slack`` with its bad case (no port more than 3.0 ps more slack in the views), ``make power_kinds``,
``make bank_occupancy`` and ``make held_read_power``, which gave 69.466 mW with held read data against
70.136 mW, as before. The whole run took 119 minutes on eight threads, beside the first layouts of the
compact part on another checkout.

Release 2.2 is therefore commit 92da288, in ``RELEASE_COMMITS`` and doc/release_notes.rst.

DRC windows
-----------

The record run's grade drew 90 of the die's 450 windows. Further draws with ``--seed`` (``signoff run
signoff/embrasure_rf-1000mhz.toml --only drc --seed N -j 3`` or ``-j 4``, 20 to 29 minutes each) ran on the
same layout, built in ``build/pnr`` of the working tree with eight threads and equal to the record's DEF,
beside the record and release runs. ``make drc_windows`` with ``DRC_WINDOWS_DEF`` on the record run's report
(``record`` is that run's clone) and seeds 1 to 9::

    run                                                    check  drawn   new judged  stock
    record/build/signoff/embrasure_rf-1000mhz/report.json  pass      90    90      0  54328
    build/drc22_seed1/report.json                          pass      90    48      0  56800
    build/drc22_seed2/report.json                          pass      90    35      0  57287
    build/drc22_seed3/report.json                          pass      90    28      0  56416
    build/drc22_seed4/report.json                          pass      90    14      0  57421
    build/drc22_seed5/report.json                          pass      90    11      0  56333
    build/drc22_seed6/report.json                          pass      90     8      0  57022
    build/drc22_seed7/report.json                          pass      90     8      0  58363
    build/drc22_seed8/report.json                          pass      90     6      0  56506
    build/drc22_seed9/report.json                          pass      90     5      0  55413
    10 runs drew 253 of the die's 450 windows, 197 never

    windows          die  drawn  never  draws per window
    beside a macro   220     74    146              0.78
    elsewhere        230    179     51              3.17

No draw has a judged marker. The last three draws added 8, 6 and 5 windows, so the stop rule (three draws
in a row adding at most two each) was not met, and the draws were stopped to land this release. A window
beside a macro (within 10 um of one) is drawn a quarter as often as one elsewhere, so 146 of the 197 windows
never drawn lie beside a macro, where the router's pin access is densest. Release 2.1's ten seed draws gave
0.83 and 3.12 draws per window in the same classes.

Later draws on the same layout, laid out again equal to the manifest, took seeds 10 to 24 after the default
draw and seeds 1 to 9 drawn again (runs/2026-12-21-drc-windows-2.2.rst): seeds 22, 23 and 24 added 2, 1 and
2 windows, so the stop rule was met with 321 of the 450 windows drawn, 129 never, and no judged marker in
any of the 25 draws. A window beside a macro was drawn 2.04 times against 7.83 elsewhere, and 93 of the 129
windows never drawn lie beside a macro.

Not run or not met
------------------

- ``make check_port_slack`` ran in the record and release runs only, not after each layout of the clock
  structure; ``make check_dropin`` ran after each.
- The spare flops' clock and the clock tree's buffers were not changed for power (Power recovery in the
  cells).
- No layout of G1 and G4 was signed off; G2 to G7 were judged by the flow's reports, ``make clock_report``
  and ``make check_dropin``, and G3 by sign-off's power check.

