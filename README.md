Embrasure-RF
============

`embrasure_rf` is the register file and operand network of one shader core of an embedded GPU. It splits
decoded vec4 operations into component operations, reads up to three 256-bit source rows for each from four
single-port banks of two `fakeram_256x128` macros each (32 KB), and presents them to the eight execution
lanes at its south edge. Results return on an ALU and a load/store write-back port and are forwarded to the
operand collectors that wait for them. The block is one flat level on ASAP7 with six operand collectors,
eight macros and about 50,000 cells after synthesis.

Two parts serve today's top from the same RTL and outline. Release 1.1 is the 850 MHz block (1,176 ps), a
change on the release 1.0 layout that `make eco11` rebuilds, signed off with `signoff/embrasure_rf.toml`.
Release 2.2 is the 1 GHz speed grade `1000mhz` (1,000 ps) for the GPU's faster part, laid out from its commit
92da288 by `make rebuild_release RELEASE=2.2`. It has release 1.1's pins and abstract and draws no more power,
so one top floorplan and supply take either part. The working RTL and flow build release 3.0, the compact
part: the 1 GHz grade in a die of 274.158 by 137.16 um, 85% of the outline, with pins of its own for a top
that floorplans the shader core anew, signed off with `signoff/embrasure_rf-compact.toml`. Its RTL mends six
faults that the released parts still carry (Faults in the released parts). Macro timing, power and IR figures
rest on the typical-only macro view and are estimates.

![Routed layout of the compact with the mended room count](runs/pictures/2026-12-23-four-collectors.png)

Targets and results
-------------------

The limits are those of the locked limits file, with the grade's own period and power goal, and for release
3.0 the compact's goal on the die area. Release 3.0's figures come from the record run of 1e52a3f on the
RTL with the mended room count (`runs/2026-12-23-four-collectors.rst`), whose release run has not been made. The record run
of 71f83d9 is release 2.2's record run on a clean clone of that commit (`make signoff SIGNOFF_ARGS=--record`,
`runs/2026-12-21-release-2.2.rst`), and the release runs of 2159645 and 92da288 gave its figures again. Release 1.1's
figures in it equal those that the record run of d2102e2 prints (`runs/2026-12-21-release-2.1.rst`).

