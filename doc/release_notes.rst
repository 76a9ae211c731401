Embrasure-RF release notes
==========================

``embrasure_rf`` is released as two parts built from the same RTL and outline. Release 1.1 is the 850 MHz
block (1,176 ps). Release 2.2 is the 1 GHz speed grade ``1000mhz`` (1,000 ps) for the GPU's faster part, and
it is the grade for today's top. Release 2.2 has the pins and abstract of release 1.1, so one top floorplan
takes either part, and it draws no more power than release 1.1 on the workload, so one top supply serves
both. Releases 1.0, 2.0 and 2.1 stay as released and are superseded for the top.

.. list-table:: Releases
   :header-rows: 1
   :widths: 8 10 42 40

   * - Release
     - Commit
     - Part
     - State
   * - 1.0
     - fa099b2
     - 850 MHz block, first release
     - Signed off in its release run. Superseded by release 1.1.
   * - 1.1
     - cdaa955
     - 850 MHz block with the error sources reported in turn (N7), made as a change on the release 1.0 layout
     - Current 850 MHz part. Signed off in its release run and again beside every grade since.
   * - 2.0
     - 222e6b9
     - 1 GHz grade on a new layout of all layers
     - Signed off in its release run. Superseded by release 2.1.
   * - 2.1
     - da8242d
     - 1 GHz grade laid out again on the pins of release 1.1
     - Signed off in its release run. Superseded by release 2.2.
   * - 2.2
     - 92da288
     - 1 GHz grade with a clock gate on each macro
     - Current 1 GHz grade. Signed off in the release run of 92da288, after ``make eco_repair`` had failed in
       the runs of 2159645.
   * - 3.0
     - not yet released
     - The 1 GHz grade in an outline 15% smaller, with pins of its own, for a top that floorplans the shader
       core anew
     - Record run of 1e52a3f on the RTL with the mended room count passed sign-off. DRC stop rule met in 32
       draws. Release run not made.

Each release is backed by two whole runs of ``make signoff``, each from a clone with an empty build folder.
The record run (``SIGNOFF_ARGS=--record``) is made on a clean clone and writes the figures into
``runs/signoff.csv``, which the release commit holds. The release run (``SIGNOFF_ARGS=--release``) is made on
a fresh clone of the release commit. Under the release bars every check runs, nothing may stand open, and
the figures are compared with the record. The project's scripts run beside the sign-off command in both
runs. A release is signed off when one run gives SIGNOFF PASS at every level and the project's scripts pass.
Since release 2.0, ``make signoff`` rebuilds release 1.1 by its ECO and signs it off first, then the grade.

RTL freeze
----------

The RTL was frozen at commit 47fd62b, and the outline is frozen with it. The die is 296.298 by 149.310 um
(44,240 um2) and the core 294.138 by 147.150 um (43,282 um2), from a starting utilization of 46.0% at six
collectors with scan flops (runs/2026-12-19-trial-placement.rst). After the freeze an RTL change needs a
reason from a report, a review or a failing test, written in its commit. The later RTL changes each name
their failing test or review case in their message.

.. list-table:: RTL changes after the freeze
   :header-rows: 1

   * - Commit
     - Change
     - Case
   * - 1d45b71
     - The write-back hold entry
     - R12
   * - ae6d8b8
     - The ready registers see the valid inputs
     - H1
   * - e9851b6
     - The load/store turn at a write stage
     - H2
   * - b2823dc
     - The report of lost error events
     - H3
   * - d0e9bce
     - The drop of a duplicate write-back
     - N6
   * - 964e27e
     - The error sources reported in turn
     - N7
   * - da4e9b9
     - A clock gate for each macro
     - Y1

Release 1.0
-----------

Release 1.0 is commit fa099b2, the 850 MHz block on the layout signed off in the closure run. ``make views``
builds the hand-off views from it (GDS, LEF abstract, Liberty at SS and FF, netlist, SPEF and plain-number
SDC), which doc/integration.rst describes. ``make start`` rebuilds it from its commit and compares it with
``releases/1.0/manifest.sha256``.

