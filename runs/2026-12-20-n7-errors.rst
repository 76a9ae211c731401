Error reports in turn (finding N7)
==================================

Release 1.0 loaded the error port from the set flag of highest priority (configuration, allocation, ALU
write-back, load/store write-back) and reported the lost bits only at an edge with no flag set. Allocation
events at every edge, such as single-component operations of an unconfigured warp accepted at every edge, kept
a waiting ALU or load/store event and the lost-event report off the port for as long as they lasted (design
review finding N7). The RTL change of release 1.1 in ``rtl/rf_issue.sv`` (commit 964e27e) chooses the
reported source in turn, starting after the source of the last report, so a set flag or lost bit is reported
after at most one report of each other source. Configuration and allocation flags can now wait, so their events can be lost, and a report of
code 6 names them in ``err_warp`` bits 0 and 1.

The testbench's reference package now models the port with that order (commit fb9ae04). In the directed error
cases, whose events arise at edges that follow from the issue timing, every report is compared with the model,
and a watch fails at the edge at which a set flag or the lost bits see another source reported a second time.
The new case sends 300 single-component operations with out-of-range sources or destinations, accepted at every
edge, while both write-back ports drop a write-back at every edge, and then 60 rejected configuration packets
between single-component operations. It ends ``+test=errors`` and runs alone as ``+test=turns``. The bench
already lists twelve runs, the most that sign-off allows, so ``design.json`` is unchanged. In every run, a loss
that is found through a younger report of its source must now be reported within the bound and in its turn.

Release 1.0 issue logic
-----------------------

The bench of commit fb9ae04 was built with ``rtl/rf_issue.sv`` of commit fa099b2 in place of the new file, by
``make sim-verilator`` with ``RTL`` and ``BENCH_DIR`` set on the command line. Three runs failed::

    test=errors,seed=5: BENCH FAIL cycle 1282 test errors seed 5: the ALU write-back flag set at edge 1279
    still waits at edge 1281, where allocation is reported a second time
    test=reset,seed=8: BENCH FAIL cycle 3736 test reset seed 8: lost bits wait at edge 3735, at which code 5
    is reported after code 5
    test=turns,seed=13: BENCH FAIL cycle 18 test turns seed 13: the ALU write-back flag set at edge 15 still
    waits at edge 17, where allocation is reported a second time

The errors run stops in its first burst, before the new case. The reset run stops in its one-cycle reset with
events at every edge, on the lost-bit check of every run. Two further copies of the new file, made for this run
and not kept, showed the other checks failing. With allocation and ALU write-back swapped in the turn order,
no wait breaks the bound, and the comparison with the reference fails at the end of the first burst. With the lost bits reported
only at an edge with no flag set, the watch fails in the errors run and the lost-bit check in both reset runs::

    burst: report 12 is code 5 warp 10 at edge 1280, the reference expects code 4 warp 0 at edge 1280
    the lost flag set at edge 1280 still waits at edge 1284, where load/store write-back is reported a second time
    lost bits wait at edge 1883, at which code 3 is reported after code 5

New issue logic
---------------

All twelve listed runs and ``+test=turns`` passed under ``make sim-verilator`` and under the four-state
simulator (``make sim``), and ``make xcheck xcheck_fails`` passed the reset run and failed its two bad cases as
listed. The errors run printed the same lines under both simulators::

    burst: 44 events, 33 reports as the reference expects, losses named 0 8 2 2 times, longest waits 0 4 4 3 4 edges
    burst: 19 events, 18 reports as the reference expects, losses named 0 2 1 0 times, longest waits 0 3 3 0 3 edges
    burst: 19 events, 18 reports as the reference expects, losses named 0 2 0 1 times, longest waits 0 3 0 3 3 edges
    turns: 1420 events, 503 reports as the reference expects, losses named 24 99 118 118 times, longest waits 5 5 5 5 5 edges

The counts are by source: configuration, allocation, ALU write-back, load/store write-back and, for the waits,
the lost bits. In the new case every source lost events and waited the full five edges of the bound.

``signoff run signoff/embrasure_rf.toml --only lock,design,bench,coverage,mutants`` gave::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 47 s
    PASS  bench        15 of 15 items passed, 86 s
    PASS  coverage     3 of 3 items passed, 89 s
    PASS  mutants      2 of 2 items passed, 230 s
            note: survivor 1 (all): rtl/rf_collector.sv:117: 'slot_row[i] == al_dst_row' stuck at 0 in
            '(state[i] != SLOT_FILLED) & (slot_row[i] == al_dst_row)', in the logic of gen_collector[0].u_collector.slot_war

Coverage reached 473 of 473 lines and 195 of 195 branches. The survivor is the redundant write-after-read stall
of the earlier runs. A second draw (``--only mutants --seed 2``) caught 26 of 30 and 20 of 20, including a
mutant of the turn search itself, which the errors run caught. Its four survivors lie outside the error logic
(a scoreboard port bit, a destination row compare of the sequencer, a hold entry component bit of the
load/store port and a warp bit of the configuration wait on the hold entries). They were not answered here and
were not drawn on release 1.0.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 issue logic
     - New issue logic
   * - ``+test=errors``, ``+test=turns``
     - BENCH FAIL, BENCH FAIL
     - BENCH PASS, BENCH PASS
   * - ``+test=reset`` seeds 8 and 9
     - BENCH FAIL, BENCH PASS
     - BENCH PASS, BENCH PASS
   * - The other nine listed runs
     - BENCH PASS
     - BENCH PASS
   * - Coverage of lines and branches
     - 100%, 100% (release 1.0 record, older bench)
     - 100%, 100%
   * - Mutants
     - 29 of 30, 20 of 20 (release 1.0 record, older bench)
     - 29 of 30, 20 of 20
   * - Workload, peak
     - 0.8658, 1.0 (release 1.0 record)
     - 0.8658, 1.0

Models
------

``make model`` with ``MODEL_DIR`` set to a folder outside the repository ran all 22 model checks as listed in
``model/model.mk``: the twelve runs that must pass passed, and the ten runs on mutated or split models failed
with their listed errors. It took 16.5 minutes on four threads. The models
hold no error port and their files did not change, so the run shows only that they still hold, and
doc/hazard_models.rst needs no note.

Not run
-------

Synthesis, equivalence, the netlist simulations, the layout change and the sign-off checks after ``mutants``
were not run on the new logic. The exact comparison covers only the directed error cases, in which the edge of
every event is known. The random runs check each source's order, the loss rule and, for losses found through a
younger report, the lost bits' bound and turn, but not the turn of every report. The bad inputs of the new
checks are the release 1.0 file and the two copies above, and none of them is a case in ``tests/cases``.
