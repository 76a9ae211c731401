First whole sign-off
====================

The first layout taken to GDS (``make signoff`` on commit 14a4bd4, six collectors, outline as in the
trial placement) ran through every check of the sign-off command in both modes at SS, TT and FF. The
verdict was SIGNOFF FAIL with 27 checks passed and two failed: one DRC marker, and the missing record of
figures.

From the sign-off report::

    PASS  slack        36 of 36 items passed, 1366 s
    PASS  clocks       10 of 10 items passed, 3392 s
    PASS  ir           2 of 2 items passed, 2309 s
    PASS  routing      6 of 6 items passed, 2540 s
    FAIL  drc          3 of 4 items passed, 1519 s
            fail rule/V7.M7.EN.1: 1 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
            at (151.79, 147.66) in embrasure_rf; stock blocks have none
            note: the deck ran on 90 of the die's 450 windows; --seed draws others
    SIGNOFF FAIL embrasure_rf (not signed off): 27 passed; failed: drc, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - +169.3 / +322.0 / +375.3 ps
   * - Hold slack, both modes, SS / TT / FF
     - +34.6 / +22.2 / +12.3 ps
   * - Clock latency at SS, skew, port skew, slew
     - 236 ps, 28.0 ps, 18.7 ps, 34.9 ps
   * - Static IR drop
     - 2.68% (18.8 mV), limit 3%
   * - Power on the workload at SS period
     - 71.5 mW, of which macros 54.2 mW
   * - Placed cells, utilization
     - 77,220 (about 18,800 hold buffers), 51.1%
   * - Router violations, DRC markers judged
     - 0, 1
   * - Coverage, mutants
     - 100% of lines and branches; 29 of 30, 20 of 20 in control logic

The one DRC marker lies at the top end of an M7 power strap at x = 151.792 um. The grid generator
trimmed every VDD strap at the upper edge of the topmost M8 strap (y = 147.68 um), so the V7 cuts there
had no enclosure at the strap's end, and the strap is only as wide as the cut. Every VDD strap ends so;
the deck saw one of them because it ran on 90 of the 450 windows. The fix extends the M7 straps to the
die edge (``-extend_to_boundary``), so every V7 cut lies inside its strap. The record check failed
because ``runs/signoff.csv`` did not exist yet; the next run writes it with ``--record``.

The mutant that survives is the write-after-read stall of the collectors. The hazard models show the
stall is redundant (no counterexample without it), so no test can tell it apart; it is listed as a known
survivor. IR drop takes 2.68% of the 3% that the block and the GPU top share, which leaves the top
0.32%; the integration notes say so.

.. image:: pictures/2026-12-20-first-signoff.png

Not run here: a fault list of the project's own (``[[fault]]``), and the hand-off views against flat
timing at a top.