.. list-table:: Runs of release 1.0
   :header-rows: 1
   :widths: 16 22 42 20

   * - Run
     - Commit
     - Result
     - Record
   * - Record run (the closure run)
     - fresh clone of b237485
     - SIGNOFF PASS, 28 checks
     - runs/2026-12-20-closure-signoff.rst
   * - Release run
     - fresh clone of fa099b2
     - SIGNOFF PASS, 29 checks, nothing open, figures compared with the closure run's record. All 19 project
       scripts passed.
     - runs/2026-12-20-release-1.0.rst

The sign-off command refuses ``--record`` in a release run, so the closure run wrote the record that commit
fa099b2 holds. The release run's final DEF has the same digest as the closure run's. In the closure run the
models check passed its bad model and was mended to compare every port (commit 0279e93), and the route-over
checks and the hold cell count were stopped before they ended. The release run repeated every script.

Release 1.0 left 216 of the die's 450 DRC windows undrawn in seven draws, and its macro figures are
estimates.

Release 1.1
-----------

Release 1.1 is commit cdaa955. Its RTL change (964e27e) reports the error sources in turn, so that a report
waits for at most one report of each other source (doc/design_review.rst, finding N7). The test of the bound
fails on the release 1.0 RTL (runs/2026-12-20-n7-errors.rst).

The change is made on the release 1.0 layout. Release 1.0 is rebuilt from commit fa099b2 with its DEF, GDS
and views equal to the released ones, the 33 registers whose next state changed are found, and the patch is
put on 151 new cells on free sites. Every cell of release 1.0 stays in place, and M8, M9 and their vias are
unchanged. No register is added. Release 1.1 is not a metal-only release. On the spare gates the patch
missed the clock by 762 ps at SS, so the base layers change where the new cells stand
(runs/2026-12-20-eco-1.1.rst). Sign-off's frozen check compares the layout with the rebuilt release 1.0, and
its rebuilt check compares the views committed in ``releases/1.1`` with those just built.

The repository holds release 1.1 as an ECO in ``eco/1.1``, apart from the working ``rtl/``, constraints and
flow. ``change.patch`` holds the change of the RTL, the testbench and the interface document between commits
fa099b2 and cdaa955, and ``make eco11`` applies it to a copy of the release 1.0 sources in ``build/eco11``.
Every stage runs in that copy with the copy's flow, setup, constraints and synthesis script: synthesis, the
patch logic against the rebuilt release 1.0 in ``build/start``, and the patch, metal-only ECO, final, GDS and
views stages. The patch, ECO and views scripts of release 1.1 are held in ``eco/1.1``. The general scripts
(``scripts/stage``, ``eco_patch``, ``check_views``, ``merge_gds``, ``release_views``, ``gds_digest`` and the
patch mapping in ``tools/``) are shared with the working flow. ``make eco11_check`` compares the result with
``releases/1.1/manifest.sha256``, and ``signoff/embrasure_rf.toml`` signs off the ECO build. A clean clone
rebuilt release 1.1 equal to its manifest, and again after an edit of the working RTL without running a
stage (runs/2026-12-20-eco-form-1.1.rst).

.. list-table:: Runs of release 1.1
   :header-rows: 1
   :widths: 16 22 42 20

   * - Run
     - Commit
     - Result
     - Record
   * - Record run
     - clean clone of 95e20dd
     - SIGNOFF PASS, 30 checks. All 25 project scripts passed.
     - runs/2026-12-20-release-1.1.rst
   * - Release run
     - fresh clone of cdaa955
     - SIGNOFF PASS, 31 checks, figures within the record's. All 25 project scripts passed.
     - runs/2026-12-20-release-1.1.rst

doc/integration.rst (Changes in release 1.1) tells the top what changed in the views. The LEF and the pins
are unchanged, and of the timing arcs only those of ``err_code`` moved by more than a few ps.

