Spares of the 1 GHz grade
=========================

The spares of release 1.0 could not take the change of release 1.1 (finding N7). Its patch took 223 of the
504 gates of the 33 um grid, about 13 deep and up to 100 um apart, and setup at SS fell to -762 ps
(runs/2026-12-20-eco-1.1.rst). The grid groups held only simple kinds, two of each complex one, so the
patch was mapped into long chains of small gates drawn from most of the die. The 1 GHz grade (``1000mhz``)
has new base layers, so its spares were placed anew: groups of the kinds that the change took, beside the
control registers where it fell, and spare scan flops, since the old spares had no state.

Runs
----

Every layout was ``make layout LAYOUT_FLOW=full THREADS=8`` in ``build/pnr``. The run before the spares was on
commit 3d0b456, the run with them on commit 7947428. The sign-off run on the layout with spares was::

    signoff run signoff/embrasure_rf-1000mhz.toml --only lock,design,equiv,rtl,structure,gatesim,placement,slack --out build/so_spares

The trial was ``make spare_trial`` on commit b5ad411, on the layout of commit 7947428 (the files it reads did
not change between the two). ``make scan_shift`` and ``make hold_cells`` ran on the final netlist of each
layout. The layout took 2 min 33 s before the spares and 2 min 59 s with them.

Spares
------

``flow/embrasure_rf/spares.tcl`` finds the control groups on the placed registers, once after the first
placement and again after legalization. The flops are added at the first point so that the chains take
them, and every spare takes free sites after legalization::

    spares: 40 spare flops in 10 control groups
    scan: chain 0 of 708 flops
    spares: 964 gates and 40 flops with 1004 tie cells, 10 control groups, 18 hold groups on a 33.0 um grid
    spares: group error at 127.6 84.9 um, beside 33 registers
    spares: group issue0 at 118.3 83.9 um, beside 331 registers
    spares: group collector0 at 149.2 34.3 um, beside 102 registers

.. list-table::
   :header-rows: 1

   * - Group
     - Place (um)
     - Registers
     - Gates
     - Flops
   * - ``error``
     - 127.6, 84.9
     - 33
     - 82
     - 4
   * - ``issue0``, ``issue1``
     - 118.3, 83.9 and 128.7, 115.1
     - 331 and 332
     - 82 each
     - 4 each
   * - ``sequencer0``, ``sequencer1``
     - 136.5, 90.7 and 135.2, 110.6
     - 119 each
     - 82 each
     - 4 each
   * - ``collector0``, ``collector1``
     - 149.2, 34.3 and 147.5, 51.6
     - 102 each
     - 82 each
     - 4 each
   * - ``scoreboard``
     - 165.9, 112.5
     - 1,024
     - 82
     - 4
   * - ``alu_port``, ``ls_port``
     - 144.6, 62.1 and 143.7, 81.0
     - 58 each
     - 82 each
     - 4 each
   * - 18 hold groups
     - grid of 33 um
     -
     - 8 each
     -
   * - Block
     -
     -
     - 964
     - 40

By kind, from the final DEF, the gates are INVx1 176, INVx2 66, AO21x1 60, BUFx2 56, AND3x1 50, AOI21x1
50, OA21x2 50, AO32x1 50, BUFx4 46, AO22x1 40, OAI22x1 40, NAND2x1 30, AND2x2 30, OR2x2 30, NOR2x1 20,
OR3x1 20, AO21x2 20, OAI21x1 20, AOI22x1 20, AO221x1 20, and 10 each of AND4x1, OR4x1, AND5x1, OA211x2,
OA222x2, AO331x1 and OA33x2. The 964 gates are 1.4% of the 68,323 placed cells, and with the 40 SDFHx1
flops and the 1,004 tie cells the spares take 146.9 um2, against 504 gates and 71.4 um2 before.

Scan chains
-----------

The 11,288 flops of the logic and the 40 spare flops make 11,328, so the 16 chains are exactly 708 flops
each, against 705 and 706 before. The spare flops hang on tree leaves (``spare_error_sdfhx1_0`` on
``clknet_leaf_71_clk``)::

    PASS scan flops: 11328 scan flops, 0 plain flops
    PASS scan chains: 16 chains of 708 to 708 flops, 0 flops on no chain
    scan flops 11328, chains 708 to 708 long, 772 cycles shifted
    SCAN SHIFT PASS

Every other rule of ``scripts/check_floorplan`` passed, as did the reserved M7 tracks and the clock report
(``PASS: clock limits met``).

Timing
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (3d0b456)
     - With spares (7947428)
   * - ECO stage, setup at SS
     - +47.1 ps
     - +40.6 ps
   * - ECO stage, hold at SS
     - +25.1 ps
     - +22.2 ps
   * - ECO stage, hold at FF
     - +8.0 ps
     - +8.5 ps
   * - Sign-off slack check, setup at SS and hold at FF
     - +61.6 ps and +6.0 ps (commit 2bf2cdb, not run again)
     - +46.4 ps and +7.1 ps
   * - Placed cells, SLVT share
     - 66,790, 6.8%
     - 68,323, 6.9%
   * - Hold cells (``make hold_cells``)
     - 4,574
     - 4,914

The ECO stage found nothing to fix in either layout::

    eco: nothing to fix, setup SS +40.6 ps, hold SS +22.2 ps, hold FF +8.5 ps

