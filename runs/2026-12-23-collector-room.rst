Room in the collectors at the issue port
========================================

Two waits of other warps still held an accepted operation past the six-cycle latency bound: component
operations that waited for pending sources in every collector, and dispatch of the oldest complete collector
ahead of one that completed on time. The issue port now accepts an operation only where collectors are sure to
be free for it, dispatch takes the collector on schedule first, and the compact was laid out again with the
south data pins of each lane kept to a band. The runs below were made on eight threads unless stated.

.. image:: pictures/2026-12-23-collector-room.png
   :alt: Routed layout of the compact of commit e5f65ee

Faults and mend
---------------

Warp 0 has base 0 and warp 1 base 16, both with count 16, every row written before, the execution side
returning results at once unless held.

- Six readers of warp 0 wait for r1.x, whose result is held for 30 cycles from the first reader's acceptance,
  and an operation of warp 1 that reads r2, r3 and r4 (banks 2, 3 and 0) is offered behind them. On the RTL of
  8f5cd1d it was accepted at edge 171 and on the operand port from edge 202, 31 edges after acceptance
  (``+test=directed +case=full_collectors``): the readers held every collector, and the issue port had taken
  the operation without one.
- A reader of warp 0 waits for r5.x, released four edges after an operation of warp 1 that reads r1, r2 and
  r3 is accepted at edge 168. Both collectors complete at one edge, and dispatch took the older reader first:
  the operation was on the port from edge 175, 7 edges after acceptance (``+case=dispatch``).

These were the listed misses ``latency:full_collectors`` and ``latency:dispatch_behind_older`` of tb/pending,
which the testbench counted as listed where older component operations might have held every collector or
came onto the port at every edge past the bound. With those two classes taken out of the testbench, every run
of the design file but ``errors``, ``hazards`` and ``peak`` failed on the RTL of 8f5cd1d, with operations 7 or 8
edges after acceptance behind collectors that other warps' waits and bank conflicts held.

Mend (commit 5ffa104):

- Each collector reports when it is on schedule, three edges after its allocation, and when it completes: at
  the next edge where the data of all its slots is in flight, at the edge after it where all its slots are
  granted.
- Dispatch takes the candidate on schedule ahead of the oldest one. Allocations come one an edge, so one
  collector at most is on schedule (assertion ``one_on_schedule``). A candidate passed over at two edges holds
  the issue port until it is dispatched.
- Dispatch counts the collectors sure to be free by each of the next four edges: those free now, and one
  dispatch an edge while a collector is left that completes by then together with every older collector of
  its warp. A dispatch into output entry 1 at an edge at which ``opr_ready`` is 0 holds the next edge's
  dispatch, and is counted so. The issue port counts the component operations that are allocated ahead of an
  operation accepted at the next edge (AL register, issue buffer, a transfer at this edge), and sets
  ``iss_ready`` only where they and the accepted operation's first component operation find a collector in
  time.
- Assertion ``room_for_accepted``: no component operation waits for a collector at the two edges after an
  acceptance while ``opr_ready`` is 1. On an RTL copy without the room rule it fails in the workload run
  (edge 59) and random seed 2; on one that puts two stages on schedule, ``one_on_schedule`` fails in the
  workload, random and peak runs.

A first version that counted only collectors on track in each stage of the schedule reached 0.7018 component
operations a cycle on the workload, and 0.7415 once it counted this edge's dispatch and the AL register's
state. In the cycles where it stopped the issue port, 4,460 of 4,986 had no collector waiting for a pending
source: the collectors were held by component operations that bank conflicts had put off their schedule, or
were complete and waiting for dispatch. Counting one dispatch an edge from the collectors that complete by then
brought the workload to 0.8231. A limit of two collectors for waiting readers on top of it gave 0.7429 on the
earlier version and was not kept. Without the hold of a passed-over candidate the workload gives 0.8256. An RTL
copy whose count also takes in a collector whose slots are all granted in the cycle of the decision, as complete
three edges later, gave 0.8276; it was not kept, since it adds the bank arbiter to the ready path for 0.0045.

The workload's 0.8713 on the RTL of 8f5cd1d came with operations past the bound: its summary line counts 618
operations that met the bound's conditions and came onto the port later than six edges after acceptance, 16
under ``full_collectors`` and 602 under ``dispatch_behind_older``, against 95 held to the bound. On the mended
RTL the same run holds 1,087 operations to the bound, leaves 4,464 out for a possible bank conflict, and lists
9 under ``writer_behind_held_write``, with no other listed case.

Testbench
---------

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Case
     - RTL of 8f5cd1d
     - Mended RTL
   * - ``full_collectors``
     - accepted at edge 171, on the port from 202 (31 edges)
     - accepted at 197, once a collector is sure to be free, on the port at 203
   * - ``dispatch``
     - accepted at 168, on the port from 175 (7 edges)
     - accepted at 168, on the port at 174

