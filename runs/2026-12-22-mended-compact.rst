The compact on the mended RTL
=============================

The compact's RTL and flow now mend four faults of the earlier releases, and the compact was laid out again by
its full flow and signed off in a record run. The runs below were made on eight threads.

.. image:: pictures/2026-12-22-mended-compact.png
   :alt: Routed layout of the compact with the mended RTL, the layout of releases/3.0

Faults and mends
----------------

An operation of another warp was held behind a write-after-write or write-after-read wait at allocation,
because the AL register was the only place a component operation could wait, and behind a configuration
packet that waited at the head of the issue buffer for its warp. In the cases found at the ports it reached the
operand port 36 and 39 edges after its acceptance, and 7 edges behind a packet of an idle warp. The sequencer now
moves a component operation that waits for such a hazard into one of two park entries, takes the next one into
AL, and retries the parked one through AL when it has nothing else to emit. The issue port accepts nothing while
a component operation waits for a hazard, and accepts an operation behind a packet only in the cycle before the
packet is applied (commit d854e3b).

A hold entry that was emptied because its write-back was not pending still claimed its write stage, and with
the load/store port's priority it blocked the ALU port's write of that stage, so ``alu_wb_ready`` fell. A dropped
entry now claims nothing, and the hazard checks, reads and configuration waits no longer take it for a write.
The RTL's bank read check fired in scan shift, where the chains leave slot selects and bank enables in any state.
It is now off from a shift until the reset after it.

The clock report applied 60 ps to the registers' spread and the macros' offset at 1,000 ps, where the setup's
rule of 5% of the period gives 50 ps. The report now derives both limits from the period of its constraints
(commit 2660d11).

Testbench
---------

The latency check had been narrowed to operations that enter an empty block. It now asserts the bound for every
operation whose first component operation reads no pending source, has no older undelivered component operation
of its warp and sees ``opr_ready`` at 1, wherever the testbench can rule out a bank conflict from the ports.
On the RTL of 774dca3 eight of the twelve runs fail with it, each on an operation held behind another warp's
stall or a packet. Five directed cases, in ``+test=findings`` and alone in ``+test=directed``, failed on the RTL
of 774dca3 and pass on the mended RTL in the two-state and the four-state simulator.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Case
     - RTL of 774dca3
     - Mended RTL
   * - ``held_write``
     - accepted at edge 165, on the port from 201 (36 edges)
     - accepted at 166, on the port at 172
   * - ``packet``
     - accepted at 165, on the port at 204 (39 edges)
     - accepted at 199 as the packet is applied, on the port at 205
   * - ``idle_packet``
     - accepted at 158, on the port at 165 (7 edges)
     - accepted at 160, on the port at 166
   * - ``dropped_claim``
     - ``alu_wb_ready`` low after the edge at which the load/store hold entry dropped its write
     - passes
   * - ``shift``
     - ``read_data_after_read`` fails at the fourth shift edge (bank 3)
     - passes

The restored check found two more waits besides the writer behind its own older write-back, which no design
can avoid while write-backs carry no tag. Each stands in tb/pending with a directed case in ``+test=misses``
that fails with its figure, and ``make bench_misses`` passes only while all three fail as listed::

    held_write: fails as listed: operation of warp 0 tag 7e accepted at edge 165 is on the operand port from edge 201, 36 edges after its acceptance, where the bound is 6
    full_collectors: fails as listed: operation of warp 1 tag a9 accepted at edge 175 is on the operand port from edge 213, 38 edges after its acceptance, where the bound is 6
    dispatch: fails as listed: operation of warp 1 tag df accepted at edge 168 is on the operand port from edge 175, 7 edges after its acceptance, where the bound is 6

Six collectors held by other warps' operations that wait for pending sources leave none for the new operation,
because the issue port does not look at the collectors. An operation whose collector completes on time waits
behind older collectors of other warps that complete at the same edge, because dispatch takes the oldest. Both
could be mended in the RTL, and neither is mended here. The summary lines of the twelve runs count the
operations checked, left out for a possible bank conflict and left out under each listed case.

.. list-table::
   :header-rows: 1
   :widths: 22 13 17 16 16 16

   * - Run
     - Checked
     - Possible bank conflict
     - Writer behind held write
     - Full collectors
     - Dispatch behind older
   * - hazards 1
     - 70
     - 5
     - 0
     - 0
     - 0
   * - random 2, 3, 4
     - 92, 75, 81
     - 197, 134, 166
     - 2, 6, 4
     - 3, 4, 7
     - 81, 81, 90
   * - errors 5
     - 400
     - 1
     - 0
     - 0
     - 0
   * - config 6, 7
     - 10, 13
     - 40, 28
     - 1, 0
     - 0, 0
     - 22, 20
   * - reset 8, 9
     - 66, 56
     - 12, 9
     - 1, 0
     - 0, 0
     - 2, 4
   * - peak 10
     - 223
     - 0
     - 0
     - 0
     - 0
   * - workload 11
     - 86
     - 4,969
     - 11
     - 13
     - 594
   * - findings 12
     - 652
     - 101
     - 6
     - 0
     - 1

