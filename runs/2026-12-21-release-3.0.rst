Release 3.0
===========

Release 3.0 is the compact part: the 1 GHz grade of release 2.2 in a die of 274.158 by 137.16 um, laid out
as runs/2026-12-21-compact-outline.rst describes, for a top that floorplans the shader core anew. Its sign-off
configuration is ``signoff/embrasure_rf-compact.toml``. The runs below were made on eight threads.

.. image:: pictures/2026-12-21-compact-outline.png
   :alt: Routed layout of the compact, the layout of releases/3.0

First record run
----------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran on a clean clone of commit 7121e0a with an empty build
folder. It rebuilt release 1.1 by its ECO and the compact by the full flow, and its compact views equalled
those committed in ``releases/3.0``::

    SIGNOFF PASS embrasure_rf: 30 passed; not applicable: antenna, levels, faults, record
    scripts: 11 passed, 1 failed
    PASS  rebuilt      5 of 5 items passed, 4 s
    PASS  slack        36 of 36 items passed, 509 s
    PASS  power        3 of 3 items passed, 1138 s
    PASS  drc          3 of 3 items passed, 1150 s
    PASS  ir           2 of 2 items passed, 1335 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS embrasure_rf-compact: 29 passed; not applicable: frozen, antenna, levels, faults, record
    scripts: 31 passed, 2 failed

The compact passed every check of sign-off with setup +44.5 ps at SS, hold +9.4 ps at FF, 69.94 mW on the
workload against the 71.9 mW goal, IR drop 0.74% and a die of 37,603.5 um2 against the goal of 37,604 um2.
Three scripts failed.

- ``make eco11_check_layout``, on release 1.1's setup, stopped in ``scripts/check_floorplan`` on the pin
  regions, which that setup does not define. The check now takes the regions of release 1.0's pin step for
  such a setup, and a setup that does not evaluate now fails instead of going on (commit 13242e6).
- ``make eco_repair`` left four scan inputs of the west lane slices unrepaired, with no free spare buffer
  within 66 um. It takes the routed layout before the ECO stage and repairs every endpoint under 10 ps of
  hold with the spares alone. The compact's layout has 67 such endpoints against release 2.2's 30, and its
  die fitted 14 hold groups of eight spares on the 33 um grid against release 2.2's 18. ``make
  eco_repair_fails`` failed with it.

The hold groups now stand on a 24 um grid (commit 4258de0). The layout changed with them, so this run's
figures are not the part's record. After the compact's sign-off, ``make check_port_slack`` with its bad case,
``make power_kinds``, ``make bank_occupancy`` and both held read data runs passed, and ``make signoff-22``
laid release 2.2 out from commit 92da288 equal to its manifest (``check_views: 10 of 10 files``) and passed
its drop-in check and the bad cases of its drop-in and pin map checks in that build. The run took 121 minutes.

Second record run
-----------------

The same command ran on a clean clone of commit 175928e, whose ``releases/3.0`` holds the layout with the
24 um grid. It wrote ``runs/signoff.csv``::

    SIGNOFF PASS embrasure_rf: 30 passed; not applicable: antenna, levels, faults, record
    scripts: 12 passed, 0 failed
    PASS  rebuilt      5 of 5 items passed, 4 s
    PASS  slack        36 of 36 items passed, 794 s
    PASS  power        3 of 3 items passed, 806 s
    PASS  drc          3 of 3 items passed, 871 s
    PASS  ir           2 of 2 items passed, 976 s
    PASS  sdc          20 of 20 items passed, 1371 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS embrasure_rf-compact: 29 passed; not applicable: frozen, antenna, levels, faults, record
    scripts: 33 passed, 0 failed

After the compact's sign-off, the six scripts that read it passed (``scripts: 6 passed, 0 failed``): ``make
check_port_slack`` (largest optimistic difference of the views +0.3 ps) with its bad case, ``make
power_kinds``, ``make bank_occupancy``, ``make held_read_power`` (69.40 mW with held read data against 70.08
mW) and ``make held_read_power_11`` (70.36 mW against 71.93 mW). ``make signoff-22`` then laid release 2.2
out from commit 92da288 equal to its manifest and passed its three scripts there::

    check_views: 10 of 10 files as in releases/2.2/manifest.sha256
    == release22-check_dropin
    == release22-check_dropin_fails
    == release22-pin_map_fails
    scripts: 3 passed, 0 failed

