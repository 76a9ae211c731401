Workload of RTL copies, and dispatch on schedule for first component operations
================================================================================

The room rule and the dispatch on schedule of commit 5ffa104 keep every accepted operation within the
six-cycle bound, and the workload run fell from 0.8713 to 0.8231 component operations a cycle. The runs below
split that loss between the parts of the mend on RTL copies, and try one change that the bound allows:
putting on schedule only the first component operation of each operation. That change passed the testbench
but its layout did not route in the compact, and it was reverted. No sign-off run was made, and no layout of
these commits landed, so this record has no picture.

Copies
------

``make workload_copies`` applies each patch of ``tests/cases/workload_copies`` to a copy of ``rtl/`` and
``tb/`` of commit be86960, builds the testbench in the two-state simulator and runs ``+test=workload`` at four
seeds. Each patch also makes the testbench count the operations that meet the bound's conditions and come onto
the operand port later than six edges after acceptance, instead of failing on the first (LATE below); the copies
without the room rule also drop the RTL assertion ``room_for_accepted``. Seed 11 is the seed of the design
file. The figures are those that the target printed on the commit that adds this record.

.. list-table::
   :header-rows: 1
   :widths: 16 44 10 10 10 10

   * - Copy
     - RTL
     - Seed 11
     - Seed 21
     - Seed 22
     - Seed 23
   * - ``base``
     - the RTL of be86960: room rule, every collector on schedule first, passed-over hold
     - 0.8231 (0)
     - 0.8232 (0)
     - 0.8184 (0)
     - 0.8220 (0)
   * - ``none``
     - no room rule, oldest-first dispatch, no passed-over hold
     - 0.8713 (618)
     - 0.8690 (653)
     - 0.8553 (562)
     - 0.8539 (630)
   * - ``prompt``
     - no room rule, every collector on schedule first, no passed-over hold
     - 0.8458 (73)
     - 0.8527 (64)
     - 0.8428 (73)
     - 0.8562 (77)
   * - ``prompt_hold``
     - no room rule, every collector on schedule first, passed-over hold
     - 0.8396 (57)
     - 0.8525 (59)
     - 0.8471 (69)
     - 0.8457 (48)
   * - ``room_oldest``
     - room rule, oldest-first dispatch, no passed-over hold
     - 0.8358 (884)
     - 0.8448 (867)
     - 0.8350 (898)
     - 0.8373 (948)
   * - ``lead``
     - the RTL of 1c4bc49: as ``base``, with only first component operations on schedule
     - 0.8337 (0)
     - 0.8315 (0)
     - 0.8302 (0)
     - 0.8205 (0)
   * - ``lead_7``
     - ``lead`` with seven collectors
     - 0.8523 (0)
     - 0.8510 (0)
     - 0.8442 (0)
     - 0.8505 (0)
   * - ``lead_8``
     - ``lead`` with eight collectors
     - 0.8594 (0)
     - 0.8632 (0)
     - 0.8681 (0)
     - 0.8638 (0)

Each cell gives component operations a cycle and, in brackets, LATE. The copy ``none`` repeats the RTL of
8f5cd1d at seed 11 (0.8713, 618 late, runs/2026-12-23-collector-room.rst). Dispatch of every collector on
schedule first costs more than the room rule does: an operation's later component operations, allocated one
an edge, are on schedule at successive edges and keep older complete collectors of other warps waiting, which
hold their warps' younger collectors and the issue port's room. The room rule with oldest-first dispatch still
leaves operations past the bound, since a collector on schedule then waits behind older ones. The requirements
allow three to six collectors, so ``lead_7`` and ``lead_8`` only show how far the collector count is the limit;
no copy within six collectors that keeps the bound reaches 0.8713 at seed 11. A copy of the previous record
that also counts the collector allocated at the edge before gave 0.8276 at seed 11.

In the workload run of the ``lead`` RTL at seed 11, the issue port was stopped by the room rule in 2,561 of the
20,000 cycles of the window, by a hold in 831, and waited for the buffer's rule in 11,211 (the component
operations of multi-component operations), with 5 or 6 collectors busy in 17,517 cycles. These counts come
from a probe in a further copy that is not kept.

First component operations on schedule (commit 1c4bc49)
-------------------------------------------------------