Closed in this release were the bound of finding N7, the views committed with their digests, the DRC window
list in the repository (``scripts/drc_windows``), the removal of the IR layer split from the plan, and the ECO
stage's metal-only mode with its repair path run on the release 1.0 database
(runs/2026-12-20-eco-repair.rst).

The 850 MHz block keeps its base layers, and these items are open in it:

- The spares are too few and too far apart for a change of this depth (doc/integration.rst, Known
  limitations).
- 136 of the die's 450 DRC windows were never drawn in 21 draws, 94 of them over the macros
  (runs/2026-12-20-drc-windows-1.1.rst).
- Its route and final stages, held as released, read the constraints before extraction.

Release 2.0
-----------

Release 2.0 is commit 222e6b9, the first 1 GHz speed grade. It is the RTL of release 1.1 at 1,000 ps on a new
layout of all layers in the same outline, with the same port budgets, which the GPU top's own delays set.
Timed at 1,000 ps, the release 1.1 layout missed by 68.5 ps in five classes of paths, led by the bank
arbiter's compare and grant (runs/2026-12-20-grade-timing-classes.rst). Synthesis and every layout stage at
the grade's period close them all with SLVT on 6.9% of the cells, and no RTL or floorplan change was needed.

The grade's base layers carry 964 spare gates with the kinds of the N7 change, in groups beside the control
logic, and 40 spare scan flops on the chains. The N7 change, mapped in reverse onto them, fits at 1 GHz with
+30.3 ps of setup (runs/2026-12-20-grade-spares.rst). The route, ECO and final stages read the constraints
again after extraction, and their logs give setup and hold in the form of sign-off's items.
``releases/2.0`` holds the views and manifest. doc/integration.rst (Release 2.0, the 1 GHz grade) tells the
top what changes: the pins moved along their edges, every arc, the clock insertion delay and the power.

.. list-table:: Runs of release 2.0
   :header-rows: 1
   :widths: 16 22 42 20

   * - Run
     - Commit
     - Result
     - Record
   * - Record run
     - clean clone of 0ed50de
     - SIGNOFF PASS for release 1.1 (30 checks, 12 scripts passed) and the grade (29 checks). 24 of the
       grade's 27 scripts passed.
     - runs/2026-12-20-release-2.0.rst
   * - Release run
     - fresh clone of 222e6b9
     - SIGNOFF PASS for release 1.1 (31 checks) and the grade (30 checks), figures within the record's. All 12
       and 27 scripts passed.
     - runs/2026-12-20-release-2.0.rst

The three scripts that failed in the record run were mended after it. The ECO repair case and its bad case
ran on the release 1.0 database with the grade's constraints, and now run on the grade's routed layout
(commit fc2086f). The spare trial read an empty register list, and names its list itself since commit
e4587c3.

``make rebuild_release RELEASE=2.0`` lays release 2.0 out again from its commit in ``build/release_2.0`` and
compares the result with ``releases/2.0/manifest.sha256`` (10 of 10 files equal, 3 min 12 s on 6 threads).

Release 2.0 left 192 of the grade's 450 DRC windows undrawn in 10 draws, which ended before the stop rule
was met. Release 2.0 stays as released, and release 2.1 supersedes it for the top.

Release 2.1
-----------

Release 2.1 is commit da8242d, the 1 GHz grade laid out again around the pins of release 1.1. The floorplan
fixes every signal pin at the layer and rectangle that it has in ``releases/1.1/embrasure_rf.lef``, found by
name. It stops on a port that the map lacks or a map pin that the design lacks (``make pin_map_fails``). The
grade's abstract (outline, signal and supply pins and obstructions) equals release 1.1's byte for byte, which
the grade's sign-off checks with a ``[[rebuilt]]`` entry against the committed release 1.1 abstract.

