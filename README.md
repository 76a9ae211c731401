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

The block is signed off at its one level: the whole sign-off run gave SIGNOFF PASS, and the project's
own scripts pass (`runs/2026-12-20-hold-entry-signoff.rst`). Figures that rest on the typical-only
`fakeram_256x128` view (macro timing, power and IR drop) are estimates.

Targets and results
-------------------

Figures come from the whole sign-off run recorded in `runs/2026-12-20-hold-entry-signoff.rst` (files of
commit 6585209, RTL of commit 1d45b71) unless the last column names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, SS 0.63 V 100 C, 5% OCV | 1,176 ps, setup uncertainty 35 ps | setup slack +113.2 ps (TT +303.1 ps, FF +378.7 ps) | hold-entry sign-off |
| Hold at SS and FF | 10 ps uncertainty | hold slack +33.3 ps at SS, +12.2 ps at FF, both modes | hold-entry sign-off |
| Modes | func and shift (100 MHz) | both timed at SS, TT and FF | hold-entry sign-off |
| Port budgets | issue 530, ALU write-back 590, load/store 610 in; operands 470 out | met in both modes (slack, sdc and clocks pass); port skew 17.3 ps | hold-entry sign-off |
| Sustained workload | at least 0.6 component operations per cycle | 0.8675 | `+test=workload` |
| Peak rate | one component operation per cycle | 1.0 | `+test=peak` |
| Latency, no conflict | operands at the south edge within 6 cycles | asserted in every run | testbench |
| Starting utilization | 46% | 46.0% | `runs/2026-12-19-trial-placement.rst` |
| Outline | about 2:1, frozen at RTL freeze | 296.298 x 149.310 um (44,240 um2) | `runs/2026-12-19-trial-placement.rst` |
| SLVT share | at most 25% of cells | 0.3% of placed cells (227 of 75,727) | `make check_layout` |
| Static IR drop | at most 1.5% per rail from the M9 pins, half of the 3% shared with the GPU top; 4 mW a macro | 0.77% (5.4 mV) on VSS, 0.67% on VDD | `runs/2026-12-20-ir-grid.rst` |
| Reserved M7 tracks | no block shape on every third M7 track | no block shape on or within spacing of the 1,544 tracks | `make check_layout` |
| DRC | no class of error beyond a stock block's | 0 markers judged, router violations 0 | hold-entry sign-off |
| Scan | 16 equal chains, every flop | 16 chains of 705 to 706 | `make scan_shift` |
| Coverage | 90% of lines and branches | 100% of lines, 100% of branches | hold-entry sign-off |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | hold-entry sign-off |

RTL freeze
----------

The RTL was frozen at commit 47fd62b. Commit 1d45b71 then changed the write-back port for review case
R12, with the failing test named in its message. The outline is frozen with the RTL: the die is
296.298 by 149.310 um (44,240 um2) and the core 294.138 by 147.150 um (43,282 um2), from a starting
utilization of 46.0% at six collectors with scan flops (`runs/2026-12-19-trial-placement.rst`). After the
freeze an RTL change needs a reason from a report, a review or a failing test, written in its commit.

Using the repository
--------------------

The test command is `make ci`, which `.ci/run` calls. It runs the function checks of sign-off (lock,
design, bench, coverage, mutants), synthesis and the flow through placement with its design checks, the
equivalence proof of the placed netlist, the early sign-off on the placed DEF, and the floorplan and
abstract checks with their bad cases. It takes about 15 minutes on eight threads.

| Command | Result |
|---|---|
| `make synth` | synthesized netlist and reports in `build/syn` |
| `make layout` | floorplan, placement, clock tree, routing, final database, GDS and layout checks in `build/pnr` |
| `make views` | hand-off views in `build/views`: GDS, LEF abstract, Liberty at SS and FF, netlist, SPEF, SDC |
| `make sim` | the testbench's twelve runs in the simulator |
| `make scan_shift`, `make xcheck` | scan shift through every chain, four-state reset check |
| `make model` | the hazard protocol models (outside CI) |
| `make signoff` | the whole rebuild to GDS, the project's checks and the whole sign-off run |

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
