Embrasure-RF
============

`embrasure_rf` is the register file and operand network of one shader core of an embedded GPU. It
splits decoded vec4 operations into component operations, reads up to three 256-bit source rows for
each from four single-port banks of two `fakeram_256x128` macros each (32 KB), and presents them to
the eight execution lanes at its south edge. Results return on an ALU and a load/store write-back port
and are forwarded to the operand collectors that wait for them. The block is one flat level on ASAP7
with six operand collectors, about 50,000 cells after synthesis and eight macros. It is built at two
speeds from the same RTL and outline: the 850 MHz block (1,176 ps), whose last release is 1.1, and the
1 GHz speed grade `1000mhz` (1,000 ps) for the GPU's faster part, whose last release is 2.2. Release 2.2 has
the pins and abstract of release 1.1, so one top floorplan takes either part, and draws no more power than
release 1.1, so one top supply serves both. It supersedes releases 2.0 and 2.1 for the top.

![Routed layout of the 1 GHz grade](runs/pictures/layout.png)

Both are signed off at their one level, each with its own sign-off configuration:
`signoff/embrasure_rf.toml` for release 1.1, which `make eco11` rebuilds as a change on the release 1.0
layout, and `signoff/embrasure_rf-1000mhz.toml` for the grade, which the working RTL and flow build.
Figures that rest on the typical-only `fakeram_256x128` view (macro timing, power and IR drop) are
estimates.

Targets and results
-------------------

Figures come from the record run of commit 71f83d9 on a clean clone (`make signoff`, both configurations,
`runs/2026-12-21-release-2.2.rst`), unless the last column names another run. The limits are those of the
locked limits file, with the period and the power goal of the grade's own configuration.

| Target | Limit | 850 MHz, release 1.1 | 1 GHz grade, release 2.2 | Run |
|---|---|---|---|---|
| Clock, SS 0.63 V 100 C, 5% OCV | 1,176 ps (1,000 ps for the grade), setup uncertainty 35 ps | setup slack +107.5 ps (TT +292.2, FF +364.8) | setup slack +50.9 ps (TT +166.0, FF +215.6) | record run |
| Hold at SS and FF | 10 ps uncertainty | +17.8 ps at SS, +7.6 ps at FF, both modes | +21.6 ps at SS, +6.5 ps at FF, both modes | record run |
| Modes | func and shift (100 MHz) | both timed at SS, TT and FF | both timed at SS, TT and FF | record run |
| Port budgets | issue 530, ALU write-back 590, load/store 610 in; operands 470 out | met in both modes; port skew 18.2 ps | met in both modes; port skew 8.2 ps | record run |
| Sustained workload | at least 0.6 component operations per cycle | 0.8658 | 0.8658 | `+test=workload` |
| Peak rate | one component operation per cycle | 1.0 for vec4, single-component and mixed-width streams | the same | `+test=peak` |
| Latency, no conflict | operands at the south edge within 6 cycles | asserted for every operation without a bank conflict or hazard wait | the same testbench | testbench |
| Outline | about 2:1, frozen at RTL freeze | 296.298 x 149.310 um (44,240 um2), goal at most 44,241 | the same | record run |
| Pins and macros | pin sides of the plan, eight macros | as planned | the abstract of release 1.1, byte for byte | record run (`rebuilt`) |
| Drop-in for release 1.1 | clock insertion within 5 ps, input hold at FF at most 3 ps below (Embrasure-RF architecture, Releases after 1.0) | reference | insertion 3.9 ps earlier to 3.2 ps later; every input group's hold at or above the limit | `make check_dropin`, record run |
| Power on the workload | not limited for release 1.1; at most 71.9 mW for the grade (goal) | 71.9 mW | 70.1 mW | record run |
| SLVT share | at most 25% of cells | 0.3% (192 of 65,340) | 5.9% (3,985 of 67,188) | `make check_layout`, record run |
| Static IR drop | at most 1.5% per rail from the M9 pins, half of the 3% shared with the GPU top; 4 mW a macro | 0.77% (5.4 mV) | 0.78% (5.5 mV) | record run |
| Reserved M7 tracks | no block shape on every third M7 track | none on or within spacing of the 1,544 tracks; a wire routed over the abstract on each | the same | `make check_layout`, `make check_route_over` |
| DRC | no class of error beyond a stock block's | 0 judged markers; 314 of the die's 450 windows drawn in 21 draws | 0 judged markers; 321 of the die's 450 windows drawn in 25 draws, 129 never (93 beside a macro), stop rule met | record run, `runs/2026-12-20-drc-windows-1.1.rst`, `runs/2026-12-21-drc-windows-2.2.rst` |
| Scan | 16 equal chains, every flop | 16 chains of 705 to 706 | 16 chains of 708, with 40 spare flops | `make scan_shift` |
| Spare cells | 1 to 2% of the cells (plan) | 504 gates, 0.77% | 964 gates (1.43%) and 40 flops | `runs/2026-12-20-grade-spares.rst` |
| Hand-off views against sign-off | no port more than 3 ps more slack in the views than in sign-off | not compared | largest +1.2 ps | `make check_port_slack`, record run |
| Coverage | 90% of lines and branches | 100% of lines, 100% of branches | the same | record run |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | record run |

