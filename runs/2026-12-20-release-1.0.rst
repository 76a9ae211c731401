Release 1.0
===========

Release 1.0 is commit fa099b2. It was cloned fresh, with an empty build folder, and
``make signoff THREADS=8 SIGNOFF_ARGS=--release`` rebuilt the block from the RTL to GDS through the ECO
stage, ran the project's scripts and ran the sign-off command with its release bars, under which every check
runs and nothing may stand open. The sign-off command refuses ``--record`` in a release run, because a
release compares its figures with the record, so the record was written by the closure run
(runs/2026-12-20-closure-signoff.rst, commit fa099b2 holds its ``runs/signoff.csv``) and this run compared
its own figures with it.

The release layout is the one signed off in the closure run: its final DEF has the same SHA-256 as the
closure run's. From the sign-off report::

    PASS  slack        36 of 36 items passed, 867 s
    PASS  drc          3 of 3 items passed, 885 s
            note: the deck ran on 90 of the die's 450 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 1291 s
    PASS  clocks       10 of 10 items passed, 1754 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS embrasure_rf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures are those of the closure run: setup +107.4 ps at SS, hold +7.6 ps at FF in both modes, static
IR drop 0.77%, power 71.9 mW on the workload, 65,189 placed cells at 49.4% utilization, 50,897 synthesized
cells, workload 0.8658 and the three peak figures at 1.0, coverage 100% of lines and branches, mutants 29 of
30 and 20 of 20.

Project scripts
---------------

The project's 19 scripts ran beside the command on the release layout, and all passed
(``scripts: 19 passed, 0 failed``). Each check with a bad case failed it as listed: the scan shift on three
broken chains, the four-state reset run on two unreset flops, the floorplan, placement and abstract checks
on their cases, the handed-off constraints on a file that sources the sign-off helper, the models on an
``iss_ready`` arc 30 ps slower, the route over an abstract with reserved track 700 obstructed, and the hold
cell count on five bad netlists. From their logs::

    SCAN SHIFT PASS
    PASS: 0 rules failed
    PASS: the models agree with the netlist at every port
    FAIL ready_outputs setup: iss_ready has 348.1 ps with the model and 384.1 ps with the netlist, -36.0 ps apart, more than 18.0
    PASS: every reserved track carries a straight wire over the abstract, without violations
    check_route_over failed the blocked track on every listed rule
    hold cells: 4652 of 65189 placed cells in build/pnr/final.v

The whole ``make signoff`` took 39 minutes on eight threads.

DRC
---

The release run drew the same 90 windows as the closure run, since both use the default draw, and found no
marker that it judges. With the six further draws of the closure record, 234 of the die's 450 windows were
checked at least once and 216 were never drawn. No draw found a judged marker, so no layout change followed.

Hand-off views
--------------

``make views`` writes the hand-off views of the released database into ``build/views``: the GDS, the LEF
abstract, the Liberty models at SS and FF, the netlist, the SPEF of both corners and the handed-off
constraints at SS and FF, which hold plain numbers. doc/integration.rst describes them, with the checks of
the models against the netlist and of wires routed over the abstract.

Open
----

Nothing is open in sign-off. 216 windows of the die were not checked by the DRC deck. The macro has no
layout in the kit, so DRC and LVS take it as its LEF, and its timing, power and IR figures rest on a
typical-only view: those figures are estimates.

.. image:: pictures/2026-12-20-release-1.0.png
