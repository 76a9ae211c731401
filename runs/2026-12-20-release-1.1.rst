Release 1.1
===========

Release 1.1 is commit cdaa955. It bounds the wait of reports on the error port (finding N7, RTL commit
964e27e), made as a change on the release 1.0 layout with every cell of that layout in place
(runs/2026-12-20-eco-1.1.rst).

Two whole runs were made, each from a clone with an empty build folder. The record run, on commit 95e20dd,
ran ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` and wrote ``runs/signoff.csv``, which commit cdaa955
holds. The release run, on a fresh clone of commit cdaa955, ran ``make signoff THREADS=8
SIGNOFF_ARGS=--release``, under which every check runs, nothing may stand open, and the figures are
compared with the record. Both runs rebuilt release 1.0 from commit fa099b2 and found its DEF, GDS and
views equal to the released ones before making the change. The two runs' final DEF files have the same
SHA-256 (28d0819e...c3359), which ``releases/1.1/manifest.sha256`` also gives.

From the record run's sign-off report::

    PASS  rebuilt      5 of 5 items passed, 4 s
    PASS  mutants      2 of 2 items passed, 411 s
    PASS  frozen       10 of 10 items passed, 437 s
    PASS  gatesim      24 of 24 items passed, 460 s
    PASS  rtl          6 of 6 items passed, 510 s
    PASS  slack        36 of 36 items passed, 938 s
    PASS  drc          3 of 3 items passed, 1009 s
    PASS  ir           2 of 2 items passed, 1320 s
    SIGNOFF PASS embrasure_rf: 30 passed; not applicable: antenna, levels, faults, record

From the release run's sign-off report, which compared 18 figures with the record::

    PASS  rebuilt      5 of 5 items passed, 2 s
    PASS  frozen       10 of 10 items passed, 475 s
    PASS  gatesim      24 of 24 items passed, 498 s
    PASS  slack        36 of 36 items passed, 867 s
    PASS  drc          3 of 3 items passed, 1198 s
    PASS  ir           2 of 2 items passed, 1710 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS embrasure_rf: 31 passed; not applicable: antenna, levels, faults

The project's 25 scripts ran beside the sign-off command in both runs and all passed
(``scripts: 25 passed, 0 failed``), among them the views against ``releases/1.1/manifest.sha256``, the ECO
repair case on the rebuilt release 1.0 database (five spares taken, 15 nets routed again, no violation)
and the bad cases of the patch finder, the views check and the DRC window list. The record run took 46
minutes and the release run 54 minutes on eight threads, the latter beside DRC draws of another run.

Release 1.0 and release 1.1
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup slack at SS, func
     - +107.4 ps
     - +107.5 ps
   * - Setup slack at SS, shift
     - +6,508.1 ps
     - +6,507.0 ps
   * - Hold slack at FF, func and shift
     - +7.6 ps
     - +7.6 ps
   * - Hold slack at SS, func and shift
     - +18.9 ps
     - +17.8 ps
   * - Cells placed
     - 65,189
     - 65,340
   * - Cells changed by the change
     - none
     - 151 added, none removed, resized or moved; 541 fill cells removed under them
   * - Nets routed again
     - none
     - 304 (sign-off's count)
   * - Spare gates left
     - 504
     - 504: 36 each of INVx1, INVx2, INVx4, AOI21, OAI21, AOI22, OAI22 and AO22, 36 each of BUFx2 and
       BUFx4, 72 each of NAND2 and NOR2
   * - Static IR drop, VSS and VDD
     - 0.77% (5.38 mV) and 0.67% (4.69 mV)
     - 0.77% (5.38 mV) and 0.67% (4.69 mV)
   * - Power on the workload
     - 71.9 mW
     - 71.9 mW
   * - Synthesized cells
     - 50,897
     - 50,532
   * - Utilization of the core
     - 49.4%
     - 49.5%
   * - Workload, component operations per cycle
     - 0.8658
     - 0.8658
   * - Peak rate, vec4, single and mixed
     - 1.0, 1.0, 1.0
     - 1.0, 1.0, 1.0
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - Mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - DRC
     - 0 judged markers; 234 of 450 windows drawn over seven draws
     - 0 judged markers; 314 of 450 windows drawn over 21 draws (runs/2026-12-20-drc-windows-1.1.rst)

The release 1.0 figures are those of its release run (runs/2026-12-20-release-1.0.rst). The setup slack
at SS in shift mode is that of the 100 MHz shift clock. The synthesized netlist of release
1.1 has 365 fewer cells than that of release 1.0. It is the changed RTL synthesized afresh, which is what
sign-off's equiv check compares with the layout, and it is not laid out: the layout keeps the netlist of
release 1.0 with the patch.

Open
----

Nothing is open in sign-off. Release 1.1 is not a metal-only release: the patch stands on 151 new cells,
since on the spare gates it missed the clock by 762 ps at SS (runs/2026-12-20-eco-1.1.rst).
136 of the die's 450 DRC windows were never drawn on this layout, 94 of them over the macros
(runs/2026-12-20-drc-windows-1.1.rst).
The macro has no layout in the kit, so DRC and LVS take it as its LEF, and its timing, power and IR figures
rest on a typical-only view.

.. image:: pictures/2026-12-20-release-1.1.png
