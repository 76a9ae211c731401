Compact outline
===============

Release 3.0 lays the 1 GHz grade of release 2.2 out in a die of 274.158 by 137.16 um, 85% of the frozen
outline.

.. image:: pictures/2026-12-21-compact-outline.png
   :alt: Routed layout of the compact, third layout

This record covers the cause of release 2.2's congested global routes, the region budget, the trial
placements that froze the outline and the first layouts to GDS. The runs used eight threads for layouts and
four for trials, beside the release run of release 2.2 on a separate clone of commit 92da288, which the
working flow's changes did not touch.

The column of release 2.2
-------------------------

Release 2.2's global routes had five edges over their adjusted capacity by up to two tracks, all at x 192.7
to 194.4 um, y 35 to 39 um, and all horizontal. Release 2.2's floorplan was placed, clocked and globally routed
again in a folder of its own with copies of the flow's scripts, and the unchanged flow gave release 2.2's
reports exactly. About 179 nets cross those edges, a quarter of them belonging to clock gates.

The stack was made by the clock tree. Placement leaves the gated clock nets out, so each register clock
gate stands beside its enable logic, about x 158 um. The tree then moves each gate to the middle of its
registers and sizes it up. The 18 gates of one collector lane each clock 32 registers spread over the whole
lane slice (x 170 to 220 um), so all of lane 5's gates and 14 of lane 6's share one middle at about
(193, 36) um. They landed there as ICGx5p33DC to ICGx8DC gates, whose M2 shapes span the cell, with their
leaf buffers and their long enable nets, in the crossbar's horizontal band. In that 10 by 10 um window the
cells stood at 82% against the placer's 55%, and the M2 tracks that cells cover rose from 11 to 21% to 31
to 46%. The east channel's mouth, 18 um above, carried six routes an edge and was not the cause.

The place stage now places every register clock gate, after the timing-driven placement, on a site near its
registers' middle at least 3.0 um (x) by 2.7 um (y) from the others, as ``ICGx5_ASAP7_75t_SL``, and keeps it
FIRM. The other cells spread around the gates in an incremental placement, the gates move once more to their
registers' new middles, and the tree neither moves nor resizes them (``flow/embrasure_rf/gates.tcl``).

.. list-table:: Release 2.2's floorplan placed, clocked and globally routed again, four threads
   :header-rows: 1

   * - Run
     - Edges over, first and repaired route
     - Most gates in 10 x 10 um (DC)
     - Setup SS, hold FF after repair (ps)
   * - Release 2.2's flow
     - 5 and 5, by up to 2 tracks
     - 31 (27), 82%
     - +13.2, +9.0
   * - DC gates barred
     - 3 and 7, by 1
     - 28 (0), 69%
     - +11.6, +8.9
   * - Gates apart, not FIRM
     - 1 and 3, by 1
     - 27 (25), 75%
     - +7.3, +8.0
   * - Gates apart, one size, FIRM
     - 0 and 0
     - 14 (0), 61%
     - +10.6, +9.0

With the gates kept FIRM the tree's skew rose from 15.2 to 24.3 ps (limit 40) and the route stage put in 886
hold buffers against 585. With the placer's seed 2 the unchanged flow also routed clean, its stack being 19
gates, so release 2.2's overflow was marginal. The change removed the stack under both seeds.

Region budget
-------------

``make region_budget`` on release 2.2's final DEF, with ``REGION_DIE="274.158 137.16"``, gives the table of
doc/plan.rst (Compact outline). The crossbar's 17,569 cells (2,141.5 um2) stand in two lane-sliced blocks of
the strip, x 34 to 130 um and 170 to 263 um, and not between the lane halves. Laid into the compact, the
region of the crossbar and the slots would stand at 68.8%, 1,013 um2 over 55%, and the centre column would
have 148 um2 of room at 55%, so the crossbar's cells cannot move into the centre column. The strip's ends
and pin band, at 9 to 29% in release 2.2, hold the room.

Trial placements
----------------

Each trial ran ``make groute`` (floorplan, placement, clock tree, global route with hold repair) in a folder
of its own. Setup is at SS and hold at FF with scan flops, clock gates, 5% OCV and the uncertainties, with
ideal clocks at placement and the global route's parasitics after it. The edges are the gcell edges over
their adjusted capacity in the first global route, the incremental one and the full route after repair.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Placed setup
     - Clock tree setup
     - Global route setup, hold
     - Edges over
     - Most gates in 10 x 10 um (DC)
   * - c1
     - the compact outline, release 2.2's flow, pins from placement
     - -0.2
     - +11.2
     - +10.5, +9.3
     - 4, 3, 6 by 1
     - 22 (15)
   * - c2
     - register clock gates apart, FIRM
     - +1.3
     - +14.8
     - +12.7, +8.8
     - 3, 2, 1 by 1
     - 13 (0)
   * - c3
     - routability-driven placement
     - +37.6
     - +11.2
     - +7.4, +9.4
     - 4, 3, 1 by 1
     - 13 (0)
   * - c4
     - target density 52%
     - +19.6
     - +12.1
     - +20.6, +8.1
     - 0, 0, 0
     - 12 (0)