Its clock insertion delay in the models lies within 5 ps of release 1.1's at SS and FF. With both models in
one top, its input hold at FF is nowhere more than 3 ps below release 1.1's for a port group (``make
check_dropin``). To get there, the repeater that the tree builder put on the clock pin's wire is taken out
again, the tree is rooted in a BUFx24, and the input ports are repaired to 25 ps of hold with the delays
behind the port buffers, where they no longer pad the long branches of a port
(runs/2026-12-21-grade-pin-map.rst). The issue and sequencer spare groups stand in their registers' southern
half, away from the north pins. The handed-off SPEF is extracted as sign-off extracts it, and the
constraints count the port budgets from the clock arrival that sign-off measures. No port reads more than
3 ps more slack with the views than in sign-off (``make check_port_slack``). ``releases/2.1`` holds the views
and manifest, and doc/integration.rst (Changes in release 2.1) tells the top what changes against releases
1.1 and 2.0.

.. list-table:: Runs of release 2.1
   :header-rows: 1
   :widths: 16 22 42 20

   * - Run
     - Commit
     - Result
     - Record
   * - Record run (97 min)
     - clean clone of d2102e2
     - SIGNOFF PASS for release 1.1 (30 checks, 12 scripts passed) and the grade (29 checks). 29 of the
       grade's 30 scripts passed. ``make check_port_slack`` passed with its bad case.
     - runs/2026-12-21-release-2.1.rst
   * - Release run (104 min)
     - fresh clone of da8242d
     - SIGNOFF PASS for release 1.1 (31 checks) and the grade (30 checks), figures equal to the record's. All
       12 and 30 scripts passed, and ``make check_port_slack`` passed with its bad case after them.
     - runs/2026-12-21-release-2.1.rst

In the record run the ECO repair case stopped on a hold miss at a macro pin beyond the reach of every
spare. The ECO stage was mended (commit bfbf56a), and the case passed in the release run.

``make rebuild_release RELEASE=2.1`` lays release 2.1 out again from its commit in ``build/release_2.1`` and
compares the result with ``releases/2.1/manifest.sha256`` (10 of 10 files equal, 238 s on 8 threads).

Release 2.1 left 186 of the grade's 450 DRC windows undrawn in eleven draws, and the union had not stopped
growing. Release 2.1 stays as released, and release 2.2 supersedes it for the top.

Release 2.2
-----------

Release 2.2 is commit 92da288, the 1 GHz grade with each macro clocked through a gate of its own, enabled by
its bank's registered chip enable (RTL commit da4e9b9). It draws no more than the 850 MHz block, 70.1 mW on
the workload against release 2.1's 78.7 mW and release 1.1's 71.9 mW. The grade's configuration sets the
71.9 mW as a goal on ``power_mw``.

The power was first broken down from sign-off's own table (``make power_kinds``, on release 2.1 rebuilt from
its commit), and each bank was found idle in a third of its cycles on the workload (``make
bank_occupancy``). Of the 8.57 mW saved, 7.28 mW is the macros' clock pins and 0.21 mW the cells. The other
1.08 mW, an eighth, is the random read data that the testbench's macro model drives on idle edges. That part
is the model's and not the design's, since a real macro keeps its output (``make held_read_power``).

The RTL asserts that read data is taken only in the cycle after a read, since a gated macro keeps it, and
``make read_check_fails`` shows the assertion failing on two copies that take it a cycle late. The clock
stage places each gate beside its macro's clock pin and feeds the gates from a small buffer on the clock
pin. The tree's first buffer is weaker, so that the clock insertion delay and the input hold stay within the
drop-in rules against release 1.1. The abstract still equals release 1.1's byte for byte. ``releases/2.2``
holds the views and manifest, and doc/integration.rst (Changes in release 2.2) tells the top what changes:
the models, the parasitics, the power and the top's IR share.