The sequencer marked the first component operation of each operation in the AL register, and a collector
started its schedule only for it, since the six-cycle bound holds only that one. A new directed case,
``lead_dispatch``, had an older reader of warp 0 complete at the edge of the x component operation of a vec2
operation of warp 1: on the RTL of be86960 the y component operation was delivered at edge 177 and the reader
at 178, and the case failed; on the changed RTL it passed. All twelve runs of the design file passed in the
two-state simulator and ``+test=findings`` in the four-state one, the directed cases at seeds 1 to 3, and
``hazards``, ``errors``, ``config``, ``reset`` and ``findings`` at seeds 20 to 90, and ``peak`` at 20 to 50.
Of ``random`` at seeds 20 to
600, seeds 218, 253 and 515 failed on the error port's lost bits; each was traced with a probe in the RTL to a
component operation with an out-of-range source that waited in a park entry while another warp's was
allocated, which the testbench's order of allocation errors does not allow for (doc/plan.rst, Known
limitations). On the RTL of be86960 seeds 20 to 600 all pass.

Layouts of 1c4bc49, each from synthesis with the compact's flow at 8 threads unless stated, against the
layout of be86960, which gave the same figures at 4 and 8 threads and equals the digests of releases/3.0.
Setup and hold buffers are those of the global route stage after its repair; the route stage runs its own
global route before detailed routing and stops on any edge over capacity:

.. list-table::
   :header-rows: 1
   :widths: 34 14 12 16 24

   * - Layout
     - Setup at SS
     - Hold buffers
     - Edges over at global route
     - Route stage
   * - be86960, flow unchanged
     - +23.4 ps
     - 1,495
     - 0 (0 at capacity)
     - routed, +33.9 ps after routing
   * - 1c4bc49, flow unchanged
     - +4.6 ps
     - 2,045
     - 4
     - 1 edge over, at x 144 um, y 15 um
   * - fence over the whole centre column for the scoreboard
     - not reached
     - not reached
     - not reached
     - the placer took the fence's area from the other cells, whose utilization rose to 64.6% (46.2% with
       the smaller fences), and the spare flops found no room
   * - fence of 36 by 24 um at x 104, y 96 um
     - +9.2 ps
     - 1,291
     - 0 (1 at capacity)
     - 1 edge over, at the fence's east edge
   * - fence of 40 by 30 um at x 104, y 92 um
     - +10.4 ps
     - 1,350
     - 3
     - 1 edge over, in the die's margin below the south pins at x 219 um
   * - fence of 44 by 36 um at x 102, y 90 um (8 and 6 threads, equal)
     - +27.2 ps
     - 1,198
     - 1
     - 1 edge over, in the die's margin below lane 4's south pins at x 241 um
   * - that fence, pins three tracks apart (6 threads)
     - +12.9 ps
     - 1,687
     - 6 (2 at capacity)
     - 6 edges over
   * - that fence, pins four tracks apart
     - not reached
     - not reached
     - not reached
     - pin placement failed: 130 north pins do not fit 24.4 um at that distance
   * - that fence, pins placed again after timing-driven placement
     - +21.3 ps
     - 1,973 (3,068 at the clock tree)
     - 3 (5 at capacity)
     - 6 edges over
   * - that fence, with a global-route region adjustment of 0 on every layer in the die's margin below the
       core (3 threads, after the revert)
     - +25.0 ps
     - 1,218
     - 315 (1 at capacity)
     - 311 edges over; the margin's gcells came out with 3 tracks of horizontal capacity, so the setting did
       not do what was meant, and it was not pursued

With the flow unchanged, global placement put the scoreboard in the south strip (median y 19 um, against 110 um
in the layout of be86960): it is set at allocation and cleared from both write-back ports, and the ALU port's
pins lie south. A fence in the centre column brought it back and, at 44 by 36 um, gave better setup and fewer
hold buffers than the layout of be86960, but in every fenced layout the global route after hold repair left one
edge one track over, where the global route before the repair had none. The edges in the die's margin take the
wires of the south pins whose cells lie along the edge. The layout of be86960 routes with no edge over or at
capacity, so the RTL went back to it (commit bec42a7) and the flow was left unchanged.

Commits
-------

- 1c4bc49: first component operations on schedule, with ``lead_dispatch``.
- bec42a7: reverts 1c4bc49, with the layouts above in its message.
- The commit that adds this record: ``make workload_copies`` with the copies' patches and its bad case
  ``workload_copies_fails``, which CI runs; doc/plan.rst (Known limitations: Room at the issue port, Order of
  allocation errors in the testbench) and the testbench table of doc/plan.rst, which now lists every directed
  case.