The hold cells of the layout with spares are 2,143 on scan inputs, 1,243 on port inputs, 1,203 on macro
inputs and 325 others, against 1,990, 1,348, 778 and 458 before. The worst setup path is in both layouts from
``gen_collector[2].u_collector.state[4]`` to ``gen_collector[5].u_collector.state[4]``.

Sign-off checks
---------------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 46 s
    PASS  structure    6 of 6 items passed, 51 s
    PASS  equiv        6 of 6 items passed, 119 s
    PASS  rtl          6 of 6 items passed, 295 s
    PASS  gatesim      24 of 24 items passed, 362 s
    PASS  placement    4 of 4 items passed, 430 s
    PASS  slack        36 of 36 items passed, 674 s
    figures: die_area_um2=44240 core_area_um2=43282 cell_area_um2=10254 period_ns=1 setup_slack_ns=0.046393 hold_slack_ns=0.007087

No entry of the configuration was added. The equivalence and RTL checks compare with ``scan_en`` at 0,
where the spare flops drive nothing but the next scan input.

Trial
-----

``make spare_trial`` puts release 1.0's function onto the grade's spares, on a copy of the final database
in ``build/spare_trial``. It synthesizes ``rtl/rf_issue.sv`` of commit fa099b2 with the grade's other RTL and
constraints, and runs ``scripts/eco_patch`` with the grade's final netlist as the start and that netlist as
the target, with the pairs of ``flow/embrasure_rf/eco_registers.txt`` reversed. The patch is mapped at
300 ps onto the kinds of the control groups, and the patch stage places it with ``PATCH_CELLS=spares``.
Slacks are on the extracted wires. ``build/spare_trial/figures.txt``::

    registers: 11288 in the new netlist, 11328 routed, 33 changed, 40 routed registers unused
    patch: 47 cells of the new netlist, 58 routed nets read, 26 routed nets whose loads move
    mapped: 62 gates, 5 deep
    mapped kinds: INVx1 14, AO32x1 12, AO22x1 5, OR3x1 4, AO21x1 4, OR2x2 3, OA222x2 3, OA33x2 3, INVx2 2, AND2x2 2, NOR2x1 2, AO221x1 1, AO21x2 1, AND3x1 1, OR4x1 1, OA211x2 1, OA21x2 1, NAND2x1 1, AOI21x1 1
    patch stage: finished
    before: setup SS +40.6 ps, hold FF +8.5 ps, hold SS +21.6 ps
    after: setup SS +30.3 ps, hold FF +8.5 ps, hold SS +21.5 ps
    router violations 0, antenna violations 0
    nets rerouted 208
    spares taken: 62
    groups used: error 37, issue0 7, sequencer0 17, sequencer1 1
    spare to spare: 83 links, median 5.0 um, longest 23.7 um (spare_issue0_oa222x2_0 to spare_sequencer0_ao21x1_5)
    spares within x 116.0 to 138.9 um, y 81.7 to 110.0 um
    worst setup path: u_sequencer.al_dst_word[14]$_DFF_P_ to u_issue.allocate_flag$_SDFFE_PP0P_, slack 30.3 ps, 3 spares on it, 6.9 um from the first to the last

The same change on release 1.0's grid spares took 223 gates, 13 deep, up to 100 um apart, at -762 ps. Here
it took 62 of the 964 gates from four groups, 5 deep and within 23 x 28 um, and the grade keeps 30.3 ps of
setup at SS. The patch stage takes for each gate the free spare nearest its ideal place, and the patch
needs twelve AO32x1 and three each of OA222x2 and OA33x2 against five, one and one in a group, so 25 gates
came from the neighbouring groups ``issue0``, ``sequencer0`` and ``sequencer1``.

The ECO stage in its metal-only mode was then run by hand on the trial's patched database, with a hold margin
of 10 ps in place of 5 so that it had misses to mend, by the router's command line of ``PNR_RUN``
(``tools/pnr.mk``)::

    env PNR_DIR=build/spare_trial/pnr PNR_SDC=constraints/embrasure_rf_flow.sdc ECO_INPUT=4_patch ECO_METAL_ONLY=1 \
      ECO_HOLD_MARGIN=10 $PNR_RUN flow/embrasure_rf/eco.tcl

It mended 21 hold misses at FF with 21 spare buffers, 18 of the hold groups and 3 of the control groups, and
routed them clean::

    before: setup SS +30.3 ps, hold SS +22.2 ps, hold FF +8.5 ps
    after: setup SS +30.3 ps, hold SS +22.0 ps, hold FF +10.1 ps
    router violations 0, antenna violations 0

Not run or not checked
----------------------

- No whole sign-off run, and none of its layout, DRC, power or views checks, on the layout with spares.
- The sign-off figures before the spares are from the message of commit 2bf2cdb, whose flow files commit
  3d0b456 keeps. They were not measured again.
- The trial's patched netlist was not proved equal to release 1.0's RTL. ``scripts/eco_patch`` checks it on
  4,096 random states only, and no sign-off check ran on the trial.
- No spare flop was taken into use in the trial, since the change needs no new register.
- ``make equiv`` and the views were not run on the layout with spares. ``make check_place`` passed on its
  placed database (``placed design checks pass``).