The run took 99 minutes. CI (``.ci/run``) passed on a clean clone of the same commit in 6 min 49 s (18
steps).

The compact's goals are the grade's period of 1.0 ns, 70.08 mW against 71.9 mW, IR drop 0.74% against 1.5%
and a die of 37,603.5 um2 against 37,604 um2, with the locked limits' workload of 0.8658 operations a cycle.
``make eco_repair`` took 61 spares with no miss left, and the spare trial mapped the N7 change in reverse onto
69 spares with setup unchanged. Equivalence proved the routed netlist equal to the RTL, and 29 of 30 mutants
were killed, the survivor being the write-after-read stall (doc/plan.rst, Known limitations).

Release 2.2 against release 3.0
-------------------------------

Release 2.2's figures are those of its release run of 92da288, release 3.0's those of the second record run,
both from sign-off's report unless the row names a script.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Release 2.2
     - Release 3.0
   * - Die, core (um)
     - 296.298 x 149.310, 294.138 x 147.150
     - 274.158 x 137.160, 271.998 x 135.000
   * - Die area
     - 44,240 um2
     - 37,604 um2
   * - Utilization of the core (sign-off)
     - 49.8%
     - 58.6%
   * - Density, centre column and south strip (``make region_budget``)
     - 40.4%, 37.1%
     - 49.6%, 51.1%
   * - Global route edges over capacity (route stage)
     - 5, by up to 2 tracks, with the tolerance raised
     - 0
   * - Setup at SS, TT, FF (ps)
     - +50.9, +166.0, +215.6
     - +38.3, +160.9, +209.6
   * - Hold at SS, TT, FF, both modes (ps)
     - +21.6, +13.5, +6.5
     - +21.9, +13.2, +5.8
   * - Clock arrival at SS, FF (ps)
     - 250.8, 144.2
     - 251.4, 155.9
   * - Clock skew, port skew (ps)
     - 20.9, 8.2
     - 27.2, 15.0
   * - Input hold at FF, worst port (``make check_models``): issue, load/store, ALU, ``opr_ready``, scan, ``rst_n`` (ps)
     - +25.1, +31.6, +28.6, +37.5, +24.8, +39.4
     - +27.5, +15.3, +23.3, +38.1, +27.7, +37.7
   * - Power on the workload (mW)
     - 70.14
     - 70.08
   * - Internal, switching, leakage (mW)
     - 24.90, 12.06, 1.18
     - 24.96, 11.94, 1.18
   * - Clock, sequential, combinational, macros (mW)
     - 4.05, 6.90, 9.70, 49.49
     - 3.85, 7.00, 9.72, 49.51
   * - Power by kind (``make power_kinds``): clock tree buffers, register clock gates, hold cells, port
       buffers (mW)
     - 3.06, 0.91, 0.33, 0.92
     - 3.16, 0.62, 0.43, 1.18
   * - Static IR drop
     - 0.78% (5.48 mV)
     - 0.74% (5.15 mV)
   * - Wire length, vias
     - 742,602 um, 858,339
     - 771,013 um, 868,822
   * - Placed cells, SLVT share
     - 67,188, 5.9%
     - 67,787, 6.2%
   * - Cells by kind: sequential, multi-input, inverters, repair buffers and inverters, clock buffers, clock gates
     - 11,328, 32,460, 7,263, 14,199, 540, 279
     - 11,328, 32,461, 7,259, 14,599, 550, 279
   * - Hold cells: scan, port, macro input, other (``make hold_cells``)
     - 2,030, 1,336, 258, 175
     - 2,802, 1,180, 0, 1,344
   * - Spare gates and flops
     - 964 and 40
     - 1,092 and 40
   * - Views against sign-off, largest optimistic difference (``make check_port_slack``)
     - +1.2 ps
     - +0.3 ps
   * - DRC
     - 0 judged markers, 321 of 450 windows in 25 draws
     - 0 judged markers, 270 of 392 windows in 18 draws, stop rule not met

