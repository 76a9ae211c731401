Second whole sign-off
=====================

``make signoff SIGNOFF_ARGS=--record`` rebuilt the layout from the frozen RTL (commit 47fd62b) with the
M7 straps ended at the core edge (commit 2bb94e4), ran the project's twelve scripts and then the whole
sign-off command in both modes at SS, TT and FF. The verdict was SIGNOFF PASS, and all twelve scripts
passed.

The fix of the first sign-off's DRC marker took two tries. Drawing the M7 straps to the die edge
enclosed every V7 cut, but the abstract then carried M7 supply pins at the strap ends, which the
abstract check refused (``FAIL supply_pins: VDD on M7; VSS on M7``). The straps are now drawn to the die
edge and cut back to the core, and their end pins are removed. The intermediate layout was not taken
through sign-off.

From the sign-off report::

    PASS  slack        36 of 36 items passed, 1287 s
    PASS  drc          3 of 3 items passed, 1355 s
            note: the deck ran on 90 of the die's 450 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 1830 s
            note: static, with ideal supplies: VDD over its 13 pin shapes on M9; VSS over its 14 pin shapes on M9
    PASS  routing      6 of 6 items passed, 2180 s
    PASS  clocks       10 of 10 items passed, 3373 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS embrasure_rf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

From the project's scripts::

    scan chains: 16 passed, 0 failed
    PASS: 0 shapes on or within spacing of a reserved M7 track
    PASS SLVT share: 289 of 77220 cells (0.4%, at most 25%)
    scripts: 12 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - First sign-off
     - Second sign-off
   * - DRC markers judged
     - 1 (V7.M7.EN.1)
     - 0
   * - Setup slack, func, SS / TT / FF
     - +169.3 / +322.0 / +375.3 ps
     - +169.3 / +322.0 / +375.3 ps
   * - Hold slack, SS / FF
     - +34.6 / +12.3 ps
     - +34.6 / +12.3 ps
   * - Clock latency at SS, skew, port skew
     - 236, 28.0, 18.7 ps
     - 236, 28.0, 18.7 ps
   * - Static IR drop
     - 2.68%
     - 2.68% (18.8 mV)
   * - Power on the workload
     - 71.5 mW
     - 71.5 mW (macros 54.2 mW)
   * - Placed cells, utilization
     - 77,220, 51.1%
     - 77,220, 51.1%

Cells, wires and timing did not move, because only the ends of the M7 power straps changed. The DRC deck
ran on 90 of the 450 windows, as in every whole run; other windows were not checked. Antenna is not
applicable, because ASAP7 has no antenna rules. The macro has no layout in the kit, so DRC and LVS take it
as its LEF, and its power and timing rest on a typical-only view: those figures are estimates.

.. image:: pictures/2026-12-20-second-signoff.png
