Release 2.0
===========

Release 2.0 is the 1 GHz speed grade of the block (``1000mhz``): the RTL of release 1.1 with ``clk`` at
1,000 ps, synthesized and laid out anew on all layers in the frozen outline, with the spares of the grade
(runs/2026-12-20-grade-spares.rst). Release 1.1 stays the 850 MHz block and is rebuilt by its ECO in
``eco/1.1`` (runs/2026-12-20-eco-form-1.1.rst). ``make signoff`` rebuilds both from a clean checkout to GDS
and runs sign-off on each with the project's scripts, release 1.1 first.

The record run ran ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean clone of commit 0ed50de
whose ``build/`` was an empty folder outside the checkout, and wrote ``runs/signoff.csv`` with the figures of
both configurations. The release run ran ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` on a fresh clone of
commit 222e6b9, release 2.0, which holds that record, under which every check runs, nothing may stand open
and the figures are compared with the record. Both runs gave SIGNOFF PASS for both configurations.

Before the record run, a whole sign-off of the grade's layout with spares (commit 3fc2cce, ``signoff run
signoff/embrasure_rf-1000mhz.toml --out build/so_g4``) passed every check but the record, which had no
figures of this configuration yet: ``SIGNOFF FAIL embrasure_rf-1000mhz (not signed off): 28 passed; failed:
record``. Its figures equal those of the record run below, so no layout change followed.

Record run
----------

Release 1.1, ``signoff/embrasure_rf.toml``, on its ECO build::

    PASS  rebuilt      5 of 5 items passed, 4 s
    PASS  equiv        6 of 6 items passed, 331 s
    PASS  gatesim      24 of 24 items passed, 520 s
    PASS  frozen       10 of 10 items passed, 524 s
    PASS  slack        36 of 36 items passed, 757 s
    PASS  drc          3 of 3 items passed, 1352 s
    PASS  ir           2 of 2 items passed, 1712 s
    SIGNOFF PASS embrasure_rf: 30 passed; not applicable: antenna, levels, faults, record
    scripts: 12 passed, 0 failed

Its 12 scripts are the comparison with ``releases/1.1/manifest.sha256``, the layout checks, hold cells,
abstract, models and scan shift on the ECO build, ``make equiv11`` with its bad cases, the bad cases of the
views check and the patch finder, and the ECO repair on the rebuilt release 1.0 database with its bad case.
The rebuilt final DEF has the release's SHA-256 (28d0819e...c3359), and every sign-off figure equals that
of the release 1.1 release run.

The grade, ``signoff/embrasure_rf-1000mhz.toml``, on ``build/pnr``::

    PASS  rebuilt      5 of 5 items passed, 4 s
    PASS  equiv        6 of 6 items passed, 218 s
    PASS  gatesim      24 of 24 items passed, 414 s
    PASS  slack        36 of 36 items passed, 817 s
    PASS  drc          3 of 3 items passed, 1014 s
    PASS  ir           2 of 2 items passed, 1366 s
    PASS  sdc          20 of 20 items passed, 2154 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS embrasure_rf-1000mhz: 29 passed; not applicable: frozen, antenna, levels, faults, record

The goals are the die area, the IR drop of the block's share, the workload and the period of at most 1.000
ns. Of the grade's 27 scripts, 24 passed and 3 failed (``scripts: 24 passed, 3 failed``):

- ``eco_repair`` and ``eco_repair_fails`` ran the working ECO stage on the rebuilt release 1.0 database, as
  before the grade, now with the grade's constraints: ``eco: 277 misses can't be repaired by rewiring
  spares``. They now run on the grade's routed layout (commit fc2086f), where the repair at 10 ps of hold
  margin takes 21 spare buffers and reroutes 63 nets with no miss left, and the bad cases fail as listed.
  Release 1.1's own case (``eco11_repair``) passed in the record run and again after the change.
- ``spare_trial`` read an empty register list, because the variable that named the N7 register pairs had
  moved with the release 1.1 ECO, and the patch finder stopped on the three renamed registers. The trial
  names its list itself since commit e4587c3, and then gave the figures of runs/2026-12-20-grade-spares.rst.

The other scripts passed, among them the scan shift through all 16 chains, the four-state reset check, the
layout, floorplan and placed design checks, the abstract and its bad cases, the models against the netlist,
the route over the abstract, the hold cell count, the views against ``releases/2.0/manifest.sha256`` and the
path classes with their bad cases.

The whole ``make signoff`` took 92 minutes on eight threads, beside one DRC draw at a time of the grade
(DRC windows below).

Release run
-----------

Release 1.1 on its ECO build, and the grade::

    PASS  rebuilt      5 of 5 items passed, 4 s
    PASS  frozen       10 of 10 items passed, 555 s
    PASS  slack        36 of 36 items passed, 947 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS embrasure_rf: 31 passed; not applicable: antenna, levels, faults
    scripts: 12 passed, 0 failed

    PASS  rebuilt      5 of 5 items passed, 3 s
    PASS  slack        36 of 36 items passed, 947 s
    PASS  drc          3 of 3 items passed, 1223 s
    PASS  ir           2 of 2 items passed, 1581 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS embrasure_rf-1000mhz: 30 passed; not applicable: frozen, antenna, levels, faults
    scripts: 27 passed, 0 failed

Each configuration compared 18 figures with the record and found them within its bars. The grade's 27 scripts all passed, among them the
ECO repair on the grade's routed layout (21 spares taken, 63 nets rerouted, no miss left) with its bad cases
and the spare trial (62 spares, setup at SS +30.3 ps). The whole ``make signoff`` took 101 minutes on eight
threads, beside one DRC draw at a time until seed 9 ended and the CI run of commit df8222c.

Release 1.1 and release 2.0
---------------------------

Figures of the record run, in ps where not named. The cell counts are of the final netlists, with fill and
tap cells left out. Hold cells are counted by ``make hold_cells`` by the path they pad.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1, 850 MHz
     - Release 2.0, 1 GHz
   * - Period
     - 1,176 ps
     - 1,000 ps
   * - Setup slack, func, at SS, TT and FF
     - +107.5, +292.2, +364.8
     - +46.4, +163.4, +226.0
   * - Setup slack, shift, at SS
     - +6,507.0
     - +6,576.4
   * - Hold slack, func and shift, at SS, TT and FF
     - +17.8, +13.7, +7.6
     - +22.2, +14.0, +7.1
   * - Clock latency at SS, skew, port skew
     - 235.9, 31.4, 18.2
     - 235.7, 26.0, 13.4
   * - SLVT share
     - 0.3% (192 of 65,340)
     - 6.9% (4,742 of 68,323)
   * - Synthesized cells
     - 50,532
     - 50,841
   * - Placed cells, utilization of the core
     - 65,340, 49.5%
     - 68,323, 50.1%
   * - Flops, clock gates, clock tree buffers
     - 11,288, 271, 586
     - 11,288 (and 40 spare flops), 271, 715
   * - Logic gates, buffers and inverters
     - 34,899 (with the 151 cells of the change), 12,636
     - 35,263, 13,864
   * - Hold cells: scan inputs, port inputs, macro inputs, other
     - 4,652: 1,787, 1,184, 1,518, 163
     - 4,914: 2,143, 1,243, 1,203, 325
   * - Spare cells
     - 504 gates (0.77%) on a 33 um grid, 504 tie cells
     - 964 gates (1.41%) in 10 control groups and 18 grid groups, 40 flops, 1,004 tie cells
   * - Power on the workload (estimate), of it leakage, clock, macros
     - 71.9 mW: 1.12, 3.52, 54.3 mW
     - 79.1 mW: 1.19, 4.39, 57.9 mW
   * - Static IR drop, worst rail
     - 0.77% (5.4 mV)
     - 0.82% (5.7 mV)
   * - Workload, component operations per cycle
     - 0.8658
     - 0.8658
   * - Coverage, mutants
     - 100% and 100%; 29 of 30, 20 of 20
     - 100% and 100%; 29 of 30, 20 of 20
   * - DRC
     - 0 judged markers; 314 of 450 windows in 21 draws (runs/2026-12-20-drc-windows-1.1.rst)
     - 0 judged markers; 258 of 450 windows in 10 draws, 192 never (DRC windows below)

The cell counts come from the final netlists (``build/eco11/build/pnr/final.v`` and ``build/pnr/final.v``)
by instance name and master: ``hold*`` instances are the hold cells, ``spare_*`` the spares with their
ties, ``clkbuf*`` and ``clkload*`` the clock tree. The power is that of sign-off's power check at its
default corner on the workload run, and the macro power rests on the typical-only view. The grade's SLVT
cells lie on its timing paths: leakage rises by 6%, and most of the 7.1 mW comes from the higher clock
rate.

Timing classes
--------------

``make path_classes`` on the release 2.0 layout with the SS parasitics of the record run's sign-off, beside
the release 1.1 layout timed at 1,000 ps and the grade's first layout, without spares
(runs/2026-12-20-grade-timing-classes.rst). Worst slack of each class at SS, in ps.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class
     - Release 1.1 at 1,000 ps
     - First layout
     - Release 2.0
   * - Bank arbiter's compare and grant
     - -68.5
     - +61.6
     - +73.8
   * - Write-back port register into the pending check
     - -66.6
     - +76.6
     - +80.3
   * - Allocation registers
     - -61.0
     - +76.1
     - +56.0
   * - ``opr_ready`` into the output buffer's clock gates
     - -23.0
     - +104.9
     - +103.1
   * - Dispatch selection
     - -5.1
     - +129.9
     - +87.5
   * - Forwarding match into the lane clock gates
     - +28.3
     - +149.8
     - +126.8
   * - Issue inputs
     - +20.2
     - +133.9
     - +46.4
   * - ALU and load/store write-back inputs
     - +140.9, +96.0
     - +122.5, +104.8
     - +124.9, +99.2
   * - Outputs, ready and operand
     - +162.6, +273.3
     - +243.1, +267.6
     - +162.1, +270.2
   * - Macro to slot, bank register to macro (estimates)
     - +440.1, +311.7
     - +488.7, +405.3
     - +482.9, +382.5

The grade's worst path is now an issue input, ``iss_wmask[2]`` into the issue unit's ready register, at
+46.4 ps, and the next is the allocation registers into the same register (+56.0 ps). Two control groups of
spares stand beside the issue registers, and these classes lost up to 88 ps against the first layout,
which had no spare groups. The cause was not traced further. ``make path_classes`` among the grade's sign-off scripts uses the parasitics of the views
instead, which read up to 16 ps lower (+44.5 ps on the worst path).

Stages beside sign-off
----------------------

The route, ECO and final stages read the constraints again after extraction, and each stage's log gives
its setup and hold in the form of sign-off's items. The flow times both modes at once (``scan_en`` free)
with its own extraction. From the logs of the grade's layout, beside the record run::

    2_place: setup/SS +0.3 ps
    2_place: hold/FF -13.3 ps
    3_cts: setup/SS +22.5 ps
    3_cts: hold/FF +7.4 ps
    4_route: setup/SS +40.6 ps
    4_route: hold/FF +8.5 ps
    4_eco: setup/SS +40.6 ps
    5_final: setup/SS +40.6 ps
    5_final: hold/SS +22.2 ps
    5_final: hold/FF +8.5 ps

Sign-off gave +46.4 ps of setup at SS, and +22.2 ps and +7.1 ps of hold at SS and FF. The final stage's
hold lies within 1.4 ps of sign-off's, and its setup 5.8 ps on the safe side. Placement met the period
with scan flops, clock gates, OCV and uncertainty (+0.3 ps on placement estimates), so the layout went on to
routing. The ECO stage found nothing to fix.

DRC windows
-----------

The DRC deck of the sign-off command checks 90 of the die's 450 windows in a run, and ``--seed`` draws others.
The grade's layout was drawn by the whole run before the record run (the default draw, which the record and
release runs repeat) and by ``signoff run signoff/embrasure_rf-1000mhz.toml --only drc --seed N`` for N = 1
to 9, first three at a time and then one at a time with ``-j 4`` beside the record and release runs. The draws
were to stop once three in a row added at most two windows each. ``scripts/drc_windows --jobs 4`` read the ten
reports::

    10 runs drew 258 of the die's 450 windows, 192 never
    0 of 10 runs have judged markers

No draw found a marker that sign-off judges, and each found 54,586 to 57,212 markers in 13 or 14 rules that
stock blocks break too.

.. list-table::
   :header-rows: 1

   * - Draw
     - New windows
     - Windows drawn in all
   * - default
     - 90
     - 90
   * - 1
     - 48
     - 138
   * - 2
     - 37
     - 175
   * - 3
     - 28
     - 203
   * - 4
     - 15
     - 218
   * - 5
     - 10
     - 228
   * - 6
     - 9
     - 237
   * - 7
     - 10
     - 247
   * - 8
     - 8
     - 255
   * - 9
     - 3
     - 258

The stop rule was not met. The draws were ended after seed 9 to free the machine for the CI run of the
release, with the last draw adding 3 windows. 135 of the 192 windows never drawn lie over or touch a macro,
where the deck sees only the macro's LEF pins and obstructions. Of the other 57, 33 lie at the west and east
ends of the die below the macros, 21 along the north and south edges of the centre, beside the pins, and 3
inside the logic (windows 11,11, 12,6 and 18,7). The draw favours windows with more signal wires, as on release 1.1, whose 21 draws reached
314 windows.

Models
------

``make model`` ran on commit 5aba546, whose RTL is that of release 1.1 and of the grade, with
``MODEL_DIR`` outside the repository. All 22 runs ended as listed in ``model/model.mk``: the 12 that must
pass passed and the 10 on mutated or split models failed with their listed errors, in 20 minutes on four
threads beside a layout run. doc/hazard_models.rst gives the states and times.

Open
----

Nothing is open in sign-off for either configuration. The DRC deck has not drawn 192 of the grade's 450
windows, and the draws stopped before the union stopped growing. The macro has no layout in the kit, so DRC and LVS take it as its LEF, and its timing, power and IR
figures rest on a typical-only view.

.. image:: pictures/2026-12-20-release-2.0.png