What is closed and what is open: the record run gave SIGNOFF PASS for both configurations, with the
grade's power at 70.1 mW under its goal of 71.9 mW, and the release run of commit 2159645 gave SIGNOFF PASS for both configurations (31 and 30 checks) with the record's figures,
so release 1.1 and release 2.2 are signed off. Nothing stands in signoff/pending or tb/pending. Of the grade's 34 scripts in the record run, `make
eco_repair` failed on one endpoint that its own rerouting left at +10.0 ps against the case's 10 ps; the ECO
stage now repairs in a second round (commit 842ffb6). The grade's DRC draws met their stop rule after 25
draws on the layout of release 2.2, seeds 22 to 24 adding 2, 1 and 2 windows, with no judged marker; 129
of the 450 windows were never drawn, 93 of them beside a macro, where a window is drawn about a quarter as
often as elsewhere (`runs/2026-12-21-drc-windows-2.2.rst`). The macro has no layout in the kit, so DRC and
LVS take it as its LEF. The known weaknesses of
the design are listed in doc/plan.rst (Known limitations), and what the hand-off views were not checked for in
doc/integration.rst (Not checked).

Release 1.0
-----------

Release 1.0 is commit fa099b2. A fresh clone of it with an empty build folder ran
`make signoff SIGNOFF_ARGS=--release`, which gave SIGNOFF PASS with nothing open and compared its figures
with the closure run's record, and all 19 of the project's scripts passed (`runs/2026-12-20-release-1.0.rst`).
The layout is the one signed off in the closure run. `make views` builds the hand-off views from it: GDS,
LEF abstract, Liberty at SS and FF, netlist, SPEF and plain-number SDC, described in doc/integration.rst.
Open: 216 of the 450 DRC windows were never drawn, and the macro figures are estimates.

Release 1.1
-----------

Release 1.1 is commit cdaa955. Its RTL change (964e27e) reports the error sources in turn, so that a report
waits for at most one report of each other source (finding N7 of doc/design_review.rst). The change is made
on the release 1.0 layout: release 1.0 is rebuilt from commit fa099b2 with its DEF, GDS and views equal to
the released ones, the 33 registers whose next state changed are found, and the patch is put on 151 new cells
on free sites with every cell of release 1.0 in place and M8, M9 and their vias unchanged. It needs no new
register. It is not a metal-only release: on the spare gates the patch missed the clock by 762 ps at SS, so
it changes the base layers where the new cells stand (`runs/2026-12-20-eco-1.1.rst`). Sign-off's frozen
check compares the layout with the rebuilt release 1.0, and its rebuilt check compares the views committed
in `releases/1.1` with those just built.

The repository holds release 1.1 as an ECO in `eco/1.1`, apart from the working `rtl/`, constraints and
flow. `change.patch` holds the change of the RTL, the testbench and the interface document between commits
fa099b2 and cdaa955, and `make eco11` applies it to a copy of the release 1.0 sources in `build/eco11`.
Every stage runs in that copy with the copy's flow, setup, constraints and synthesis script: synthesis, the
patch logic against the rebuilt release 1.0 in `build/start`, and the patch, metal-only ECO, final, GDS and
views stages. The patch, ECO and views scripts are those of release 1.1, held in `eco/1.1`. The general
scripts (`scripts/stage`, `eco_patch`, `check_views`, `merge_gds`, `release_views`, `gds_digest` and the
patch mapping in `tools/`) are shared with the working flow. `make eco11_check` compares the result with
`releases/1.1/manifest.sha256`, and `signoff/embrasure_rf.toml` signs off the ECO build. A clean clone
rebuilt release 1.1 equal to its manifest, and again after an edit of the working RTL without running a
stage (`runs/2026-12-20-eco-form-1.1.rst`).

The record run on a clean clone of commit 95e20dd and the release run on a fresh clone of commit cdaa955
(`runs/2026-12-20-release-1.1.rst`) both gave SIGNOFF PASS. The release run passed 31 checks, its figures
within the record's, and the project's 25 scripts passed beside each run. doc/integration.rst (Changes in
release 1.1) tells the top what changed in the views: the LEF and the pins are unchanged, and of the timing
arcs only those of `err_code` moved by more than a few ps.

Closed in this release: the bound of finding N7, with its test failing on the release 1.0 RTL
(`runs/2026-12-20-n7-errors.rst`), the views committed with their digests, the DRC window list in the
repository (`scripts/drc_windows`), the IR layer split taken out of the plan, and the ECO stage's metal-only
mode with its repair path run on the release 1.0 database (`runs/2026-12-20-eco-repair.rst`). Open in the
850 MHz block, which keeps its base layers: the spares are too few and too far apart for a change of this
depth (doc/integration.rst, Known limitations), 136 of the die's 450 DRC windows were never drawn, 94 of them
over the macros, and its route and final stages, held as released, read the constraints before extraction.

Release 2.0
-----------

Release 2.0 is the 1 GHz speed grade: the RTL of release 1.1 at 1,000 ps, on a new layout of all layers in
the same outline, with the same port budgets, which the GPU top's own delays set. Timed at 1,000 ps, the
release 1.1 layout missed by 68.5 ps in five classes of paths, led by the bank arbiter's compare and grant
(`runs/2026-12-20-grade-timing-classes.rst`). Synthesis and every layout stage at the grade's period close
them all with SLVT on 6.9% of the cells, and no RTL or floorplan change was needed. The grade's base layers
carry 964 spare gates with the kinds of the N7 change in groups beside the control logic, and 40 spare scan
flops on the chains. The N7 change, mapped in reverse onto them, fits at 1 GHz with +30.3 ps of setup
(`runs/2026-12-20-grade-spares.rst`). The route, ECO and final stages read the constraints again after
extraction, and their logs give setup and hold in the form of sign-off's items. `releases/2.0` holds its
views and manifest, and doc/integration.rst (Release 2.0, the 1 GHz grade) tells the top what changes: the
pins moved along their edges, every arc, the clock insertion delay and the power.

The record run on a clean clone of commit 0ed50de (`make signoff SIGNOFF_ARGS=--record`) gave SIGNOFF PASS
for both configurations: 30 checks for release 1.1 on its ECO build, with its 12 scripts passing, and 29 for
the grade. Three of the grade's 27 scripts failed there and were mended after it: the ECO repair case and
its bad case ran on the release 1.0 database with the grade's constraints, and the spare trial read an
empty register list (`runs/2026-12-20-release-2.0.rst`). The release run on a fresh clone of commit 222e6b9
(`make signoff SIGNOFF_ARGS=--release`) gave SIGNOFF PASS for both, 31 checks for release 1.1 and 30 for the
grade, each with its figures within the record's, and all 12 and 27 scripts passed.

Release 2.0 stays as released, and release 2.1 supersedes it for the top. `make rebuild_release
RELEASE=2.0` lays it out again from its commit in `build/release_2.0` and compares the result with
`releases/2.0/manifest.sha256` (10 of 10 files equal, 3 min 12 s on 6 threads).

Release 2.1
-----------

Release 2.1 is the 1 GHz grade laid out again around the pins of release 1.1. The floorplan fixes every
signal pin at the layer and rectangle that it has in `releases/1.1/embrasure_rf.lef`, found by name, and
stops on a port that the map lacks or a map pin that the design lacks (`make pin_map_fails`). The grade's
abstract equals release 1.1's byte for byte, outline, signal and supply pins and obstructions, which the
grade's sign-off checks with a `[[rebuilt]]` entry against the committed release 1.1 abstract. Its clock
insertion delay in the models lies within 5 ps of release 1.1's at SS and FF, and its input hold at FF, with
both models in one top, is nowhere more than 3 ps below release 1.1's for a port group (`make check_dropin`).
To get there, the repeater that the tree builder put on the clock pin's wire is taken out again, the tree is
rooted in a BUFx24, and the input ports are repaired to 25 ps of hold with the delays behind the port
buffers, where they no longer pad the long branches of a port (`runs/2026-12-21-grade-pin-map.rst`). The
issue and sequencer spare groups stand in their registers' southern half, away from the north pins. The
handed-off SPEF is extracted as sign-off extracts it, and the constraints count the port budgets from the
clock arrival that sign-off measures, so no port reads more than 3 ps more slack with the views than in
sign-off (`make check_port_slack`). `releases/2.1` holds the views and manifest, and doc/integration.rst
(Changes in release 2.1) tells the top what changes against releases 1.1 and 2.0.

The record run on a clean clone of commit d2102e2 (`make signoff SIGNOFF_ARGS=--record`, 97 min) gave
SIGNOFF PASS for both configurations, 30 checks for release 1.1 with its 12 scripts passing and 29 for the
grade. 29 of the grade's 30 scripts passed; the ECO repair case stopped on a hold miss at a macro pin beyond
the reach of every spare, and the ECO stage was mended (commit bfbf56a). `make check_port_slack` passed on the
grade's run with its bad case (`runs/2026-12-21-release-2.1.rst`). The release run on a fresh clone of commit
da8242d (`make signoff SIGNOFF_ARGS=--release`) gave SIGNOFF PASS for both, 31 checks for release 1.1 and 30
for the grade, each with its figures equal to the record's; all 12 and 30 scripts passed, and
`make check_port_slack` passed with its bad case after it.

Release 2.2
-----------

Release 2.2 is the 1 GHz grade with each macro clocked through a gate of its own, enabled by its bank's
registered chip enable, so that it draws no more than the 850 MHz block: 70.1 mW on the workload against
release 2.1's 78.7 mW and release 1.1's 71.9 mW, which the grade's configuration sets as a goal on
`power_mw`. The power was broken down first from sign-off's own table (`make power_kinds`, on release 2.1
rebuilt from its commit), and each bank was found idle in a third of its cycles on the workload (`make
bank_occupancy`). Of the 8.57 mW saved, 7.28 mW is the macros' clock pins, 0.21 mW the cells, and 1.08 mW,
an eighth, is the random read data that the testbench's macro model drives on idle edges. That part is the
model's and not the design's: a real macro keeps its output (`make held_read_power`,
`runs/2026-12-21-release-2.2.rst`). The RTL asserts that read data is taken only in the cycle after a read,
since a gated macro keeps it, and `make read_check_fails` shows the assertion failing on two copies that take
it a cycle late. The clock stage places each gate beside its macro's clock pin and feeds the gates from a
small buffer on the clock pin, and the tree's first buffer is weaker, so that the clock insertion delay and
the input hold stay within the drop-in rules against release 1.1. The abstract still equals release 1.1's
byte for byte. `releases/2.2` holds the views and manifest, and doc/integration.rst (Changes in release 2.2)
tells the top what changes: the models, the parasitics, the power and the top's IR share.

The record run on a clean clone of commit 71f83d9 (`make signoff SIGNOFF_ARGS=--record`) gave SIGNOFF PASS
for release 1.1 (30 checks, 12 scripts passed) and for the grade (29 checks): setup +50.9 ps at SS, hold +6.5
ps at FF, 70.1 mW, IR drop 0.78%, SLVT 5.9%. 33 of the grade's 34 scripts passed, and `make
check_port_slack`, `make power_kinds`, `make bank_occupancy` and `make held_read_power` ran on its sign-off
run after it (`runs/2026-12-21-release-2.2.rst`). The release run on a fresh clone of commit 2159645 (`make signoff SIGNOFF_ARGS=--release`) gave SIGNOFF PASS for both configurations, 31 checks for release 1.1 and 30 for the grade, with the record's figures; its 12 and 33 of 34 scripts passed, `make eco_repair` failing on the same endpoint as in the record run, before the ECO stage's second round. Further DRC draws on the same layout, laid out again equal to the
manifest, met the stop rule after 25 draws with no judged marker (`runs/2026-12-21-drc-windows-2.2.rst`).

Release 2.1 stays as released, and release 2.2 supersedes it for the top. `make rebuild_release
RELEASE=2.1` lays it out again from its commit in `build/release_2.1` and compares the result with
`releases/2.1/manifest.sha256` (10 of 10 files equal, 238 s on 8 threads).

RTL freeze
----------

The RTL was frozen at commit 47fd62b. Later RTL changes each name their failing test or review case in
their message: 1d45b71 (the write-back hold entry, review case R12), ae6d8b8 (the ready registers see the
valid inputs, H1), e9851b6 (the load/store turn at a write stage, H2), b2823dc (the report of lost error
events, H3), d0e9bce (the drop of a duplicate write-back, N6), 964e27e (the error sources in turn, N7) and da4e9b9 (a clock gate for each macro, Y1). The outline is frozen with the RTL: the die
is 296.298 by 149.310 um (44,240 um2) and the core 294.138 by 147.150 um (43,282 um2), from a starting
utilization of 46.0% at six collectors with scan flops (`runs/2026-12-19-trial-placement.rst`). After the
freeze an RTL change needs a reason from a report, a review or a failing test, written in its commit.

Using the repository
--------------------

The test command is `make ci`, which `.ci/run` calls. It runs the function checks of sign-off (lock,
design, bench, coverage, mutants), synthesis and the flow through placement with its design checks, the
equivalence proof of the placed netlist, the early sign-off on the placed DEF, the floorplan and abstract
checks with their bad cases, and the hold cell count, handed-off constraints, patch finder, views, DRC
window, pin map, drop-in, power breakdown, bank occupancy and held read data checks on their bad cases. The flow that it builds through placement is the full one, on the
working RTL. The function and early checks read the grade's configuration, which `SIGNOFF_CONFIG` names.
Nothing of the release 1.1 ECO is built in CI. `.ci/run` with an empty environment took 10 min 58 s on a
clean clone of commit 2159645, 18 steps passed, beside other runs on the machine.

| Command | Result |
|---|---|
| `make synth` | synthesized netlist and reports in `build/syn` |
| `make layout` | every stage from the working netlist: floorplan, placement, clock tree, routing, ECO stage, final database, GDS and layout checks in `build/pnr` |
| `make eco11`, `make eco11_check` | release 1.1 rebuilt by its ECO in `build/eco11` to GDS and views, and compared with `releases/1.1/manifest.sha256` |
| `make start` | release 1.0 rebuilt from its commit in `build/start` and compared with its digests |
| `make rebuild_release RELEASE=2.1` | release 2.1 (or 1.0, 2.0) laid out again from its commit in `build/release_2.1` and compared with its digests |
| `make equiv11`, `make equiv11_fails` | equivalence of the release 1.1 netlist with its RTL, with the register pairs of `eco/1.1/eco_registers.txt`, and its bad cases |
| `make views` | hand-off views in `build/views`: GDS, LEF abstract, Liberty at SS and FF, netlist, SPEF, SDC |
| `make release_views RELEASE=N`, `make check_views RELEASE=N` | copy the small views of `build/views` and write their digests into `releases/N`, or compare that build with them |
| `make drc_windows DRC_WINDOWS_REPORTS=... [DRC_WINDOWS_DEF=...]` | the DRC windows that sign-off runs drew and those never drawn, counted beside the macros and elsewhere when a routed DEF is given |
| `make sim` | the testbench's twelve runs in the simulator |
| `make scan_shift`, `make xcheck` | scan shift through every chain, four-state reset check |
| `make model` | the hazard protocol models (outside CI) |
| `make check_models`, `make check_route_over` | the timing models against the netlist, and wires routed over the abstract on the reserved tracks |
| `make hold_cells` | hold repair cells of the routed netlist by the path they pad |
| `make pin_map_fails` | the floorplan stopped by a pin map without one port and by one with a pin the design lacks |
| `make check_dropin`, `make check_dropin_fails` | the grade's models against release 1.1's in one top: clock insertion delay and input hold at FF by port group; release 2.0 as the bad case |
| `make check_port_slack`, `make check_port_slack_fails` | flat timing of the views against sign-off's port slack, after the grade's sign-off run |
| `make signoff-11` | release 1.1 rebuilt by its ECO, then its scripts beside the whole sign-off run of `signoff/embrasure_rf.toml` |
| `make signoff-grade` | the grade rebuilt by the full flow, then its scripts beside the whole sign-off run of `signoff/embrasure_rf-1000mhz.toml` |
| `make path_classes`, `make spare_trial` | setup endpoints of the routed layout at SS by path class; the N7 change mapped in reverse onto the grade's spares on a copy |
| `make power_kinds`, `make bank_occupancy` | sign-off's power of the grade's run grouped by kind of instance; each bank's accesses on the workload with the macro clock saving priced |
| `make held_read_power` | sign-off's power check outside sign-off with a copy of the macro model that holds its read data |
| `make read_check_fails` | the testbench on two copies of the RTL that take read data a cycle late, each failing on the read check |
| `make signoff` | `signoff-11`, then `signoff-grade`, then `check_port_slack` with its bad case, `power_kinds`, `bank_occupancy` and `held_read_power` on the grade's sign-off run |

Every stage is redone only when the content of its inputs changes, so `build/` may be kept between
checkouts. `build/` is not committed.

The project needs the installed sign-off command `signoff`, which is the project's sign-off, and the
synthesis, layout, simulation and equivalence tools that `tools/README.rst` lists with their versions,
together with OpenROAD, KLayout, Verilator and the ASAP7 platform of OpenROAD-flow-scripts. `make model`
installs the Rumur model checker from the distribution.

Documents
---------

- `doc/plan.rst`: the specification, with floorplan, clocking and the derived budgets.
- `doc/interface.rst`: ports, packets, errors, reset and every outcome where requests meet.
- `doc/hazard_models.rst`: the model checking of the hazard rules.
- `doc/design_review.rst`: the review table of the plan.
- `doc/integration.rst`: the hand-off to the GPU top.
- `runs/`: the table of runs and a record of each run that decided something.