.. list-table:: Runs of release 2.2
   :header-rows: 1
   :widths: 16 22 42 20

   * - Run
     - Commit
     - Result
     - Record
   * - Record run
     - clean clone of 71f83d9
     - SIGNOFF PASS for release 1.1 (30 checks, 12 scripts passed) and the grade (29 checks), with setup
       +50.9 ps at SS, hold +6.5 ps at FF, 70.1 mW, IR drop 0.78% and SLVT 5.9%. 33 of the grade's 34
       scripts passed, ``make eco_repair`` failing.
     - runs/2026-12-21-release-2.2.rst
   * - Release run
     - fresh clone of 2159645
     - SIGNOFF PASS for release 1.1 (31 checks) and the grade (30 checks), with the record's figures. 12 of 12
       and 33 of 34 scripts passed, ``make eco_repair`` failing on the same endpoint as in the record run.
     - runs/2026-12-21-release-2.2.rst
   * - Release run
     - fresh clone of 92da288
     - SIGNOFF PASS for release 1.1 (31 checks) and the grade (30 checks), with the record's figures. 12 of 12
       and 34 of 34 scripts passed, ``make eco_repair`` with 31 spares and no miss left.
     - runs/2026-12-21-release-2.2.rst (Release run of 92da288)

After the grade's sign-off in the record run, ``make check_port_slack``, ``make power_kinds``, ``make
bank_occupancy`` and ``make held_read_power`` ran on its sign-off run. In both runs ``make eco_repair`` left
one endpoint that the stage's own rerouting brought under the margin, the scan input of
``u_dispatch.gen_lane[4].entry1_q[19]`` at +10.0 ps of hold at FF against the case's 10 ps. The ECO stage
now repairs in a second round (commit 842ffb6), which commit 2159645 does not hold. Commit 92da288 holds it
and the DRC record below, and its release run passed sign-off and every script, so it is release 2.2.

The record run's DRC draw and nine seeds reached 253 of the 450 windows. Further draws on the same layout,
laid out again equal to the manifest, met the stop rule after 25 draws with no judged marker. Seeds 22 to 24
added 2, 1 and 2 windows, and 321 windows were drawn, 129 never (runs/2026-12-21-drc-windows-2.2.rst).

Open in release 2.2:

- 129 of the die's 450 DRC windows were never drawn, 93 of them beside a macro, where a window is drawn
  about a quarter as often as elsewhere.
- The spare flops' clock and the clock tree's buffers were not changed for power. The goal is met by the
  macros' gates alone, and the other levers of the plan were measured and not built
  (runs/2026-12-21-release-2.2.rst, Power recovery in the cells).

Release 3.0
-----------

Release 3.0, the compact part, is the 1 GHz grade of release 2.2 in a die of 274.158 by 137.16 um, 85% of the
frozen outline, for a top that floorplans the shader core anew. The clock, modes, port budgets and power goal
are release 2.2's. Its RTL is release 2.2's with the mends below. The outline, the pins and the layout are new, so it is not a
drop-in for releases 1.1 and 2.2, and its sign-off configuration ``signoff/embrasure_rf-compact.toml`` holds
the grade's goals, ``die_area_um2`` at most 37,604 and none of the drop-in items. The drop-in and pin map
scripts run in release 2.2's build, which ``make signoff`` lays out again from commit 92da288.

The outline was budgeted by region from release 2.2's final DEF and frozen on its first trial placement, at
a target density of 52% with no negative placed slack and no global route edge over its adjusted capacity
(doc/plan.rst, Compact outline). The congested column of release 2.2 was traced to the clock tree's stack of
a collector lane's gates, and the place stage now sets the register clock gates apart, so detailed routing
starts with no edge over capacity (runs/2026-12-21-compact-outline.rst). The pins are placed from the
compact's own placement, the input ports are repaired to 20 ps of hold, and the spare hold groups stand on a
24 um grid. ``releases/3.0`` holds the views and manifest, and doc/integration.rst (Release 3.0, the compact
part) describes the part for the top.

