Peak rate at four collectors
============================

The room count that the issue port gained in commit 5ffa104 stopped a conflict-free stream in one cycle of
five when ``NUM_COLLECTORS`` is 4, which the architecture allows and no layout uses. The count now takes in the
collector allocated at the edge before from the grants of its slots (commit 15f8e2a), the testbench runs its
peak and workload tests at four and five collectors, and the compact, with six collectors, was laid out again
on the mended RTL. The runs below were made on eight threads unless stated.

.. image:: pictures/2026-12-23-four-collectors.png
   :alt: Routed layout of the compact of commit 15f8e2a

Fault and mend
--------------

Warps 0 to 3 have base 32w and count 32, every row was written before, and ``opr_ready`` is 1 throughout. An
operation is offered at every edge, each reading three different banks and writing nothing. The collector
allocated at the edge before the decision is still requesting its banks in the cycle in which ``iss_ready`` is
set, and the count credited a dispatch at the fourth edge only from collectors that were complete, had their
data in flight or had every slot granted. With four collectors the count found three sure to be free by the
fourth edge where four allocations needed one, so the issue port stopped in one cycle of five. With five and
six collectors the spare ones cover the collector left out.

Mend (commit 15f8e2a):

- ``rf_collector``: ``complete_third``, set where every slot has been granted or is granted in this cycle; such
  a collector completes by the third edge.
- ``rf_dispatch``: ``pool_third``, the collectors complete by the third edge together with every older
  collector of their warp. The fourth edge counts one more dispatch where pool 2 has one left or
  ``pool_third`` has a collector beyond pool 2 (``third_more``).

A first version counted the collectors of ``pool_third`` in a fourth pool count. Its netlist had 52,094 cells,
the issue port's ready was the critical path at synthesis, and its layout left one global-route edge one track
over its adjusted capacity at (216.6, 45.0) um, in the strip under the macros among the banks' write-stage
merge cells. The OR of ``third_more`` replaced it before any other layout was made.

Testbench
---------

``+test=peak`` checks its three rates before the spaced streams, and the spaced streams gain vec4 operations
with an empty-mask operation between each two and single-component operations with a configuration packet of
an idle warp after every seventh. ``make bench_collectors`` builds a copy of the testbench whose ``dut`` sets
``NUM_COLLECTORS`` to 4 and to 5 and runs ``+test=peak +seed=10`` and ``+test=workload +seed=11`` on each; the
twelve runs of the design file take the default of six. ``make bench_collectors_fails`` runs the peak test at
four collectors on an RTL copy patched by ``tests/cases/bench_collectors/no_third_edge.patch``, which holds
``third_more`` at 0, and requires it to fail on its rate.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Run
     - RTL of 5108e93
     - RTL of 15f8e2a
     - Run
   * - Peak at four, vec4, single, mixed
     - 0.8025, 0.8101, 0.8304 (BENCH FAIL)
     - 1.0, 1.0, 1.0
     - ``make bench_collectors``
   * - Peak at five
     - 1.0, 1.0, 1.0
     - 1.0, 1.0, 1.0
     - ``make bench_collectors``
   * - Peak at six
     - 1.0, 1.0, 1.0
     - 1.0, 1.0, 1.0
     - ``+test=peak +seed=10``
   * - Workload at four, five, six (seed 11)
     - 0.6716, 0.7625, 0.8231
     - 0.6966, 0.7832, 0.8276
     - ``make bench_collectors``, ``+test=workload``

On a copy of the testbench at four collectors with the rate check taken out, the RTL of 5108e93 also failed the
spaced vec4 stream with empty-mask operations: components 3 and 4 of one operation came three edges apart
where two are expected. The figures of the RTL of 5108e93 were printed by ``make bench_collectors
BENCH_COLLECTORS_RTL=DIR`` on a copy of its ``rtl/`` with the testbench of 15f8e2a, at four collectors once
for each test, since the target stops at the first failed run; at six they are those of the record run of
9e7a6ce.
All twelve runs of the design file pass on the mended RTL in the two-state simulator.

Layout
------