| Target | Limit | Release 1.1, 850 MHz | Release 2.2, 1 GHz | Release 3.0, compact | Run and commit |
|---|---|---|---|---|---|
| Clock, SS 0.63 V 100 C, 5% OCV | 1,176 ps (grade 1,000 ps), setup uncertainty 35 ps | setup +107.5 ps (TT +292.2, FF +364.8) | setup +50.9 ps (TT +166.0, FF +215.6) | setup +21.9 ps (TT +140.2, FF +203.0) | record run of 71f83d9; 3.0: record run of 1e52a3f |
| Hold, func and shift (100 MHz) | 10 ps uncertainty, both modes at SS, TT and FF | +17.8 ps at SS, +7.6 ps at FF | +21.6 ps at SS, +6.5 ps at FF | +28.5 ps at SS, +9.5 ps at FF | record run of 71f83d9; 3.0: record run of 1e52a3f |
| Port budgets | issue 530, ALU write-back 590, load/store 610 ps in, operands 470 ps out | met, port skew 18.2 ps | met, port skew 8.2 ps | met, port skew 12.1 ps | record run of 71f83d9; 3.0: record run of 1e52a3f |
| Sustained workload | at least 0.6 component operations per cycle | 0.8658 | 0.8658 | 0.8276 (0.6966 and 0.7832 at four and five collectors, `make bench_collectors`) | record run of 71f83d9 (`+test=workload`); 3.0: record run of 1e52a3f |
| Peak rate | one component operation per cycle | 1.0 for vec4, single-component and mixed-width streams | the same | the same, also at four and five collectors | record run of 71f83d9 (`+test=peak`); 3.0: record run of 1e52a3f |
| Latency without conflict | operands at the south edge within 6 cycles when there is no bank conflict | asserted only for an operation that enters an empty block, and missed behind another warp's wait or a packet (Faults in the released parts) | the same | asserted in every run for each operation that reads no pending source and has no older undelivered operation of its warp, wherever the testbench can rule out a bank conflict; one case missed, in tb/pending | record run of 71f83d9 (testbench); 3.0: record run of 1e52a3f and `make bench_misses` |
| Outline | about 2:1, frozen at RTL freeze, at most 44,241 um2 | 296.298 x 149.310 um (44,240 um2) | the same | 274.158 x 137.16 um (37,604 um2), goal at most 37,604 um2 | record run of 71f83d9; 3.0: record run of 1e52a3f |
| Pins and macros | pin sides of the plan, eight macros | as planned | release 1.1's abstract, byte for byte | pins of its own, each in its region of the pin table | record run of 71f83d9 (`rebuilt`); 3.0: record run of 1e52a3f |
| Drop-in for release 1.1 | clock insertion within 5 ps, input hold at FF at most 3 ps below (Embrasure-RF architecture, Releases after 1.0) | reference | insertion 3.9 ps earlier to 3.2 ps later, every input group's hold at or above the limit | not a drop-in part | record run of 71f83d9 (`check_dropin`); 3.0: record run of 1e52a3f |
| Power on the workload | at most 71.9 mW for the grade (goal), none for release 1.1 | 71.9 mW | 70.1 mW | 69.3 mW | record run of 71f83d9; 3.0: record run of 1e52a3f |
| SLVT share | at most 25% of cells | 0.3% (192 of 65,340) | 5.9% (3,985 of 67,188) | 7.2% (5,005 of 69,256) | record run of 71f83d9 (`check_layout`); 3.0: record run of 1e52a3f |
| Static IR drop | at most 1.5% per rail from the M9 pins (half of the 3% shared with the top), 4 mW a macro | 0.77% (5.4 mV) | 0.78% (5.5 mV) | 0.72% (5.1 mV) | record run of 71f83d9; 3.0: record run of 1e52a3f |
| Reserved M7 tracks | no block shape on every third M7 track | none on or within spacing of the 1,544 tracks, a wire routed over the abstract on each | the same | none on or within spacing of the 1,428 tracks, a wire routed over the abstract on each | record run of 71f83d9 (`check_layout`, `check_route_over` on the common abstract); 3.0: record run of 1e52a3f |
| DRC | no class of error beyond a stock block's | 0 judged markers, 314 of 450 windows drawn in 21 draws | 0 judged markers, 321 of 450 windows in 25 draws, stop rule met | 0 judged markers, 307 of 392 windows in 32 draws, stop rule met | `runs/2026-12-20-drc-windows-1.1.rst` (at 3657575), `runs/2026-12-21-drc-windows-2.2.rst` (at 3f67bbd); 3.0: `runs/2026-12-23-four-collectors.rst` (record run of 1e52a3f and draws on its build) |
| Scan | 16 equal chains, every flop | 16 chains of 705 to 706 | 16 chains of 708, with 40 spare flops | 16 chains of 723 to 724, with 40 spare flops | record run of 71f83d9 (`scan_shift`); 3.0: record run of 1e52a3f |
| Spare cells | 1 to 2% of the cells (plan) | 504 gates, 0.77% | 964 gates (1.43%) and 40 flops | 1,092 gates (1.6%) and 40 flops | record runs of 0ed50de (1.1) and 71f83d9 (2.2); 3.0: record run of 1e52a3f |
| Views against sign-off | no port more than 3 ps more slack in the views | not compared | largest +1.2 ps | largest +0.4 ps | record run of 71f83d9 (`check_port_slack`); 3.0: record run of 1e52a3f |
| Coverage | 90% of lines and branches | 100% of lines and branches | the same | 100% of lines, 229 of 230 branches | record run of 71f83d9; 3.0: record run of 1e52a3f |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 28 of 30, 20 of 20 | record run of 71f83d9; 3.0: record run of 1e52a3f |

Closed and open
---------------

Release 1.1 is signed off. Its release run passed sign-off and all 25 project scripts, and every sign-off
run since has passed it with its 12 scripts. Release 2.2 is signed off by the release run of commit 92da288,
which gave SIGNOFF PASS for both configurations and passed all 12 and 34 scripts. The grade's DRC draws met
their stop rule with no judged marker.

Release 3.0, the compact, is laid out again on the RTL whose room count keeps the peak rate at four
collectors (15f8e2a) and passed sign-off in the record run of 1e52a3f: SIGNOFF PASS for release 1.1 with its
12 scripts and for the compact with its 36 scripts, and release 2.2's drop-in and pin map scripts passed on its
own rebuild (`runs/2026-12-23-four-collectors.rst`). Setup at SS fell from +54.9 ps on the layout of 9e7a6ce to
+21.9 ps, on the path from `opr_ready` through the room count to `iss_ready`; the mend added the third-edge
term to that count. The draw of mutants caught 28 of 30, and 20 of 20 in control; the survivors are the
write-after-read compare and the second issue entry's term in the room count, both in doc/plan.rst (Known
limitations). DRC draws of this layout met their stop rule with no judged marker, 307 of the 392 windows in 32
draws, the 85 left all beside a macro. Its release run has not been made, so release 3.0 is not signed off. The six-cycle latency bound is missed in one
case, which stands in tb/pending with its figure and is listed in doc/interface.rst (Latency): a writer behind
an older, delivered write-back of its destination (36 edges).