The workload run gives 0.8702 component operations a cycle on the mended RTL against 0.8658 before; the new
testbench gives 0.8658 on the RTL of 774dca3, so the change is the RTL's.

Layout
------

Synthesis of the mended RTL gives 51,362 cells with 11,503 registers, against 50,874 and 11,288. Placement,
the tree and routing followed the compact's flow unchanged but for the clock report. The first layout read the
macros 40.7 ps (SS) and 46.8 ps (FF) ahead of the registers' mean in the clock report, within the derived 50 ps.
A trial of an x4 macro gate with a 24 ps aim, made on the RTL of 774dca3 and reading 31.7 and 20.3 ps there,
hung both macro groups on tree nets on the mended RTL that clocked them 25 to 39 ps later than the aim. Its
report read the macros 1.3 ps after the registers' mean at SS and 2.1 ps ahead at FF, with setup at SS down
from +26.9 to +24.0 ps in the flow, so the x2 gate and the 33 ps aim stay (commit b4a5236).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Flow figure
     - Layout of 175928e
     - Mended RTL
   * - Setup at SS, hold at FF, final stage (ps)
     - +22.1, +6.4
     - +26.9, +6.3
   * - Macros ahead of the registers' mean, SS and FF (ps)
     - 56.9, 58.6
     - 40.7, 46.8
   * - Registers' spread, SS and FF (ps)
     - 28.6, 26.5
     - 32.9, 30.1
   * - Placed cells, SLVT share
     - 67,787, 6.2%
     - 70,395, 6.5%
   * - Scan chains
     - 16 of 708
     - 16 of 721 to 722

Record run
----------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran on a clean clone of commit eeebc02 from an empty build
folder, from 08:28 to 11:22 UTC. Sign-off of release 1.1 (rebuilt by its ECO) and of the compact passed:

::

    SIGNOFF PASS embrasure_rf: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS embrasure_rf-compact: 29 passed; not applicable: frozen, antenna, levels, faults, record
    PASS  slack        36 of 36 items passed, 860 s
    PASS  clocks       10 of 10 items passed, 2505 s
    PASS  power        3 of 3 items passed, 1160 s
    PASS  ir           2 of 2 items passed, 1458 s
    PASS  drc          3 of 3 items passed, 1238 s
            note: the deck ran on 79 of the die's 392 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 396 s
            note: survivor 1 (all): rtl/rf_collector.sv:117: 'slot_row[i] == al_dst_row' stuck at 0 [...]
            note: survivor 108 (control): rtl/rf_sequencer.sv:151: 'park_valid[1] & (park_entry[1].warp == head_warp)' stuck at 0 [...]
    figures: bench_ops_per_cycle=0.8702 synth_cells=51354 die_area_um2=37604 cell_area_um2=10346
      wire_length_um=8.1418e+05 power_mw=70.775 setup_slack_ns=0.046019 hold_slack_ns=0.007279

The compact's figures went into runs/signoff.csv. Release 1.1's 12 scripts passed, and release 2.2's drop-in
and pin map scripts passed on its rebuild (3 passed). Of the compact's 35 scripts, 33 passed and two failed:

- ``spare_trial``: synthesis of its patch, release 1.0's ``rf_issue``, stopped on ports that the mended
  top connects and that module lacks (``head_parked``, ``issue_hold``). The trial is now outside the
  compact's scripts and runs at commit 175928e.
- ``region_budget``: "region west lane half has negative size (8.100 x -67.578 um)". The script takes the
  south pin band's top from the 90th percentile of the south port registers' heights. On this layout the
  percentile lies at 118.4 um, above the south strip's top at 51.0 um, because the operand output registers
  of dispatch lanes 3 and 7 (all 96 of each), 42 of lane 2, 53 of lane 5 and 96 of the ALU port's 256 data
  registers stand north of it. The median of the 1,080 registers lies at 12.3 um. The check stays as it is and
  fails on this layout.

The check of the views against sign-off (``check_port_slack``) found no port with more than +0.2 ps more
slack in the views, and ``check_models`` found the models within 14.9 ps (setup, limit 18) and 4.5 ps (hold,
limit 13) of the netlist. The worst port of each group is in doc/integration.rst (Release 3.0).

Not run or not met: the release run of this commit; DRC draws beyond the record run's 79 windows, so the
stop rule of the draws is not met on this layout.