.. list-table:: Worst setup slack at SS by path class (``make path_classes``, ps)
   :header-rows: 1

   * - Class
     - Release 2.2
     - Release 3.0
   * - arbiter_grant
     - +50.9
     - +38.3
   * - write_back_check
     - +71.7
     - +73.3
   * - allocation
     - +59.2
     - +68.1
   * - dispatch_select
     - +118.4
     - +81.1
   * - operand_ready
     - +55.5
     - +65.6
   * - forward_lane_gates
     - +118.8
     - +114.1
   * - macro_to_slot
     - +505.7
     - +485.6
   * - bank_to_macro
     - +359.5
     - +229.8
   * - issue_inputs
     - +61.3
     - +71.2
   * - alu_write_back_inputs
     - +110.6
     - +104.8
   * - ls_write_back_inputs
     - +99.0
     - +71.8
   * - ready_outputs
     - +224.5
     - +233.4
   * - operand_outputs
     - +267.8
     - +188.5

The smaller die did not shorten the wires: the compact has 3.8% more wire and 12.6 ps less setup slack at
SS. The worst class stays the arbiter's grant into the collectors' state. The bank-to-macro and operand output
classes lost 130 and 79 ps and the dispatch class 37 ps, and each keeps at least 81 ps. Their paths were not
read. Power
is 0.06 mW lower, the clock power's 0.20 mW saving, with the register gates at one small size, against more
cells elsewhere. Hold at FF is 0.7 ps lower. The load/store inputs keep 16.3 ps less hold in the top than in
release 2.2, of which the input ports' repair to 20 ps instead of 25 ps (review finding S5) accounts for 5 ps
at most. Macro figures rest on the typical-only view and are estimates.

DRC windows
-----------

The second record run drew 79 of the compact die's 392 windows with its default seed. Further draws ran on
the working checkout, whose layout equals ``releases/3.0`` (``make check_views RELEASE=3.0``), with
``signoff run signoff/embrasure_rf-compact.toml --only drc --seed N -j 3`` (or ``-j 4``), three at a time
beside the record run, 12 to 29 minutes each. Two draws of the third layout, before the spare grid changed,
are not counted. ``make drc_windows`` with ``DRC_WINDOWS_DEF`` on the record run's report and seeds 1 to
17::

    run                                                          check  drawn   new judged  stock
    record run of 175928e                                        pass      79    79      0  50342
    build/drc30_seed1/report.json                                pass      79    48      0  49513
    build/drc30_seed2/report.json                                pass      79    27      0  48816
    build/drc30_seed3/report.json                                pass      79    24      0  50547
    build/drc30_seed4/report.json                                pass      79    17      0  49625
    build/drc30_seed5/report.json                                pass      79    17      0  47523
    build/drc30_seed6/report.json                                pass      79     6      0  51049
    build/drc30_seed7/report.json                                pass      79    10      0  47514
    build/drc30_seed8/report.json                                pass      79     6      0  48293
    build/drc30_seed9/report.json                                pass      79     5      0  48405
    build/drc30_seed10/report.json                               pass      79     5      0  47943
    build/drc30_seed11/report.json                               pass      79     4      0  49171
    build/drc30_seed12/report.json                               pass      79     3      0  46590
    build/drc30_seed13/report.json                               pass      79     4      0  47944
    build/drc30_seed14/report.json                               pass      79     3      0  47541
    build/drc30_seed15/report.json                               pass      79     6      0  47854
    build/drc30_seed16/report.json                               pass      79     2      0  48648
    build/drc30_seed17/report.json                               pass      79     4      0  47046

    18 runs drew 270 of the die's 392 windows, 122 never
    0 of 18 runs have judged markers
    stop rule (each of the last 3 runs adds at most 2 windows): not met, the last 3 added 6, 2, 4

No draw had a judged marker. A window beside a macro was drawn 1.25 times on average against 6.67
elsewhere, and all 122 windows never drawn lie beside a macro. The stop rule is not met.

Not done
--------

The release run of release 3.0 has not been made, and the DRC draws have not met the stop rule.