.. list-table:: Runs of release 3.0
   :header-rows: 1
   :widths: 16 22 42 20

   * - Run
     - Commit
     - Result
     - Record
   * - Record run
     - clean clone of 7121e0a
     - SIGNOFF PASS for release 1.1 and the compact. ``make eco11_check_layout`` failed on release 1.1's setup,
       and ``make eco_repair`` with its bad cases on too few spare hold groups; both were mended.
     - runs/2026-12-21-release-3.0.rst
   * - Record run
     - clean clone of 175928e
     - SIGNOFF PASS for release 1.1 (30 checks) and the compact (29 checks), with setup +38.3 ps at SS, hold
       +5.8 ps at FF, 70.1 mW, IR drop 0.74% and the die at 37,604 um2. 12 and 33 scripts passed.
     - runs/2026-12-21-release-3.0.rst
   * - Record run
     - clean clone of eeebc02, the mended RTL
     - SIGNOFF PASS for release 1.1 (30 checks) and the compact (29 checks), with setup +46.0 ps at SS, hold
       +7.3 ps at FF, 70.8 mW and the die at 37,604 um2. 12 scripts of release 1.1 passed; of the compact's
       35, ``region_budget`` and ``spare_trial`` failed.
     - runs/2026-12-22-mended-compact.rst
   * - Record run
     - clean clone of 06b0c75, the mended RTL with the park change and the macros' clock from their port
       buffer
     - SIGNOFF PASS for release 1.1 (30 checks) and the compact (29 checks), with setup +53.9 ps at SS, hold
       +9.5 ps at FF, 70.3 mW, IR drop 0.74% and the die at 37,604 um2. 12 scripts of release 1.1 passed; of
       the compact's 34, ``eco_repair_fails`` failed on its premise and passed after 266846c.
     - runs/2026-12-22-two-warp-waits.rst
   * - Record run
     - clean clone of aa7594c, the RTL with room in the collectors at the issue port
     - SIGNOFF PASS for release 1.1 (30 checks) and the compact (29 checks), with setup +54.9 ps at SS, hold
       +9.5 ps at FF, 69.7 mW, IR drop 0.72% and the die at 37,604 um2. 12 scripts of release 1.1 passed; of
       the compact's 34, ``read_check_fails`` failed on a patch that no longer applied and passed after 9e7a6ce.
     - runs/2026-12-23-collector-room.rst
   * - Record run
     - clean clone of 9e7a6ce, with the testbench against two mutants that the run of aa7594c left alive
     - SIGNOFF PASS for release 1.1 (30 checks) and the compact (29 checks) on the same layout and figures.
       All 12, 34 and 6 scripts passed, and release 2.2's drop-in and pin map scripts on its rebuild.
     - runs/2026-12-23-collector-room.rst
   * - DRC draws
     - the layout of 9e7a6ce, laid out again at be86960 and bec42a7 equal to the digests
     - The record draw and seeds 1 to 31 drew 306 of the 392 windows with no judged marker, and seeds 29 to 31
       added 1, 1 and 0, which meets the stop rule. The 86 windows never drawn all lie beside a macro.
     - runs/2026-12-23-drc-windows-3.0.rst
   * - Record run
     - clean clone of 1e52a3f, the room count mended for four collectors
     - SIGNOFF PASS for release 1.1 (30 checks) and the compact (29 checks), with setup +21.9 ps at SS, hold
       +9.5 ps at FF, 69.3 mW, IR drop 0.72% and the die at 37,604 um2. All 12, 36 and 6 scripts passed, and
       release 2.2's drop-in and pin map scripts on its rebuild.
     - runs/2026-12-23-four-collectors.rst
   * - DRC draws
     - the layout of 1e52a3f, on the record run's build
     - The record draw and seeds 1 to 31 drew 307 of the 392 windows with no judged marker, and seeds 29 to 31
       added 1, 2 and 0, which meets the stop rule. The 85 windows never drawn all lie beside a macro.
     - runs/2026-12-23-four-collectors.rst

Six faults of the earlier releases are mended in release 3.0, and the compact was laid out again with them.