The room rule brought the sustained workload from 0.8713 to 0.8276 component operations a cycle at six
collectors, where the earlier figure came with operations past the bound (doc/plan.rst, Known limitations). RTL
copies of be86960 split that loss (`make workload_copies`, `runs/2026-12-23-workload-copies.rst`), and none
with at most the six collectors that the requirements allow reaches 0.8713 and keeps the bound. One that puts
only an operation's first component operation on schedule gives 0.8337 with the bound kept, but its layout left
one global-route edge over capacity in the compact, so it was reverted.

The kit has no layout of the macro, so DRC and LVS take it as its LEF. Nothing stands in signoff/pending. The
design's known weaknesses are in doc/plan.rst (Known limitations), and what the views were not checked for in
doc/integration.rst (Not checked).

Faults in the released parts
----------------------------

The compact's RTL and flow mend these faults. The released parts keep them, since their layouts and views stay
as released (doc/release_notes.rst, Release 3.0).

| Fault | Effect | Carried by |
|---|---|---|
| A write-after-write or write-after-read wait of one warp, or a configuration packet waiting for its warp, holds the operations of every other warp | an operation of another warp reaches the operand port up to 36 edges (behind a wait) or 39 edges (behind a packet) after acceptance, past the six-cycle bound | releases 1.0 to 2.2, and the layout of 175928e |
| Such a wait of a second warp that starts one edge after the first warp's holds the operations of a third warp | an operation of the third warp reaches the operand port 35 edges after acceptance | the layout of eeebc02 (releases 1.0 to 2.2 and the layout of 175928e carry the fault above, which holds every other warp) |
| The issue port accepts an operation while other warps' waiting component operations hold every collector, and dispatch takes the oldest complete collector ahead of one that completes on time | an operation reaches the operand port 31 edges after acceptance behind six waiting readers of another warp, or 7 edges after it where an older reader of another warp completes at the same edge | releases 1.0 to 2.2, and the layouts of 175928e, eeebc02 and 06b0c75 |
| A hold entry emptied because its write-back was not pending still claims its write stage | the other port's write loses that edge and its ready falls for a cycle | releases 1.0 to 2.2, and the layout of 175928e |
| The RTL's bank read check fires in scan shift | a simulation of the RTL fails in shift; the netlist is not affected | release 2.2 and the layout of 175928e (releases 1.0 to 2.1 have no such check) |
| The clock report applies 60 ps unscaled instead of 5% of the period | the report passes a macro lead up to 60 ps at 1,000 ps; the layout of 175928e leads by 56.9 and 58.6 ps | releases 1.0 to 2.2 (58.8 ps would apply at 1,176 ps), and the layout of 175928e |

The compact's own RTL had one more fault, which no released part has, since the room count came with the
fifth mend above: from 5ffa104 to 5108e93 the count left out the collector allocated at the edge before, so at
`NUM_COLLECTORS` = 4 a conflict-free stream ran at 0.80 component operations a cycle (0.8025 for vec4), below
the peak rate. Commit 15f8e2a mends it (`runs/2026-12-23-four-collectors.rst`). No layout shows it: every
layout has six collectors, at which that count keeps the peak rate. The layouts of 5ffa104's RTL (the record
runs of aa7594c and 9e7a6ce) hold the unmended count at six collectors; releases 1.0 to 2.2 have no room
count.

No ECO script, patch or metal change was made for any of these faults. The compact was laid out again by its
full flow each time, and release 1.1's ECO in `eco/1.1` still rebuilds release 1.1.

Releases
--------

| Release | Commit | Part | Notes in doc/release_notes.rst |
|---|---|---|---|---|---|
| 1.0 | fa099b2 | first 850 MHz block | Release 1.0 |
| 1.1 | cdaa955 | 850 MHz block with the error sources reported in turn, current | Release 1.1 |
| 2.0 | 222e6b9 | first 1 GHz grade, superseded | Release 2.0 |
| 2.1 | da8242d | 1 GHz grade on release 1.1's pins, superseded | Release 2.1 |
| 2.2 | 92da288 | 1 GHz grade with gated macro clocks, current | Release 2.2 |
| 3.0 | not yet released | the 1 GHz grade in an outline 15% smaller, for a new top floorplan, with the faults above mended | Release 3.0 |

