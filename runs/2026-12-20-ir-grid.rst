Power grid for the shared IR budget
===================================

The GPU top shares the 3% static IR drop budget with the block, and its grid from the bumps to the block's
M9 pins needs about half of it at the block's power density (doc/plan.rst, Static IR drop). The block's
drop from its M9 pins to the cells is now bounded at 1.5% by a goal in ``signoff/embrasure_rf.toml``
(commit 58822d3). The layout of runs/2026-12-20-hold-entry-signoff.rst read 2.68% on VDD, so the grid was
changed. Each figure below comes from ``signoff run signoff/embrasure_rf.toml --only power,ir --out
build/signoff_ir_NAME`` on the layout named in its column, with ``goals`` added for the last one.

The first run (``base``) was made on the hold-entry layout as ``make layout THREADS=4`` built it on commit
e679987. It gave 2.68% (18.8 mV) on VDD and 1.35% (9.5 mV) on VSS, both worst at the macro of bank 0
on the east edge. To split the drop by layer, a resistive model of the grid was rebuilt from the run's
``ir/VDD.current.csv`` and ``ir/VSS.current.csv`` with the kit's sheet and cut resistances, and the path of
the largest current was followed from each worst load up to M9. The model gave the worst drop of each run
within 0.15 mV of the sign-off figure (18.82 against 18.78 mV here). It was run outside the repository. The
model is not in the repository, so the figures below that come from it cannot be made again. On
the path to the worst VDD load, M5 took 7.0 mV, M7 5.4 mV, the macro's M4 pins 2.3 mV and M8 1.3 mV, and
every other step less than 1 mV. Cells in the macro channels near the north edge lost 11.1 mV in M7 alone.

The cause was the placement of the upper straps. The VDD M8 straps lay 2.2 um off every VDD M6 strap, so
the current from M8 ran up to 10.8 um along the 32 nm M7 straps (12.5 ohm per um) before it reached M6. No
VDD M9 strap came within 18 um of the east edge, so the macros there were fed along M8 and then down long
M7 and M5 runs. The VSS M8 straps happened to lie over every fourth VSS M6 strap, and VSS read half the drop.

