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
earlier version and was not kept.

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

Sign-off
--------

SIGNOFF_SECTION
