A third warp behind two hazard waits
====================================

The sequencer's park entries let the operations of other warps pass one warp's write-after-write or
write-after-read wait at allocation, but not a second warp's wait that started one edge later. The sequencer
was mended, the compact was laid out again with a change to the macros' clock, and the layout was signed off in
a record run. The runs below were made on eight threads unless stated.

.. image:: pictures/2026-12-22-two-warp-waits.png
   :alt: Routed layout of the compact of commit 06b0c75, the layout of releases/3.0

Fault and mend
--------------

Warps 0, 1 and 2 at bases 0, 16 and 32 with count 16. Warp 0 and warp 1 each write r1.x and the execution
side holds both results. A second writer of r1.x of warp 0, one of warp 1 and an operation of warp 2 that reads
r1, r2 and r3 follow at three consecutive edges. On the RTL of f1b7c69 the operation of warp 2 was accepted at
edge 248 and reached the operand port at edge 283, 35 edges later (``+test=directed +case=two_writers``). A
component operation that waited for a hazard parked only into two free entries: warp 0's writer took the first,
warp 1's writer stayed in AL, and nothing behind it was emitted until its own wait ended. With the warp 2
operation between the two writers it was on time.

A component operation that waits for a hazard now parks into the first free entry. One that takes the second
entry closes the sequencer to its warp at that edge, so that no component operation of a parked warp enters AL
while both entries are taken and no parked entry can be overwritten. The issue port accepts nothing from the
edge after the first wait, so at most two operations are accepted behind a waiting one, and the first of them
has one component operation. If it waits too it takes the second entry, and the operation behind passes both
(commit f70062d). A new assertion of the RTL, ``park_into_free_entry``, fails in ``two_writers_pair`` on a copy
of the RTL that leaves the sequencer open to the parked warp.

Testbench
---------

Three directed cases are added to ``+test=findings`` and to ``+test=directed``:

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Case
     - RTL of f1b7c69
     - Mended RTL
   * - ``two_writers``
     - warp 2 accepted at edge 248, on the port from 283 (35 edges)
     - accepted at 248, on the port at 254
   * - ``two_writers_between``
     - passes (warp 2 accepted between the writers)
     - accepted at 247, on the port at 253
   * - ``two_writers_pair``
     - not run
     - passes; warp 1's second writer has two component operations, and no operation follows

All three pass in the two-state and the four-state simulator. With the mended RTL, random seed 4 of the twelve
runs failed on an allocation error of warp 7 reported at edge 6475: its component operation was allocated 242
edges after acceptance under operand back-pressure, and outside the strict error cases the testbench took an
allocation error as due 200 edges after acceptance. It is now due 200 edges after its component operation is
delivered, which the testbench sees. The twelve runs then pass, with 0.8713 component operations a cycle on
the workload (0.8702 on the RTL of eeebc02) and 1.0 on the peak streams. ``make bench_misses`` passes with the
three listed misses at the figures of tb/pending.

Random runs with seeds 13 to 112 of ``random``, ``hazards``, ``config`` and ``reset`` were run once on the
mended RTL. ``random`` with seeds 68, 87 and 88 fails on the error port: an allocation error of a warp that
waits in a park entry arises after a younger one of another warp, and the testbench expects allocation errors in
acceptance order. Seeds 68 and 87 fail the same way on the RTL of eeebc02, seed 88 only on the mended RTL. They
are not among the runs of the design file.

Layout
------

The first layout of the mended RTL, with the compact's flow unchanged, broke the clock report's limits derived
from the period: the macros were clocked 51.0 ps (SS) and 53.9 ps (FF) ahead of the registers' mean against
50 ps. The flow aims the macros' clock 33 ps ahead of the registers' mean at the placement estimate, which
prices the macros' branch from the clock port about 22 ps above extraction at SS. A change of that branch's
delay at SS moves it by only about 0.4 of that at FF.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Trial
     - Lead SS (ps)
     - Lead FF (ps)
     - Setup SS (ps)
     - Hold FF (ps)
   * - aim 33 ps, feeds from the tree or the port buffer
     - 51.0
     - 53.9
     - +35.7
     - +5.4
   * - aim 20 ps
     - 42.6
     - 50.7
     - +47.9
     - +9.9
   * - aims 8, 6 and 3 ps, smaller buffers allowed
     - 7.9
     - 22.4
     - +39.8
     - +6.7
   * - aim 14 ps, smaller buffers allowed
     - not routed
     - not routed
     - not routed
     - not routed
   * - aim 3 ps, port buffer feed only
     - 28.1
     - 45.2
     - +40.3
     - +9.9
   * - aim 0 ps, port buffer feed only
     - not routed
     - not routed
     - not routed
     - not routed

