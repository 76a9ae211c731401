Sign-off with the write-back hold entry
=======================================

Review case R12 (doc/design_review.rst) showed that a write-back which arrives while the write ahead of it
cannot enter its bank write stage missed the next-cycle forward. The frozen port kept such a write-back in
an entry in front of the port register, and the findings run failed on it::

    BENCH FAIL cycle 5585 test findings seed 1: result r7.0 taken at edge 5579 behind a held write
    reached the operand port at edge 5583, expected 5581

The port now loads every transfer into the port register and moves a write that cannot enter its write
stage into a hold entry behind it (commit 1d45b71, with the reason in its message). The outline, the
constraints and the flow did not change. ``make signoff SIGNOFF_ARGS=--record`` rebuilt the layout from
that RTL, ran the project's twelve scripts and then the whole sign-off command, with the files of commit
6585209. The verdict was SIGNOFF PASS, and all twelve scripts passed.

The first ``make layout`` on the new netlist stopped in the layout checks: the scan chain trace of
``scripts/check_floorplan`` reported 167 flops on no chain, because repair had driven the output of the
scan flop ``u_ls_port.hold_row[7]`` with a CKINVDCx16, and the trace followed only BUF, INV and HB cells.
The trace now follows clock buffers and inverters too (commit 6585209), and the scan shift simulation of
the same netlist passed through all 16 chains.

From the sign-off report::

    PASS  slack        36 of 36 items passed, 1471 s
    PASS  drc          3 of 3 items passed, 1626 s
            note: the deck ran on 90 of the die's 450 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 2346 s
    PASS  routing      6 of 6 items passed, 2513 s
    PASS  clocks       10 of 10 items passed, 3266 s
    SIGNOFF PASS embrasure_rf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup path at SS runs from a collector's slot bank register through the arbiter to another
collector's slot state::

    setup/func/SS: 0.11318 ns, gen_collector[0].u_collector.slot_bank[2]$_DFF_P_/QN to
    gen_collector[2].u_collector.state[3]$_SDFFE_PP0P_/D

.. list-table::
   :header-rows: 1

   * - Figure
     - Second sign-off
     - This run
   * - Synthesized cells
     - 50,245
     - 50,747
   * - Setup slack, func, SS / TT / FF
     - +169.3 / +322.0 / +375.3 ps
     - +113.2 / +303.1 / +378.7 ps
   * - Hold slack, SS / FF
     - +34.6 / +12.3 ps
     - +33.3 / +12.2 ps
   * - Clock latency at SS, skew, port skew
     - 236, 28.0, 18.7 ps
     - 235, 33.8, 17.3 ps
   * - Static IR drop
     - 2.68% (18.8 mV)
     - 2.68% (18.8 mV)
   * - Power on the workload
     - 71.5 mW (macros 54.2 mW)
     - 72.0 mW (macros 54.2 mW)
   * - Placed cells, utilization
     - 77,220, 51.1%
     - 75,727, 50.9%
   * - Workload, peak
     - 0.859, 1.0
     - 0.8675, 1.0
   * - Coverage, mutants
     - 100% / 100%, 29 of 30 and 20 of 20
     - 100% / 100%, 29 of 30 and 20 of 20

Setup slack at SS fell by 56 ps. The hold entry adds row compares to the read hold of every slot and to
the allocation checks, and the worst path now passes through the arbiter's row compare. The path was not
studied further, because it meets the clock with 113 ps to spare. The surviving mutant is the one of the
earlier runs, the redundant write-after-read stall.

Commits f5046a4 and ad4756c later changed only the testbench (the error checker, and directed tests of a
write in a hold entry), and f9d1010 the hazard models. On commit ad4756c the sign-off command was run again
with ``--only lock,design,bench,coverage,mutants`` and with ``--only gatesim,rtl,equiv`` on this layout,
and every one of those checks passed (coverage 100% of lines and branches, mutants 29 of 30 and 20 of 20
with the same survivor, 24 of 24 netlist simulation items). The other checks were not run again, since the
RTL and the flow did not change. The DRC deck ran on 90 of the 450
windows, as in every whole run, and other windows were not checked. The macro has no layout in the kit,
so DRC and LVS take it as its LEF, and its power and timing rest on a typical-only view: those figures
are estimates.

.. image:: pictures/2026-12-20-hold-entry-signoff.png
