Runs
====

One row per run that decided something. Slacks are at SS for setup and the worst corner for hold, in
ps; overflow is global-route edges over capacity; DRC counts the markers that sign-off judges. The
pictures are made by ``flow/lib/picture.tcl`` and reduced to 800 pixels wide with ImageMagick.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - `Synthesis sweep <2026-12-19-synthesis-sweep.rst>`_
     - synthesis at 4, 5, 6 collectors
     - +4 (estimate)
     - 0
     - not run
     - not run
     - not run
     - 7,839 um2 of cells at 6
   * - `Trial placement <2026-12-19-trial-placement.rst>`_
     - placement
     - +134.3 (ideal clock)
     - 0
     - -13.0 (ideal clock)
     - not run
     - not run
     - 44,240 um2 die, 48%
   * - `First sign-off <2026-12-20-first-signoff.rst>`_
     - GDS, whole sign-off
     - +169.3
     - 0
     - +12.3
     - 0
     - 1
     - 44,240 um2 die, 51.1%
   * - `Second sign-off <2026-12-20-second-signoff.rst>`_
     - GDS, whole sign-off, SIGNOFF PASS
     - +169.3
     - 0
     - +12.3
     - 0
     - 0
     - 44,240 um2 die, 51.1%
   * - `Sign-off with the hold entry <2026-12-20-hold-entry-signoff.rst>`_
     - GDS, whole sign-off, SIGNOFF PASS
     - +113.2
     - 0
     - +12.2
     - 0
     - 0
     - 44,240 um2 die, 50.9%
   * - `Power grid for the shared IR budget <2026-12-20-ir-grid.rst>`_
     - layout, sign-off power and IR, three grids
     - +73.9 (flow)
     - 0
     - +13.3 (flow)
     - 0
     - 0
     - 44,240 um2 die, 51%
   * - `Hold padding <2026-12-20-hold-padding.rst>`_
     - GDS, sign-off slack
     - +107.4
     - 0
     - +7.6
     - 0
     - not run
     - 44,240 um2 die, 49.4%
   * - `Closure sign-off <2026-12-20-closure-signoff.rst>`_
     - GDS, whole sign-off, SIGNOFF PASS, six further DRC draws
     - +107.4
     - 0
     - +7.6
     - 0
     - 0
     - 44,240 um2 die, 49.4%
   * - `Release 1.0 <2026-12-20-release-1.0.rst>`_
     - GDS, whole sign-off with the release bars, SIGNOFF PASS
     - +107.4
     - 0
     - +7.6
     - 0
     - 0
     - 44,240 um2 die, 49.4%
   * - `Error reports in turn <2026-12-20-n7-errors.rst>`_
     - simulation, sign-off function checks, models
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `ECO repair on the release 1.0 database <2026-12-20-eco-repair.rst>`_
     - ECO stage on the routed release 1.0 database, hold margin 9 ps
     - +83.5 (flow)
     - 0
     - +9.1 (flow)
     - not run
     - 0 router violations
     - 44,240 um2 die
   * - `Change of release 1.1 <2026-12-20-eco-1.1.rst>`_
     - patch on the rebuilt release 1.0 layout, on spares and on new cells
     - +83.6 (flow); -762.0 on spares
     - 0
     - +7.7 (flow)
     - not run
     - 0 router violations
     - 44,240 um2 die, 151 cells added
   * - `DRC windows of release 1.1 <2026-12-20-drc-windows-1.1.rst>`_
     - further DRC draws on the release 1.1 layout
     - not run
     - not run
     - not run
     - not run
     - 0
     - 44,240 um2 die
   * - `Release 1.1 <2026-12-20-release-1.1.rst>`_
     - GDS, whole sign-off with --record, then with the release bars, SIGNOFF PASS
     - +107.5
     - 0
     - +7.6
     - 0
     - 0
     - 44,240 um2 die, 49.5%
   * - `Timing classes at 1,000 ps <2026-12-20-grade-timing-classes.rst>`_
     - release 1.1 layout timed at 1,000 ps, then the grade's first layout to GDS, sign-off's slack check
     - -68.5 on release 1.1; +61.6 on the grade
     - -2,495.2; 0
     - +6.0 (grade, FF)
     - 0
     - not run
     - 44,240 um2 die, 6.8% SLVT
   * - `Spares of the 1 GHz grade <2026-12-20-grade-spares.rst>`_
     - GDS, sign-off function, placement and slack checks; spare trial on a copy
     - +46.4; +30.3 (flow) in the trial
     - 0
     - +7.1
     - not run
     - not run
     - 44,240 um2 die, 964 spare gates and 40 spare flops
   * - `Release 1.1 in ECO form <2026-12-20-eco-form-1.1.rst>`_
     - release 1.1 rebuilt by its ECO to GDS and views on a clean clone, equal to its manifest, and again
       after an RTL edit with no stage run
     - +83.6 (flow)
     - 0
     - +7.7 (flow)
     - not run
     - 0 router violations
     - 44,240 um2 die, 151 cells added
   * - `Release 2.0 <2026-12-20-release-2.0.rst>`_
     - both configurations rebuilt to GDS, whole sign-off with --record, then with the release bars, SIGNOFF
       PASS for both
     - +107.5 (1.1); +46.4 (grade)
     - 0
     - +7.6 (1.1); +7.1 (grade)
     - 0
     - 0
     - 44,240 um2 die, 49.5% and 50.1%
   * - `Grade on release 1.1's pins <2026-12-21-grade-pin-map.rst>`_
     - five layouts to GDS with views and path classes, trace runs, whole sign-off of L4
     - +46.8 (flow, L5); +52.1 at sign-off (L4)
     - 0
     - +7.6 (flow, L5); +4.2 at sign-off (L4)
     - 0
     - 0 (L4)
     - 44,240 um2 die, 50.3% (L4)
   * - `Release 2.1 <2026-12-21-release-2.1.rst>`_
     - both configurations rebuilt to GDS, whole sign-off with --record, then with the release bars, SIGNOFF
       PASS for both; eleven DRC draws of the grade
     - +107.5 (1.1); +61.5 (grade)
     - 0
     - +7.6 (1.1); +4.8 (grade)
     - 0
     - 0
     - 44,240 um2 die, 49.5% and 50.0%
   * - `Release 2.2 <2026-12-21-release-2.2.rst>`_
     - power breakdown of release 2.1 rebuilt from its commit, eight layouts of the gated macros' clock, both
       configurations rebuilt to GDS, whole sign-off with --record, then with the release bars; DRC draws of
       the grade
     - +107.5 (1.1); +50.9 (grade)
     - 0
     - +7.6 (1.1); +6.5 (grade)
     - 0
     - 0
     - 44,240 um2 die, 49.5% and 49.8%
   * - `DRC windows of release 2.2 <2026-12-21-drc-windows-2.2.rst>`_
     - further DRC draws on the grade's layout of release 2.2 until the stop rule was met: 25 draws, 321 of
       450 windows
     - not run
     - not run
     - not run
     - not run
     - 0
     - 44,240 um2 die
   * - `Compact outline <2026-12-21-compact-outline.rst>`_
     - release 2.2's global route traced; trial placements of the compact to global route; three layouts to
       GDS
     - +29.1 (flow)
     - 0
     - +9.6 (flow)
     - 0
     - not run
     - 37,604 um2 die, 54.5% at the start
   * - `Release 3.0 <2026-12-21-release-3.0.rst>`_
     - two record runs of the compact, SIGNOFF PASS; the second with every script passing
     - +38.3
     - 0
     - +5.8
     - 0
     - 0
     - 37,604 um2 die, 58.6%
   * - `The compact on the mended RTL <2026-12-22-mended-compact.rst>`_
     - the compact laid out again on the mended RTL; record run of eeebc02, SIGNOFF PASS, two of its
       scripts failing
     - +46.0
     - 0
     - +7.3
     - 0
     - 0
     - 37,604 um2 die
   * - `A third warp behind two hazard waits <2026-12-22-two-warp-waits.rst>`_
     - the park change and the macros' clock from their port buffer; trial layouts of the clock aim; record run
       of 06b0c75, SIGNOFF PASS
     - +53.9
     - 0
     - +9.5
     - 0
     - 0
     - 37,604 um2 die
   * - `Room in the collectors at the issue port <2026-12-23-collector-room.rst>`_
     - the issue port's room rule and dispatch on schedule; the south lane pins in bands; record runs of
       aa7594c and 9e7a6ce, SIGNOFF PASS
     - +54.9
     - 0
     - +9.5
     - 0
     - 0
     - 37,604 um2 die
   * - `Workload of RTL copies, and dispatch on schedule for first component operations <2026-12-23-workload-copies.rst>`_
     - the workload run on eight RTL copies; layouts of 1c4bc49 to the route stage, each one or more edges over,
       and the change reverted
     - +27.2 (global route, best fenced layout)
     - not read
     - not read
     - 1 (best fenced layout)
     - not run
     - 37,604 um2 die
   * - `DRC windows of the compact (release 3.0) <2026-12-23-drc-windows-3.0.rst>`_
     - 32 DRC draws of the compact's layout of 9e7a6ce, stop rule met
     - not read
     - not read
     - not read
     - not read
     - 0 judged in 306 of 392 windows
     - 37,604 um2 die
   * - `Peak rate at four collectors <2026-12-23-four-collectors.rst>`_
     - the room count takes in the collector allocated at the edge before; the peak and workload runs at four
       and five collectors; the compact laid out again; record run of 1e52a3f, SIGNOFF PASS; 32 DRC draws,
       stop rule met
     - +21.9
     - 0
     - +9.5
     - 0
     - 0 judged in 307 of 392 windows
     - 37,604 um2 die