At aims of 8 ps and below the feed passes hung the west group on a register tree net, whose delay on to the
macros was 27 ps less than the port buffer's, and the macros ended 225.7 to 299.4 ps at SS, 74 ps apart, so
those layouts were not taken although their means met the limit. The aims of 14 and 0 ps each left one gcell
edge over capacity at global route, which the route stage refuses. The flow now feeds both groups from the
macros' port buffer alone, lets the group buffers take x5, x4f and x3 as well, and aims 3 ps ahead (commit
065ee92). Flow figures are at the final stage; the layout at eight threads equals the one at seven.

Record run
----------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran on a clean clone of commit 06b0c75 from an empty build
folder, from 17:56 to 20:43 UTC. Sign-off of release 1.1 (rebuilt by its ECO) and of the compact passed::

    SIGNOFF PASS embrasure_rf: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS embrasure_rf-compact: 29 passed; not applicable: frozen, antenna, levels, faults, record
    PASS  coverage     3 of 3 items passed, 107 s
    PASS  mutants      2 of 2 items passed, 372 s
            note: survivor 1 (all): rtl/rf_collector.sv:117: 'slot_row[i] == al_dst_row' stuck at 0 [...]
            note: survivor 17 (all): rtl/rf_collector.sv:178: gen_bank[1].u_bank.write_row[1] stuck at 0 in
                  'write_row[slot_bank[i]]', in the logic of gen_collector[1].u_collector.slot_blocked [...]
    PASS  slack        36 of 36 items passed, 827 s
    PASS  drc          3 of 3 items passed, 1311 s
            note: the deck ran on 79 of the die's 392 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 1451 s
    PASS  clocks       10 of 10 items passed, 2512 s
    figures: bench_ops_per_cycle=0.8713 synth_cells=51534 die_area_um2=37604 cell_area_um2=10232
      wire_length_um=7.8295e+05 power_mw=70.26 setup_slack_ns=0.053914 hold_slack_ns=0.009523

Coverage is 100% of lines and of branches; the second park entry's leave branch, which no run reached
before, is now reached. Mutants: 28 of 30 caught, 20 of 20 in control. The stuck-at mutant of the second park
entry's warp compare at the head of the issue buffer (mutant 108), a survivor in the record run of eeebc02, is
caught in this run by ``+test=hazards``. The compact's
figures went into runs/signoff.csv.

Release 1.1's 12 scripts passed, and release 2.2's drop-in and pin map scripts passed on its rebuild (3 passed).
Of the compact's 34 scripts, 33 passed, ``region_budget`` among them (south strip 51.5% full), and one
failed:

- ``eco_repair_fails``: "exit 0 of the record check on an unchanged record, 1 expected". The case takes the
  routed database at 5 ps of hold margin and expects nothing to repair, but this layout's routed database holds
  +3.6 ps at FF (``u_ls_port.gen_lane[6].head_q[22]/SI``), so the stage took a spare and its record passed the
  check. The case now takes 0 ps (commit 266846c), and ``make eco_repair_fails`` then passed on the same
  layout, with the record check failing on "nothing to fix" and the metal-only stage stopping on setup misses
  that no rewiring mends. Release 1.1's ``make eco11_repair_fails`` passed at 0 ps as well, both on the record
  run's build. ``make eco_repair`` itself passed in the run: 43 spares taken, no miss left.

The scripts after sign-off passed (6 of 6). ``check_port_slack`` found no port with more than +0.2 ps more
slack in the views than in sign-off, and ``check_models`` found the models within 7.7 ps (setup, limit 18) and
4.2 ps (hold, limit 13) of the netlist; the worst port of each group is in doc/integration.rst (Release 3.0).
Power with held read data is 69.59 mW against 70.26 mW on the macro model's data. The clock report read the
macros 28.1 ps (SS) and 45.2 ps (FF) ahead of the registers' mean, within the derived 50 ps.

After the run
-------------

The record run's draw of mutants left bit 1 of bank 1's write row stuck at 0 in a waiting slot's block check
alive. ``+test=findings`` now races a partial write against a reader of the same row in each bank, on a row
with each address bit set (commit 8f5cd1d). On a copy of the RTL with that mutant in collector 1 it fails at
edge 6411 on stale read data, and the unmutated RTL passes all twelve runs. No sign-off run was made on that
commit.

Not run or not met: the release run; DRC draws beyond the record run's 79 windows, so the stop rule of the
draws is not met on this layout.
