Synthesis sweep over the collector count
========================================

The first synthesis of the full RTL was run at the slow corner (SS, 0.63 V, 100 C) with LVT and SLVT
cells and the functional constraints, at 4, 5 and 6 collectors (``make synth`` with
``SYNTH_PARAMS=NUM_COLLECTORS=n``). The plan sets ``NUM_COLLECTORS`` to the count nearest 50,000 cells
among those whose sustained workload reaches 0.6 component operations per cycle.

.. list-table::
   :header-rows: 1

   * - Collectors
     - Cells
     - Flops
     - Cell area (um2)
     - SLVT cells
     - Workload (ops/cycle)
   * - 4
     - 41,299
     - 9,459
     - 6,369
     - 0.06%
     - 0.739
   * - 5
     - 45,258
     - 10,367
     - 7,055
     - 0.09%
     - not run
   * - 6
     - 50,245
     - 11,277
     - 7,839
     - 0.06%
     - 0.859

Cell counts exclude the eight macros (11,008 um2 by their Liberty area). Six collectors lie nearest
50,000 cells and reach the goal, so ``NUM_COLLECTORS`` is 6. The workload figures come from the
testbench run ``+test=workload`` under ``signoff run --only lock,design,bench,coverage,mutants``; the
peak run gives 1.0 component operation per cycle at both counts. Five collectors were not simulated,
because the rule picks six whatever five would give.

The flop count at six collectors is 11,277, against about 9,700 in the plan's area budget. The plan
left out the second output buffer entry and the skid entries of the write-back ports.

Synthesis reports a layout estimate just above zero slack at every count, because it spends spare time
on area. The longest cones (about 25 cells) run from a write-back port register through the
configuration table and the row adder to the pending lookup, and through the arbiter's oldest-first
choice into the slot state.