In c1 the outline's overflow lay at x 79 to 185 um, y 23 to 28 um and at x 52 um, y 42 um, in the crossbar
band, and the tree had stacked 22 gates at x 108 to 118 um, y 14 to 24 um. With the gates apart one edge
remained each time, at y 27.4 um just inside the centre column's edges (x 103 and 166 um), where the
crossbar's selects leave the centre column for the lane slices. The routability mode saw its top 1% of bins at
1.04 of the target and did not spread them. At 52% the placer spreads the strip evenly instead of packing the
crossbar band to 55%; the strip needs 49.9% at release 2.2's cell areas. c4 met both rules for the freeze, so
the outline was frozen at 274.158 by 137.16 um on the first outline tried.

In c4's placement after the global route, the crossbar's cells span x 8.5 to 264.5 um and stand 1.6 um2 in
the centre column. The strip holds 6,934 um2 of cells (51.1%) and the centre column 3,112 um2 (49.9%).

First layouts
-------------

The first layout to GDS (the settings of c4) ended at +41.3 ps setup and +6.5 ps hold at FF with no DRC, but
``make check_layout`` failed the clock report::

    FAIL SS: macros -80.3 ps off the registers' mean (limit 60)
    FAIL FF: macros -61.6 ps off the registers' mean (limit 60)

The macros' branch is fed from the tree's nets or from a small buffer at the clock port, whichever meets the
lead best. In the smaller die the tree's nets came 45 ps late and the port buffer 24 ps early, so the macros
led by 60 ps at the placement estimate, and sign-off's extraction reads the branch about 18 ps faster. The
clock stage now sizes each group's buffer from a list to clock its macros nearest the target, the lead is
33 ps at the estimate (release 2.2 led by 33 ps at its clock stage and 51 ps in sign-off), and the tree keeps
its own first buffer. That buffer had been slowed only to keep release 1.1's insertion delay for the drop-in,
which binds no compact part. The registers' mean arrival at the clock stage fell from 290.7 to 272.1 ps::

    clock: west macros' buffer as BUFx10_ASAP7_75t_L, clocked at 236.6 ps for 239.1 ps
    clock: east macros' buffer as BUFx10_ASAP7_75t_L, clocked at 237.3 ps for 239.1 ps

The second layout stopped at the route stage on an edge used to exactly its capacity (17 of 17), which the
router's report lists but which is not over it. The route stage now counts only edges whose usage exceeds
their capacity. The third layout, whose views commit 7121e0a held in ``releases/3.0``::

    global route: 0 gcell edges over their adjusted capacity, 0 at it
    route: no gcell edge over its adjusted capacity
    5_final: setup/SS +29.1 ps
    5_final: hold/SS +28.0 ps
    5_final: hold/FF +9.6 ps
    SS     macros clocked -57.7 ps after the registers' mean
    FF     macros clocked -59.1 ps after the registers' mean
    PASS SLVT share: 4473 of 68604 cells (6.7%, at most 25%)

.. list-table:: Release 2.2 against the compact's third layout, the flow's own figures
   :header-rows: 1

   * - Figure
     - Release 2.2
     - Compact
   * - Die, core (um)
     - 296.298 x 149.310, 294.138 x 147.150
     - 274.158 x 137.16, 271.998 x 135.0
   * - Starting utilization
     - 46.2%
     - 54.5%
   * - Density: centre column, south strip
     - 40.4%, 37.1%
     - 49.9%, 51.1% (global route of c4)
   * - Global route edges over capacity
     - 5, by up to 2 tracks
     - 0
   * - Setup SS, hold SS, hold FF at the final stage (ps)
     - +36.9, +22.1, +6.8
     - +29.1, +28.0, +9.6
   * - Macros' lead, SS and FF (ps)
     - 51, 43 (sign-off)
     - 57.7, 59.1 (clock report)
   * - Cells, of them SLVT
     - 67,188, 3,985 (5.9%)
     - 68,604, 4,473 (6.5%)
   * - Clock gate area (um2)
     - 152.7
     - 89.1
   * - Hold cells: scan, port, macro input, other
     - 2,030, 1,336, 258, 175
     - 3,095, 986, 0, 1,192
   * - Spare gates and flops
     - 964 and 40
     - 932 and 40

The compact has 1,474 more hold cells than release 2.2. The port inputs, repaired to 20 ps instead of 25 ps,
took 350 fewer, but the scan inputs took 1,065 more and other paths 1,017 more. The gates that the tree may no
longer move or size leave a larger skew between a gate's registers and their neighbours, which the hold repair
pays for. That cost was not reduced in this release.

The first record run of the third layout failed ``make eco_repair``, which found no free spare within 66 um
for four scan inputs, and the spare hold groups moved from a 33 um to a 24 um grid
(runs/2026-12-21-release-3.0.rst). The fifth layout, with 34 hold groups, is the one in ``releases/3.0``::

    global route: 0 gcell edges over their adjusted capacity, 0 at it
    route: no gcell edge over its adjusted capacity
    5_final: setup/SS +22.1 ps
    5_final: hold/SS +24.1 ps
    5_final: hold/FF +6.4 ps
    SS     macros clocked -56.9 ps after the registers' mean
    FF     macros clocked -58.6 ps after the registers' mean
    PASS SLVT share: 4230 of 67787 cells (6.2%, at most 25%)
    hold cells: 5326 of 67787 placed cells in build/pnr/final.v
    spares: 1092 gates and 40 flops with 1132 tie cells, 10 control groups, 34 hold groups on a 24.0 um grid

Its hold cells are 2,802 on scan inputs, 1,180 on port inputs, none on macro inputs and 1,344 on other paths.
Sign-off's figures for the compact are in the record of release 3.0.