Three grids were tried. Grid A (commit f8940de) lays an M8 strap over every M6 strap of the same net, so that
V7 stacks on V6 at every M7 crossing and no current runs along M7, and spreads 27 VDD and 28 VSS M9 straps
evenly at 10.8 um a net. Grid B, not committed, puts M8 over every second M6 strap (10.8 um a net) to see what
the M8 density buys. Grid C (commit 46ddcb6) is grid A with M6 straps of 0.16 um instead of 0.288 um, since M6
now only joins the stacked cuts to M5. M8 and M9 carry no signals, so grids A and B leave the signal tracks of
M2 to M7 unchanged (the global router's resources of M3 to M7 were equal to the last track). Each changed
floorplan still moved the placement, and with it the global route. Grid C returns 6.1% of the M6 tracks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Hold-entry grid
     - Grid A
     - Grid B
     - Grid C
   * - M6, M8, M9 straps (width, pitch a net, um)
     - 0.288 / 5.4, 1.6 / 21.6, 1.6 / 21.6
     - 0.288 / 5.4, 1.6 / 5.4, 1.6 / 10.8
     - 0.288 / 5.4, 1.6 / 10.8, 1.6 / 10.8
     - 0.16 / 5.4, 1.6 / 5.4, 1.6 / 10.8
   * - IR drop VDD
     - 2.68% (18.8 mV)
     - 0.49% (3.45 mV)
     - 0.65% (4.55 mV)
     - 0.67% (4.68 mV)
   * - IR drop VSS
     - 1.35% (9.48 mV)
     - 0.58% (4.09 mV)
     - 0.74% (5.21 mV)
     - 0.77% (5.38 mV)
   * - Power on the workload
     - 72.0 mW
     - 72.1 mW
     - 72.0 mW
     - 72.1 mW
   * - Global route, edges over capacity (first route, after repair)
     - 0, 0
     - 3, none (3 old markers kept)
     - 7, 2
     - 0, 0
   * - Route stage of ``make layout``
     - passed
     - stopped
     - stopped
     - passed
   * - M7 use in the crossbar, global route and routed
     - 11.9%, 23.6%
     - 11.9%, 23.0%
     - 11.8%, 22.7%
     - 12.1%, 19.0%
   * - M7 use in the centre column, global route and routed
     - 12.5%, 25.8%
     - 12.5%, 25.5%
     - 12.7%, 25.5%
     - 12.5%, 23.5%
   * - Slack after the first global route, setup and hold
     - +59.1, -8.3 ps
     - +40.3, -8.9 ps
     - +50.0, -8.0 ps
     - +57.1, -5.5 ps
   * - Slack of the final layout, setup at SS and hold at FF
     - +86.3, +14.9 ps
     - +72.1, +16.3 ps
     - +83.1, +13.8 ps
     - +73.9, +13.3 ps
   * - Router violations
     - 0
     - 0
     - 0
     - 0

The overflow counts are gcell edges over their adjusted capacity in the route stage's global route and in
its incremental route after repair (``build/pnr/4_route.log``, ``build/pnr/reports/4_congestion*.rpt``). The
M7 use is the signal wire on M7 in the crossbar (x 100.4 to 195.9 um, y 17.6 to 64.2 um) and the centre
column above it, as a share of the block's M7 tracks there less the power straps: from the guides of a
global route of ``3_cts.odb`` with the route stage's settings, and from ``final.def``. The slacks are those
of ``4_route.log`` and ``reports/5_final.rpt``. The placement and the clock tree gave the same slacks in all
four layouts (+119.4 and -13.2 ps after placement, +38.6 and -56.5 ps after the tree).

Grid A stopped the route stage on three gcell edges over the east macro of bank 3, each over by one track,
in its first global route. The incremental route after repair stored no markers of its own and warned that
its report file still held the three old ones, and the stage stops on that file::

    [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks.
    [WARNING GRT-1279] This global route stored no congestion markers. The 3 markers in category "Global
    route" are from an earlier global route; build/pnr/reports/4_congestion_repair.rpt, this route's
    congestion report, holds those old markers.
    Error: route.tcl, 43 route: 3 gcell edges over their adjusted capacity, see
    build/pnr/reports/4_congestion_repair.rpt

Grid B stopped on two edges over the same macro that remained after repair. To measure their drop, both
layouts were routed outside the flow by a copy of ``flow/embrasure_rf/route.tcl`` that reports the edges and
goes on, and finished by ``flow/embrasure_rf/final.tcl``. Those two layouts are not results of the flow.
The stop itself lies in the route stage, which this change leaves alone.

Grid C went through ``make layout THREADS=4`` with no congestion report, no router violation and every
layout check passing, among them the reserved tracks::

    PASS: 0 shapes on or within spacing of a reserved M7 track
    PASS supply on reserved M7 tracks: 55 M7 supply wires, 0 on or within spacing of a reserved track

From its sign-off run (``--only power,ir,goals --out build/signoff_ir_c``)::

    PASS  ir           2 of 2 items passed, 875 s
            pass drop/VDD: 0.66857 % (at most 3), 4.68 mV at gen_bank[3].u_bank.u_sram_hi.u_macro (212.318, 106.128)
            pass drop/VSS: 0.769 % (at most 3), 5.38 mV at gen_bank[0].u_bank.u_sram_hi.u_macro (286.838, 106.128)
            note: static, with ideal supplies: VDD over its 27 pin shapes on M9; VSS over its 28 pin shapes on M9
            pass ir_drop_pct: 0.769 (at most 1.5)

The goals check itself ended in ERROR, because the run measured no ``bench_ops_per_cycle`` or
``die_area_um2`` for the two other goals. Grid C was kept. It meets the 1.5% with half of it to spare and
is the only one of the three that the route stage takes. The denser M8 of grid A bought 1.1 mV on each net
against grid B, and the narrower M6 of grid C cost 1.2 mV on VDD and 1.3 mV on VSS against grid A, in
V6, V5 and M6. In grid C the largest steps left are the M5 straps over the macro of bank 0 on VSS (2.3 mV)
and the M1 rails of the short rows in the macro channels (up to 2.9 mV), which the straps above do not reach.

For the top's share, the model of each run was also fed only under 16 um pads on a 50 um bump grid for each
rail, the two nets 25 um apart. The M9 straps then added 10.6 mV (VDD) and 9.0 mV (VSS) to the drop of the
hold-entry grid, and 3.2 mV and 2.5 mV to that of grid C.

The ``grid``, ``routing`` and ``macros`` checks (``--out build/signoff_grid_c``) and ``drc`` (``--out
build/signoff_drc_c``) were run on grid C and passed. The stacked V6 and V7 cuts, the kit's M5 to M6 via under
0.16 um straps and the 1.1 um spaces between M8 straps are new to the deck, which ran on 90 of the die's 450
windows. Its 50,953 markers in rules that stock blocks break too were not judged, among them 6,296 of
V7.M8.AUX.2 (a V7 cut narrower than the M8 strap it lands on), which grows with the number of V7 arrays.

A trial merge of this branch with main at commit 4373102, whose route stage lets detailed routing start from a
global route with a few edges one track over, went through ``make layout THREADS=4`` with two such edges. Its
final report gave +76.8 ps setup and +8.2 ps hold, and ``--only power,ir`` read 0.67% (4.69 mV) on VDD and
0.77% (5.39 mV) on VSS at 72.2 mW. The merge was not committed.

Not run: the whole sign-off, timing sign-off and LVS on the new grid. The setup slack of grid C fell by 12 ps
against the hold-entry layout, as grid A's fell by 14 ps with no change to any signal track, and the figures
of ``runs/signoff.csv`` were not recorded again. All IR and power figures rest on the typical-only macro view
and the 4 mW budget of each macro, so they are estimates.