The compact was laid out from synthesis to GDS by ``make layout views_files THREADS=8``. The netlist grew by
420 cells, so the floorplan starts at 55.1% of the core, and the floorplan check's setting
``start_utilization`` went from 0.54 to 0.55 (its tolerance is one point; the die is fixed and the setting only
feeds the check there). The layout of 9e7a6ce is that of the record run in
runs/2026-12-23-collector-room.rst.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Layout of 9e7a6ce
     - Layout of 15f8e2a
   * - Cells after synthesis
     - 51,794
     - 52,214
   * - Slack at the synthesis estimate
     - not read
     - +2.4 ps, on the issue port's ready through the bank arbiter's grant
   * - Global route
     - 0 edges over, 0 at capacity
     - 0 edges over, 1 at capacity; setup +6.5 ps at SS
   * - Setup at SS, final stage
     - +33.9 ps
     - +11.1 ps
   * - Hold at FF, final stage
     - +9.9 ps
     - +9.9 ps
   * - Detailed route violations
     - 0
     - 0
   * - Macros' lead in the flow's clock report, SS and FF
     - 22.0 and 41.2 ps
     - 29.8 and 45.7 ps
   * - SLVT share
     - 7.5% (5,352 of 70,918)
     - 7.2% (5,005 of 69,256)

``make release_views RELEASE=3.0 RELEASE_SOURCE=15f8e2a`` wrote the views and digests of this layout into
``releases/3.0`` (commit 1e52a3f). Before the record run, ``signoff run --only design,bench,coverage,mutants``
and ``--only slack,electrical`` passed on this build; the latter read setup +21.9 ps at SS and hold +9.5 ps.

Record run
----------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran on a clean clone of commit 1e52a3f from an empty build
folder, from 12:42 to 14:12 UTC (89 min 52 s), beside the CI run of the same commit for its first 17 minutes.
Sign-off of release 1.1 (rebuilt by its ECO) and of the compact passed, and the compact's layout equalled the
digests in ``releases/3.0`` (``rebuilt``, and ``check_views_compact``: all 10 files)::

    SIGNOFF PASS embrasure_rf: 30 passed; not applicable: antenna, levels, faults, record
    PASS  coverage     3 of 3 items passed, 131 s
    PASS  mutants      2 of 2 items passed, 286 s
            note: survivor 1 (all): rtl/rf_collector.sv:122: 'slot_row[i] == al_dst_row' stuck at 0 [...]
            note: survivor 21 (all): rtl/rf_issue.sv:211: 'entry_valid[1] & ~next_config &
                  next_write_mask[c]' stuck at 0 [...], in the logic of u_issue.ahead
    PASS  drc          3 of 3 items passed, 639 s
            note: the deck ran on 79 of the die's 392 windows; --seed draws others
            note: 49385 markers lie in 13 rules that stock blocks break too, and are not judged
    figures: bench_peak_ops_per_cycle=1 bench_peak_single_ops_per_cycle=1 bench_peak_mixed_ops_per_cycle=1
      bench_ops_per_cycle=0.8276 synth_cells=52214 die_area_um2=37604 core_area_um2=36720 cell_area_um2=10311
      wire_length_um=8.0239e+05 power_mw=69.321 period_ns=1 setup_slack_ns=0.021898 hold_slack_ns=0.009537
    SIGNOFF PASS embrasure_rf-compact: 29 passed; not applicable: frozen, antenna, levels, faults, record

Setup is +21.9 ps at SS (TT +140.2, FF +203.0), on the path from ``opr_ready`` to ``u_issue.iss_ready`` at every
corner; hold is +28.5 ps at SS and +9.5 ps at FF. Port skew is 12.1 ps at SS, power 69.32 mW on the workload,
and the static IR drop 0.72% (5.06 mV, VSS). The mutants draw caught 28 of 30, and 20 of 20 in control; the
survivors are the write-after-read compare and the second issue entry's term in the room count, both listed in
doc/plan.rst (Known limitations). Coverage is 100% of 581 lines and 229 of 230 branches, the branch left being
the load of the issue buffer's second entry (``rf_issue.sv:177``). The default DRC draw judged no marker; of its
unjudged markers one lies in a rule that the draws of the layout of 9e7a6ce did not show,
``GATE.ACTIVE.S.4`` at (140.11, 28.51) um.

Release 1.1's 12 scripts passed, and all 36 of the compact's, ``bench_collectors`` and ``bench_collectors_fails``
among them; the scripts after sign-off passed (6 of 6), and release 2.2's drop-in and pin map scripts on its
rebuild (3 of 3). From the compact's scripts:

- ``check_layout``: SLVT share 5,005 of 69,256 cells (7.2%), 16 scan chains of 723 to 724 flops, the 1,428
  reserved M7 tracks free; the clock report reads the macros 29.8 ps (SS) and 45.7 ps (FF) ahead of the
  registers' mean, within the derived 50 ps.
- ``region_budget``: south strip 51.9% full (52.8% on the layout of 9e7a6ce).
- ``check_port_slack``: no port reads more than +0.4 ps more slack with the views than in sign-off.
- ``check_models``: models within 5.5 ps (setup, limit 18) and 3.4 ps (hold, limit 13) of the netlist. In the
  check's top, whose clock driver is a BUFx12f where the views' constraints count the input budgets from an
  arrival measured with sign-off's BUFx4 driver on ``clk``, every input group reads 20 to 30 ps less setup
  than in sign-off: ``opr_ready`` reads -7.9 ps with the model and -2.4 ps with the netlist, against +21.9 ps
  in sign-off and +22.3 ps with the views in sign-off's surroundings. The check's SS netlist script, run once
  by hand on this build with a BUFx4 on ``clk`` in place of the BUFx12f, gave +22.3 ps at ``opr_ready`` and
  each group's figure of ``check_port_slack``'s views (issue inputs +86.9, load/store +52.0), so the clock
  driver makes the whole difference.
- Power with held read data is 68.67 mW against 69.32 mW on the macro model's data.

DRC draws
---------

The draws of the layout of 9e7a6ce (runs/2026-12-23-drc-windows-3.0.rst) do not apply to this layout. Each
draw ran on the record run's build as ``signoff run signoff/embrasure_rf-compact.toml --only drc --seed N -j 3
--out build/drc_N``, four at a time from 14:31 UTC, and took 898 to 1,079 s; the record run's own draw counts as
the first. Seeds 29, 30 and 31 added 1, 2 and 0 windows, which met the stop rule (each of the last three draws
adds at most two windows) at 32 draws. Seed 32 had been started beside them and added 1 (308 windows in 33
draws); seeds 33 to 36 were stopped. The counts below are of the 32 draws to the rule::

    make drc_windows DRC_WINDOWS_DEF=build/pnr/final.def \
      DRC_WINDOWS_REPORTS="build/signoff/embrasure_rf-compact/report.json build/drc_1/report.json ... build/drc_31/report.json"

    32 runs drew 307 of the die's 392 windows, 85 never
    0 of 32 runs have judged markers
    stop rule (each of the last 3 runs adds at most 2 windows): met, the last 3 added 1, 2, 0

    windows          die  drawn  never  draws per window
    beside a macro   220    135     85              2.35
    elsewhere        172    172      0             11.70

The draws of each window, row 13 at the top and column 0 at the left (. never, 1 to 9, + ten or more; the
macros fill rows 4 to 13 of columns 0 to 10 and 17 to 27)::

      13  ..111..2111758++++2.....11..
      12  .1112.12..3++++++9.1..11....
      11  .......1129++9++9+.1.1121...
      10  .4....12123+8++++7.21..1..1.
       9  1.1.1..1..8++++++72.22.111..
       8  ..1...12.44++9+++73.222..11.
       7  .1.12234.2+38++7624111.31...
       6  ...1.1.2..97++++582..111..11
       5  1111332.116+++++797213121.11
       4  ++9+9++8++9+++++++7+8++66+++
       3  ++++++8+++8++++++++++++8+++8
       2  ++++++++++++++++++++++++++75
       1  ++++++9++++++++++++++++++896
       0  38+7+9665367+625+788889++777
          0123456789012345678901234567

Every draw passed with no judged marker. Each found 47,161 to 51,462 markers that the command does not judge, in
12 rules in 10 draws and 13 in 22; the thirteenth, ``GATE.ACTIVE.S.4``, is in the record draw and 21 of the
seeds. All 85 windows never drawn lie beside a macro, within 10 um of one of the eight ``fakeram_256x128``.

New windows by draw: record 79, then seeds 1 to 31: 47, 33, 26, 18, 13, 6, 7, 7, 4, 5, 4, 3, 3, 2, 9, 4, 5, 1,
5, 1, 4, 2, 2, 3, 3, 2, 1, 5, 1, 2, 0.

CI (``.ci/run``) on a clean clone of 1e52a3f with an empty environment passed its 23 steps in 17 min 16 s,
beside the record run; its function checks caught 28 of 30 mutants, with the same two survivors.

Not run or not met: the release run.
