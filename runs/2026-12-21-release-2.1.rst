Release 2.1
===========

Release 2.1 is the 1 GHz speed grade laid out again on the pins of release 1.1 (runs/2026-12-21-grade-pin-map.rst).
``make signoff`` rebuilds release 1.1 by its ECO and the grade by the full flow from a clean checkout, runs
sign-off with the project's scripts on each, and then ``make check_port_slack`` with its bad case on the
grade's finished sign-off run.

The record run ran ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean clone of commit d2102e2 whose
``build/`` was an empty folder outside the checkout (97 min), and wrote ``runs/signoff.csv`` with the
figures of both configurations. The release run then ran ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` on a fresh clone of
commit da8242d, release 2.1, which holds that record, with the release bars: nothing may stand open and the
figures are compared with the record. Both runs gave SIGNOFF PASS for both configurations.

Record run
----------

Release 1.1, ``signoff/embrasure_rf.toml``, on its ECO build::

    PASS  rebuilt      5 of 5 items passed, 3 s
    PASS  frozen       10 of 10 items passed, 458 s
    PASS  slack        36 of 36 items passed, 688 s
    PASS  drc          3 of 3 items passed, 993 s
    SIGNOFF PASS embrasure_rf: 30 passed; not applicable: antenna, levels, faults, record
    scripts: 12 passed, 0 failed

Every figure of release 1.1 equals that of its earlier record. ``make equiv11`` now runs three proofs, and
``make equiv11_fails`` ends each bad case in a decided verdict::

    equiv11 fails the bad case missing (exit 1) as expected
    equiv11 fails the bad case swapped (exit 1) as expected
    equiv11 fails the bad case gate (exit 1) as expected

The gate case ends not equivalent at ``u_issue.lost_flag[0]:data``, whose next state ``eco_124`` forms, and
the swapped case at ``u_issue.config_lost_flag:data``. Each takes about 15 s, where the undecided runs took
about ten minutes.

The grade, ``signoff/embrasure_rf-1000mhz.toml``, on ``build/pnr``::

    PASS  rebuilt      6 of 6 items passed, 4 s
    PASS  equiv        6 of 6 items passed, 195 s
    PASS  slack        36 of 36 items passed, 616 s
    PASS  drc          3 of 3 items passed, 826 s
    PASS  ir           2 of 2 items passed, 1224 s
    PASS  sdc          20 of 20 items passed, 2006 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS embrasure_rf-1000mhz: 29 passed; not applicable: frozen, antenna, levels, faults, record

The six ``rebuilt`` items are release 1.1's abstract and the five views of ``releases/2.1`` against those
just built, so the grade's abstract equals release 1.1's byte for byte. Of the grade's 30 scripts, 29
passed and one failed (``scripts: 29 passed, 1 failed``). ``make eco_repair`` ran the ECO stage metal-only
with a hold margin of 10 ps on the grade's routed layout, where 31 endpoints miss it, and stopped::

    not repaired:
      gen_bank[0].u_bank.u_sram_hi.u_macro/wd_in[72] +7.6 ps at FF, hold with no free spare buffer or inverter pair within 66 um

The pin lies 60 um up the east macro's edge, beside a channel that holds no spares, and its driver, an
inverter in that channel, about 84 um from the nearest spare buffer. The ECO stage now measures a miss's reach from
the driver as well as from the load, and gives a macro pin twice the reach (commit bfbf56a), since its inputs
have over 250 ps of setup slack at SS. On the same layout the case then took 31 spares and rerouted 93 nets
with no miss left, and the working layout's ECO stage wrote the same database as before.

After both, ``make check_port_slack`` compared flat timing of the handed-off netlist, SPEF and constraints with
sign-off's port slack on the grade's run, and its bad case failed at the listed port::

    issue_inputs       setup    103     60.2     61.5        none                                -1.3  iss_src1[0]
    operand_outputs    setup    801    277.0    275.7        +1.3  opr_warp[0]                   none
    issue_inputs       hold     103     15.9     17.3        none                                -1.4  iss_lane_mask[6]
    operand_outputs    hold     801     63.2     61.8        +1.4  opr_tag[7]                    none
    PASS: no port reads more than 3.0 ps more slack with the views than in sign-off
    FAIL alu_inputs setup alu_wb_data[17]: 160.7 ps with the views, 151.9 ps in sign-off, +8.7 ps optimistic, more than 3.0
    check_port_slack failed the early input at the listed port
    scripts: 2 passed, 0 failed

The views read sign-off's parasitics, and the remaining 1.3 to 1.4 ps, the same for every port of a
direction, is the difference between the registers nearest the mean from which the views and sign-off count
the budgets. ``make signoff`` ended with exit status 1 for the failed ECO repair case.

Release run
-----------

The fresh clone of commit da8242d, with an empty build folder outside the checkout::

    SIGNOFF PASS embrasure_rf: 31 passed; not applicable: antenna, levels, faults
    scripts: 12 passed, 0 failed
    PASS  rebuilt      6 of 6 items passed, 4 s
    PASS  slack        36 of 36 items passed, 818 s
    PASS  drc          3 of 3 items passed, 991 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS embrasure_rf-1000mhz: 30 passed; not applicable: frozen, antenna, levels, faults
    scripts: 30 passed, 0 failed

Every figure of both configurations equals the record's, the grade's final DEF has the digest of
``releases/2.1/manifest.sha256`` (516caee4...5b259), and the ECO repair case passed::

    PASS: build/eco_repair/metal/reports/4_eco_changes.rpt shows 31 spares taken, 93 nets rerouted, no miss left and no violation

After both, ``make check_port_slack`` passed with the record's figures (largest optimistic difference +1.4
ps, hold at FF) and its bad case failed at ``alu_wb_data[17]`` as listed (``scripts: 2 passed, 0 failed``).
The run took 104 min and ``make signoff`` ended with exit status 0.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 2.0 (record of 0ed50de)
     - Release 2.1 (record of d2102e2)
     - Release 1.1 (record of d2102e2)
   * - Signal pins at release 1.1's places
     - 34 of 1,509
     - 1,509 of 1,509
     - 1,509 of 1,509
   * - Setup at SS, TT, FF
     - +46.4, +163.4, +226.0 ps
     - +61.5, +168.1, +213.7 ps
     - +107.5, +292.2, +364.8 ps (at 1,176 ps)
   * - Hold at SS and FF, both modes
     - +22.2, +7.1 ps
     - +23.7, +4.8 ps
     - +17.8, +7.6 ps
   * - Port skew
     - 13.4 ps
     - 18.8 ps
     - 18.2 ps
   * - ``max_clock_tree_path`` at SS, FF (0 to 50 ps slew)
     - 250.4 to 274.8, 161.5 to 182.1 ps
     - 231.6 to 246.4, 146.2 to 162.6 ps
     - 234.7 to 249.2, 150.5 to 166.7 ps
   * - Worst input hold at FF in one top against release 1.1 (``make check_dropin``)
     - -10.9 ps (issue inputs)
     - +2.2 ps (issue inputs), every group at or above release 1.1 less 3 ps
     -
   * - SLVT share
     - 6.9% (4,742 of 68,323)
     - 6.0% (4,078 of 67,950)
     - 0.3% (192 of 65,340)
   * - Placed cells, utilization of the core
     - 68,323, 50.1%
     - 67,950, 50.0%
     - 65,340, 49.5%
   * - Flops, clock gates, clock tree buffers
     - 11,288 and 40 spare flops, 271, 715
     - 11,288 and 40 spare flops, 271, 597
     - 11,288, 271, 586
   * - Logic gates, buffers and inverters
     - 35,263, 13,864
     - 35,554, 13,603
     - 34,899, 12,636
   * - Hold cells (scan, port, macro, other)
     - 4,914 (2,143, 1,243, 1,203, 325)
     - 4,629 (2,348, 1,355, 702, 224)
     - 4,652 (1,787, 1,184, 1,518, 163)
   * - Spare cells
     - 964 gates, 40 flops
     - 964 gates, 40 flops
     - 504 gates
   * - Power on the workload (TT)
     - 79.1 mW
     - 78.7 mW
     - 71.9 mW
   * - IR drop, worst rail
     - 0.82% (5.7 mV)
     - 0.82% (5.7 mV)
     - 0.77% (5.4 mV)
   * - Utilization
     - 50.1%
     - 50.0%
     - 49.5%
   * - DRC windows drawn
     - 258 of 450 in 10 draws
     - 264 of 450 in 11 draws, 186 never
     - 314 of 450 in 21 draws

Path classes at SS, ``make path_classes`` on the hand-off SPEF, which equals sign-off's (release 2.0's on
sign-off's SPEF of its release run):

.. list-table::
   :header-rows: 1

   * - Class
     - Release 2.0
     - Release 2.1
   * - Arbiter compare and grant
     - +73.8
     - +86.3
   * - Write-back check
     - +80.3
     - +74.1
   * - Allocation
     - +56.0
     - +77.1
   * - Dispatch selection
     - +87.5
     - +135.7
   * - ``opr_ready`` into clock gates
     - +103.1
     - +70.9
   * - Forwarding into lane gates
     - +126.8
     - +129.3
   * - Issue inputs
     - +46.4
     - +61.5
   * - ALU write-back inputs
     - +124.9
     - +99.1
   * - Load/store write-back inputs
     - +99.2
     - +77.1
   * - Ready outputs
     - +162.1
     - +179.7
   * - Operand outputs
     - +270.2
     - +275.7

The spare trial of the record run (the N7 change mapped in reverse onto the spares of the routed grade)
took 62 spares in the error, issue and sequencer groups and left setup at SS at +52.4 ps and hold at
+7.6 ps at FF and +24.2 ps at SS, the same as before it.

DRC windows
-----------

The record run's grade drew 90 of the die's 450 windows. Further draws with ``--seed`` (``signoff run
signoff/embrasure_rf-1000mhz.toml --only drc --seed N -j 4``, 19 to 24 minutes each) on the same layout,
built in ``build/pnr`` with eight threads and equal to the released DEF, ran beside the record and release
runs. ``scripts/drc_windows`` on the record run's report (``record`` is that run's clone) and seeds 1 to 10::

    run                                                         check  drawn   new judged  stock
    record/build/signoff/embrasure_rf-1000mhz/report.json       pass      90    90      0  56450
    build/drc21_seed1/report.json                               pass      90    48      0  56879
    build/drc21_seed2/report.json                               pass      90    36      0  58547
    build/drc21_seed3/report.json                               pass      90    27      0  56327
    build/drc21_seed4/report.json                               pass      90    13      0  57266
    build/drc21_seed5/report.json                               pass      90    12      0  57236
    build/drc21_seed6/report.json                               pass      90    11      0  58170
    build/drc21_seed7/report.json                               pass      90     5      0  59798
    build/drc21_seed8/report.json                               pass      90     6      0  56832
    build/drc21_seed9/report.json                               pass      90     9      0  56462
    build/drc21_seed10/report.json                              pass      90     7      0  56326
    11 runs drew 264 of the die's 450 windows, 186 never
    0 of 11 runs have judged markers

The stop rule, three draws in a row with at most two new windows each, was not met: the last three draws
added 6, 9 and 7 windows, and the draws were stopped to land the release. Of the 186 windows never drawn, 137
lie over a macro or within a channel's width (8.1 um) of one, and 49 elsewhere. The list is in the tool's output of the same command.

Open
----

Nothing is open in sign-off for either configuration, and every project script passed in the release run.
The DRC window union of the grade had not stopped growing after eleven draws, and 186 windows were never
drawn. The macro has no layout in the kit, so DRC and LVS take it as its LEF, and its timing, power and IR
figures rest on a typical-only view.

.. image:: pictures/2026-12-21-release-2.1.png
