Embrasure-RF
============

`embrasure_rf` is the register file and operand network of one shader core of an embedded GPU. It
splits decoded vec4 operations into component operations, reads up to three 256-bit source rows for
each from four single-port banks of two `fakeram_256x128` macros each (32 KB), and presents them to
the eight execution lanes at its south edge. Results return on an ALU and a load/store write-back port
and are forwarded to the operand collectors that wait for them. The block is one flat level on ASAP7
at 850 MHz (1,176 ps), with six operand collectors, about 50,000 cells after synthesis and eight
macros.

![Routed layout](runs/pictures/layout.png)

The block is signed off at its one level. Release 1.0 passed the release run on commit fa099b2, and release
1.1, a change on the release 1.0 layout that bounds the wait of reports on the error port, passed the
record and release runs described below. Figures that rest on the typical-only `fakeram_256x128` view (macro
timing, power and IR drop) are estimates.

Targets and results
-------------------

Figures come from the closure sign-off run recorded in `runs/2026-12-20-closure-signoff.rst` (commit
b237485) unless the last column names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, SS 0.63 V 100 C, 5% OCV | 1,176 ps, setup uncertainty 35 ps | setup slack +107.4 ps (TT +291.7 ps, FF +364.5 ps) | closure sign-off |
| Hold at SS and FF | 10 ps uncertainty | hold slack +18.9 ps at SS, +7.6 ps at FF, both modes | closure sign-off |
| Modes | func and shift (100 MHz) | both timed at SS, TT and FF | closure sign-off |
| Port budgets | issue 530, ALU write-back 590, load/store 610 in; operands 470 out | met in both modes (slack, sdc and clocks pass); port skew 18.2 ps | closure sign-off |
| Sustained workload | at least 0.6 component operations per cycle | 0.8658 | `+test=workload` |
| Peak rate | one component operation per cycle | 1.0 for vec4, single-component and mixed-width streams | `+test=peak` |
| Latency, no conflict | operands at the south edge within 6 cycles | asserted for every operation without a bank conflict or hazard wait | testbench |
| Starting utilization | 46% | 46.0% | `runs/2026-12-19-trial-placement.rst` |
| Outline | about 2:1, frozen at RTL freeze | 296.298 x 149.310 um (44,240 um2), goal at most 44,241 | closure sign-off |
| SLVT share | at most 25% of cells | 0.3% of placed cells (192 of 65,189) | `make check_layout` |
| Static IR drop | at most 1.5% per rail from the M9 pins, half of the 3% shared with the GPU top; 4 mW a macro | 0.77% (5.4 mV) on VSS, 0.67% on VDD | closure sign-off |
| Reserved M7 tracks | no block shape on every third M7 track | no block shape on or within spacing of the 1,544 tracks; a wire routed over the abstract on each | `make check_layout`, `make check_route_over` |
| DRC | no class of error beyond a stock block's | 0 markers judged in seven draws, 234 of 450 windows drawn | closure sign-off |
| Scan | 16 equal chains, every flop | 16 chains of 705 to 706 | `make scan_shift` |
| Coverage | 90% of lines and branches | 100% of lines, 100% of branches | closure sign-off |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | closure sign-off |

What is open: 216 of the die's 450 DRC windows were never drawn by the sign-off command's sampling. The
known weaknesses of the design are listed in doc/plan.rst (Known limitations), and what the hand-off views
were not checked for in doc/integration.rst (Not checked).

Release 1.0
-----------

Release 1.0 is commit fa099b2. A fresh clone of it with an empty build folder ran
`make signoff SIGNOFF_ARGS=--release`, which gave SIGNOFF PASS with nothing open and compared its figures
with the closure run's record, and all 19 of the project's scripts passed (`runs/2026-12-20-release-1.0.rst`).
The layout is the one signed off in the closure run. `make views` builds the hand-off views from it: GDS,
LEF abstract, Liberty at SS and FF, netlist, SPEF and plain-number SDC, described in doc/integration.rst.
Open: 216 of the 450 DRC windows were never drawn, and the macro figures are estimates.

RTL freeze
----------

The RTL was frozen at commit 47fd62b. Later RTL changes each name their failing test or review case in
their message: 1d45b71 (the write-back hold entry, review case R12), ae6d8b8 (the ready registers see the
valid inputs, H1), e9851b6 (the load/store turn at a write stage, H2), b2823dc (the report of lost error
events, H3) and d0e9bce (the drop of a duplicate write-back, N6). The outline is frozen with the RTL: the die
is 296.298 by 149.310 um (44,240 um2) and the core 294.138 by 147.150 um (43,282 um2), from a starting
utilization of 46.0% at six collectors with scan flops (`runs/2026-12-19-trial-placement.rst`). After the
freeze an RTL change needs a reason from a report, a review or a failing test, written in its commit.

Using the repository
--------------------

The test command is `make ci`, which `.ci/run` calls. It runs the function checks of sign-off (lock,
design, bench, coverage, mutants), synthesis and the flow through placement with its design checks, the
equivalence proof of the placed netlist, the early sign-off on the placed DEF, the floorplan and abstract
checks with their bad cases, and the hold cell count, handed-off constraints, patch finder, views and DRC
window checks on their bad cases. The flow that it builds through placement is the full one, on the
current RTL. It takes about 8 minutes on eight threads.

| Command | Result |
|---|---|
| `make synth` | synthesized netlist and reports in `build/syn` |
| `make layout` | release 1.1: release 1.0 rebuilt from its commit in `build/start` and compared with its digests, the patch of the changed RTL on that layout, ECO stage, final database, GDS and layout checks in `build/pnr` |
| `make layout LAYOUT_FLOW=full` | every stage from the netlist: floorplan, placement, clock tree, routing, ECO stage, final database, GDS and layout checks, for a release with new base layers |
| `make views` | hand-off views in `build/views`: GDS, LEF abstract, Liberty at SS and FF, netlist, SPEF, SDC |
| `make release_views RELEASE=1.1`, `make check_views RELEASE=1.1` | copy the small views and write their digests into `releases/1.1`, or compare a build with them |
| `make drc_windows DRC_WINDOWS_REPORTS=...` | the DRC windows that sign-off runs drew, and those never drawn |
| `make sim` | the testbench's twelve runs in the simulator |
| `make scan_shift`, `make xcheck` | scan shift through every chain, four-state reset check |
| `make model` | the hazard protocol models (outside CI) |
| `make check_models`, `make check_route_over` | the timing models against the netlist, and wires routed over the abstract on the reserved tracks |
| `make hold_cells` | hold repair cells of the routed netlist by the path they pad |
| `make signoff` | the whole rebuild to GDS, then the project's checks beside the whole sign-off run |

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