Both are directed cases in ``+test=directed`` and in ``+test=findings``. The room stress rounds
(``+case=room``, 200 rounds, and 60 in findings) send a burst of two to six operations of warps 1 to 3 behind
readers of warp 0 that wait in up to five collectors, with ``opr_ready`` low in one cycle in half of them; the
six-cycle rule and ``room_for_accepted`` judge each operation. The race of a partial write against a reader of
the same row in every bank, on a row with each address bit set, now puts 0 to 3 fillers ahead of the reader, so
that it takes each of the first four collectors. The testbench's late-operation check keeps only ``opr_ready``
as a reason, and the summary line counts the one listed miss left.

All twelve runs of the design file pass in the two-state simulator, and ``+test=findings`` in the four-state
one. The workload gives 0.8231 component operations a cycle (0.8713 before), the peak streams 1.0. Random seeds
60 to 400 of ``random`` and 88 seeds of the other tests (seeds 20 to 107) pass. ``make bench_misses`` passes with
``held_write`` the one listed miss.

Layout
------

The first layout of 5ffa104 with the flow unchanged stopped at the route stage: the global route left 3 gcell
edges one track over their adjusted capacity, at x 52 and 79 to 93 um in the south strip. The pins are placed
from the first placement by wire length, and this one put the south data pins of lanes 0 to 3 between x 80 and
120 um, where the layout of 06b0c75 has lane 0 at 20 um and lane 3 at 120 um. The lanes' registers followed the
pins: the collectors' lane 3 slot gates drove registers spread over 165 um instead of 70, the register clock
gates' nets grew from 21,322 to 27,132 um of half-perimeter, the clock tree's wire from 46,892 to 60,582 um,
and hold repair at global route inserted 1,716 buffers against 983.

The data pins of each south lane now keep to a quarter of their half of the south lane regions, lane 0 and
lane 4 at the die's edges (commit e5f65ee). The layout then routed with no edge over or at capacity, in 3 min
47 s from synthesis to the floorplan checks:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Layout of 06b0c75
     - Layout of e5f65ee
   * - Cells after synthesis
     - 51,534
     - 51,794
   * - Clock tree wire
     - 46,892 um
     - 57,427 um
   * - Setup at SS, final stage
     - +40.3 ps
     - +33.9 ps
   * - Hold at FF, final stage
     - +9.9 ps
     - +9.9 ps
   * - Macros' lead, SS and FF
     - 28.1 and 45.2 ps
     - 22.0 and 41.2 ps
   * - SLVT share
     - 6.6% (4,553 of 68,672)
     - 7.5% (5,352 of 70,918)

Record runs
-----------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran on a clean clone of commit aa7594c from an empty build
folder, from 00:19 to 01:57 UTC. Sign-off of release 1.1 (rebuilt by its ECO) and of the compact passed, and
the compact's layout equalled the digests in ``releases/3.0`` (``rebuilt``)::

    SIGNOFF PASS embrasure_rf: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS embrasure_rf-compact: 29 passed; not applicable: frozen, antenna, levels, faults, record
    PASS  coverage     3 of 3 items passed, 144 s
    PASS  mutants      2 of 2 items passed, 406 s
            note: survivor 1 (all): rtl/rf_collector.sv:121: 'slot_row[i] == al_dst_row' stuck at 0 [...]
            note: survivor 8 (all): rtl/rf_dispatch.sv:200: bit 16 of a constant inverted in
                  'int'(free) + sent', in the logic of u_dispatch.room_stopped [...]
            note: survivor 18 (all): rtl/rf_collector.sv:182: gen_bank[1].u_bank.write_row[1] stuck at 0 in
                  'write_row[slot_bank[i]]', in the logic of gen_collector[1].u_collector.slot_blocked [...]
            note: survivor 20 (all): rtl/rf_issue.sv:211: 'entry_valid[1] & ~next_config &
                  next_write_mask[c]' stuck at 0 [...], in the logic of u_issue.ahead

Release 1.1's 12 scripts passed. Of the compact's 34 scripts, 33 passed and ``read_check_fails`` failed: its
``collector_late`` patch no longer applied to ``rf_collector``, whose declarations gained the schedule register
in 5ffa104 ("1 out of 3 hunks FAILED"). Coverage was 100% of lines and 227 of 228 branches; the branch left is
the load of the issue buffer's second entry (``rf_issue.sv:177``).

Testbench after the first record run (commit 9e7a6ce):

- Survivor 18 changes only slot 2 of collector 1, while the every-bank race read its row through slot 0. The
  race now reads it through each of the three slots in turn. On an RTL copy with that change alone, findings
  seeds 12 and 13 fail at edges 24859 and 24868 on stale read data.