Using the repository
--------------------

The test command is `make ci`, which `.ci/run` calls. It runs sign-off's function checks (lock, design,
bench, coverage, mutants), synthesis and the full flow through placement with its design checks, the
equivalence proof and early sign-off of the placed design, the floorplan and abstract checks, and the
bad cases of the other project checks, among them release 2.2's drop-in and pin map checks on its own sources,
and the peak and workload runs at four and five collectors with their bad case.
The function and early checks read the compact's configuration, which `SIGNOFF_CONFIG` names. CI builds
nothing of the release 1.1 ECO. With an empty environment it took 17 min 16 s on a clean clone of 1e52a3f (23 steps
passed), beside a sign-off run on the same machine.

| `make` target | Result |
|---|---|---|---|---|---|
| `synth`, `layout`, `views` | netlist in `build/syn`, layout to GDS with its checks in `build/pnr`, hand-off views in `build/views` |
| `eco11`, `eco11_check` | release 1.1 rebuilt by its ECO in `build/eco11` and compared with its manifest |
| `equiv11`, `equiv11_fails` | release 1.1's netlist against its RTL, and the bad cases |
| `start`, `rebuild_release RELEASE=N` | release 1.0, or release N (1.0, 2.0, 2.1, 2.2), laid out again from its commit and compared with its digests |
| `groute`, `region_budget` | the layout to its repaired global route, and cell area by floorplan region of a layout (`REGION_DIE` lays the regions into another die) |
| `release_views RELEASE=N`, `check_views RELEASE=N` | small views and digests written into `releases/N`, or the build compared with them |
| `sim`, `scan_shift`, `xcheck`, `model` | twelve testbench runs, scan shift, four-state reset check, hazard models (outside CI) |
| `bench_misses`, `clock_report_fails` | the listed latency misses, each failing with its figure, and the clock report on its bad case |
| `check_models`, `check_route_over`, `hold_cells` | models against the netlist, wires over the reserved tracks, hold cells by the path they pad |
| `signoff-22`, `release22_fails` | release 2.2 laid out from its commit, with its drop-in check against release 1.1 and its pin map cases in that build; the bad cases alone on its sources |
| `check_port_slack`, `check_port_slack_fails` | the views against the port slack of the grade's sign-off |
| `read_check_fails` | testbench on two RTL copies that take read data late |
| `workload_copies`, `workload_copies_fails` | the workload run on the RTL copies of `tests/cases/workload_copies` at four seeds (outside sign-off and CI; the figures of its record are of the RTL of be86960, and on later RTL each copy also carries the later room count), and its bad case |
| `bench_collectors`, `bench_collectors_fails` | the peak and workload runs on a copy of the testbench at four and five collectors, and the peak run at four on an RTL copy without the mend of the room count, which must fail on its rate |
| `path_classes`, `spare_trial` | setup at SS by path class, the N7 change mapped onto the grade's spares (outside sign-off and CI: its patch of release 1.0's `rf_issue` no longer fits the mended RTL's ports, and it runs at commit 175928e) |
| `power_kinds`, `bank_occupancy`, `held_read_power` | power by kind of instance, bank accesses on the workload, power with held read data |
| `drc_windows DRC_WINDOWS_REPORTS=... [DRC_WINDOWS_DEF=...]` | windows drawn by sign-off's DRC runs, by class when a DEF is given |
| `signoff-11`, `signoff-compact` | each part rebuilt, then its scripts beside sign-off |
| `signoff` | release 1.1 and the compact, then `check_port_slack` with its bad case, `power_kinds`, `bank_occupancy`, `held_read_power` and `held_read_power_11`, then `signoff-22` |

A stage is redone only when the content of its inputs changes, so `build/` may be kept between checkouts.
It is not committed.

The project needs the installed sign-off command `signoff`, which is the project's sign-off, and the
synthesis, layout, simulation and equivalence tools that `tools/README.rst` lists with their versions,
together with OpenROAD, KLayout, Verilator and the ASAP7 platform of OpenROAD-flow-scripts. `make model`
installs the Rumur model checker from the distribution.

Documents
---------

- `doc/plan.rst`: the specification, with floorplan, clocking and budgets.
- `doc/interface.rst`: ports, packets, errors, reset and every outcome where requests meet.
- `doc/hazard_models.rst`: the model checking of the hazard rules.
- `doc/design_review.rst`: the review table.
- `doc/integration.rst`: the hand-off to the GPU top.
- `doc/release_notes.rst`: each release with its changes, runs and open items, and the RTL freeze.
- `runs/`: the table of runs and a record of each run that decided something.