- A write-after-write or write-after-read wait of one warp at allocation, and a configuration packet that
  waited for its warp at the head of the issue buffer, held the operations of every other warp. An operation of
  warp 1 accepted one edge after a stalled writer of warp 0 reached the operand port 36 edges after acceptance,
  and one accepted behind a waiting packet 39 edges after. The sequencer now parks a component operation that
  waits for a hazard, the issue port accepts nothing while one waits, and it accepts an operation behind a
  packet only in the cycle before the packet is applied.
- In the layout of eeebc02 a component operation parked for a hazard only into two free park entries, so a
  second warp's wait that started one edge after the first's stayed in AL and held a third warp's operation,
  which reached the operand port 35 edges after acceptance. A waiting component operation now parks into any
  free entry, and one that takes the last closes the sequencer to its warp at that edge.
- A hold entry that was emptied because its write-back was not pending still claimed its write stage, so the
  other port's write lost that edge and its ready fell.
- The RTL's bank read check fired in scan shift. It is off from a shift until the reset after it.
- The issue port accepted an operation while component operations of other warps that waited for pending
  sources held every collector, and dispatch took the oldest complete collector ahead of one that completed on
  time. An operation of warp 1 behind six waiting readers of warp 0 reached the operand port 31 edges after
  acceptance, and one whose collector completed at the edge of an older reader of warp 0 took 7 edges. The
  issue port now accepts an operation only where collectors are sure to be free for it and for the component
  operations ahead of it, and dispatch takes the collector on schedule first.
- The clock report applied 60 ps to the registers' spread and the macros' offset at 1,000 ps, where its own rule
  of 5% of the period gives 50 ps. It now derives both limits from the period. The layout of 175928e leads the
  macros by 56.9 and 58.6 ps and breaks the derived limit.

Releases 1.0 to 2.2 and the layout of 175928e carry the first and the third fault in their RTL (the first takes in
the second) and the sixth in their clock reports (60 ps at 1,176 ps is also above the 58.8 ps that the rule
gives there). Release 2.2 carries the fourth, which only a simulation of its RTL sees, and releases 1.0 to 2.1
have no such check. The layout of eeebc02 carries the second. Releases 1.0 to 2.2 and the layouts of 175928e,
eeebc02 and 06b0c75 carry the fifth.

The south data pins of each lane of the compact now keep to a band of a quarter of their half of the south
lane regions, lane 0 and lane 4 at the die's edges, since the layout of the collector room RTL placed the pins
from its first placement with lanes 0 to 3 crowded into 40 um and its global route left 3 edges over their
adjusted capacity there (runs/2026-12-23-collector-room.rst).

The macros' clock of the compact is now fed from the macros' own buffer at the clock port alone and aimed 3 ps
ahead of the registers' mean at the placement estimate, since the layout of the mended RTL read 51.0 ps (SS)
and 53.9 ps (FF) of lead against the derived 50 ps with the earlier aim of 33 ps
(runs/2026-12-22-two-warp-waits.rst).

The room count that the fifth mend brought left out the collector allocated at the edge before, whose bank
grants are only known in the cycle in which ``iss_ready`` is set. At four collectors, which the architecture
allows but no layout uses, a conflict-free stream then stopped the issue port in one cycle of five (0.80
component operations a cycle). The count now takes that collector in from the grants of its slots, and the
peak streams run at four and five collectors (``make bench_collectors``). The compact, with six collectors, was
laid out again on this RTL (runs/2026-12-23-four-collectors.rst); the layouts of 5ffa104's RTL
(the record runs of aa7594c and 9e7a6ce) carry the count at six collectors, where it keeps the peak rate.

Open in release 3.0:

- The release run has not been made.
- The compact has more hold cells than release 2.2, on scan inputs and other paths, since the tree may no
  longer move or size the register clock gates.
- One case misses the six-cycle latency bound and stands in tb/pending (doc/interface.rst, Latency): a writer
  behind an older, delivered write-back of its destination.
- The compact's least setup is +21.9 ps at SS, on the path from ``opr_ready`` to the ``iss_ready`` register
  through the room count, and its macros lead the registers' mean by 45.7 ps at FF against the clock report's
  50 ps (record run of 1e52a3f).