- Survivor 8 adds 65536 to one of the room count's sums in a cycle in which the output buffer is stopped. A
  second room stress (``room_ready_stress``, 100 rounds in findings, 400 in ``+test=directed
  +case=room_ready``) sends bursts of 3 to 12 operations, mostly vec4, behind 0 to 5 waiting readers and holds
  ``opr_ready`` low at random in 5 to 30% of the cycles for 4 to 20 cycles. On RTL copies with
  ``room_stopped`` forced to all ones, findings seeds 12 and 13 fail on the six-cycle bound (14 and 11 edges),
  and with the stopped edge counted as a dispatch the directed case fails on seeds 1 and 3 of three. Which of
  the four sums the mutant changes was not known before the next run (below).
- Survivor 20 was not killed. A probe in an RTL copy compared ``iss_ready`` with and without the term in the
  two room stress cases, random seed 2 and the workload and found no cycle where they differ; it is listed in
  doc/plan.rst (Known limitations).
- ``two_writers_case`` called ``asserted()`` inside a conditional whose other operand was sent. The two-state
  simulator evaluated both, so variant 2 left a reader's tag asserted without sending it, and with the new
  stress a later reader of a pending source with the same tag was held to the bound (findings seed 12 failed
  at edge 84947). The call is now made only for the operation that is sent.
- The ``collector_late`` patch is rebased; ``make read_check_fails`` then failed both cases on their banks as
  expected, on the record run's build.

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran again on a clean clone of commit 9e7a6ce from an empty
build folder, from 01:39 to 03:12 UTC, beside the first run for its first 18 minutes and beside the CI run of
that commit. The layout and its figures equal those of the first run, and ``runs/signoff.csv`` was written with
the same figures::

    SIGNOFF PASS embrasure_rf: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS embrasure_rf-compact: 29 passed; not applicable: frozen, antenna, levels, faults, record
    PASS  coverage     3 of 3 items passed, 128 s
    PASS  mutants      2 of 2 items passed, 326 s
            note: survivor 1 (all): rtl/rf_collector.sv:121: 'slot_row[i] == al_dst_row' stuck at 0 [...]
            note: survivor 8 (all): rtl/rf_dispatch.sv:200: bit 16 of a constant inverted in
                  'int'(free) + sent', in the logic of u_dispatch.room_stopped [...]
            note: survivor 20 (all): rtl/rf_issue.sv:211: 'entry_valid[1] & ~next_config &
                  next_write_mask[c]' stuck at 0 [...], in the logic of u_issue.ahead
    figures: bench_ops_per_cycle=0.8231 synth_cells=51794 die_area_um2=37604 cell_area_um2=10451
      wire_length_um=8.1428e+05 power_mw=69.69 setup_slack_ns=0.054902 hold_slack_ns=0.009547

Setup is +54.9 ps at SS (TT +154.4, FF +206.5), hold +23.8 ps at SS and +9.5 ps at FF, port skew 16.1 ps,
power 69.69 mW, static IR drop 0.72% (5.07 mV), 0 judged DRC markers in the draw of 79 of 392 windows, and the
clock report reads the macros 22.0 ps (SS) and 41.2 ps (FF) ahead of the registers' mean, within the derived
50 ps. The slot-2 write-row mutant is caught; mutants 27 of 30, 20 of 20 in control. Coverage is 100% of lines
and 227 of 228 branches, the same branch left as in the first run. Release 1.1's 12 scripts and all 34 of the
compact's passed, ``read_check_fails`` and ``region_budget`` among them (south strip 52.8% full).
The scripts after sign-off passed (6 of 6). ``check_port_slack`` found no port with more than +1.5 ps more
slack in the views than in sign-off, and ``check_models`` found the models within 4.6 ps (setup, limit 18) and
3.6 ps (hold, limit 13) of the netlist; the worst port of each group is in doc/integration.rst (Release 3.0).
Power with held read data is 69.05 mW against 69.69 mW on the macro model's data. Release 2.2's drop-in and pin
map scripts passed on its rebuild (3 passed).

The mutated netlist of the run shows that survivor 8 adds 65536 to the fourth edge's sum, ``by[3]``, which
drops the count's last condition while the output buffer is stopped; the stress's random drops of
``opr_ready`` did not reach such a cycle with every collector held. ``room_stopped_case`` (commit 5e906e5)
drops ``opr_ready`` for one cycle at each offset from 0 to 14 edges behind five waiting readers, an operation of
warp 1, a sixth reader and an operation of warp 2. On an RTL copy with that mutant the directed case fails at
edge 1114 and findings seed 12 at edge 94952, warp 2's operation 32 edges after acceptance; the unmutated RTL
passes the twelve runs in the two-state simulator and findings in the four-state one. No full sign-off run was
made on that commit. CI on a clean clone of 7d2b04d, with the same RTL and testbench, passed its 20 steps in
9 min 0 s with an empty environment, and its function checks caught 28 of 30 mutants; survivors 1 and 20
remain.

Not run or not met: the release run; DRC draws beyond the record runs' windows, so the stop rule of the draws
is not met on this layout.
