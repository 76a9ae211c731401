Timing classes at 1,000 ps
==========================

Before anything changed for the 1 GHz grade, the routed database of release 1.1 was timed at 1,000 ps with
no flow step. The input was the layout and the SS parasitics of the release 1.1 release run (commit cdaa955,
``runs/2026-12-20-release-1.1.rst``), read with the grade's functional constraints, which differ from release
1.1's only in the period. ``make path_classes`` (``flow/lib/path_classes.tcl``, commit 5aba546) sorts every
setup endpoint at SS into the classes of ``flow/embrasure_rf/path_classes.txt`` and fails on a failing
endpoint in no class::

    make path_classes CLASS_DEF=<release 1.1 build>/pnr/final.def \
      CLASS_SPEF=<release 1.1 build>/signoff/embrasure_rf/parasitics/SS.spef CLASS_OUT=build/path_classes_1.1

The same command then timed the grade's first layout (commit 2bf2cdb: constraints and design file at 1,000
ps, synthesis and every layout stage at that period, no RTL change) on the SS parasitics of a sign-off run
``--only slack,electrical,clocks,sdc`` of its configuration ``signoff/embrasure_rf-1000mhz.toml``. That run
gave +61.6 ps of setup at SS and +6.0 ps of hold at FF, and the class run's worst slack equals it.

Classes
-------

Slack in ps at SS, the worst endpoint of each class. A class is the start and end points given in the list.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Class
     - Release 1.1 at 1,000 ps
     - Failing endpoints
     - Grade, first layout
     - Failing endpoints
   * - Bank arbiter's compare and grant, collector into collector state
     - -68.5
     - 39 of 54
     - +61.6
     - 0
   * - Write-back port register into the pending check, scoreboard and bank lane gates
     - -66.6
     - 50 of 7,305
     - +76.6
     - 0
   * - Allocation registers of the sequencer into collectors, scoreboard gates and the issue buffer
     - -61.0
     - 55 of 2,143
     - +76.1
     - 0
   * - ``opr_ready`` into the output buffer's clock-gate enables
     - -23.0
     - 4 of 20
     - +104.9
     - 0
   * - Collector into the output buffer (dispatch selection)
     - -5.1
     - 2 of 1,632
     - +129.9
     - 0
   * - Forwarding match into the slots' lane clock gates
     - +28.3
     - 0 of 144
     - +149.8
     - 0
   * - Issue inputs
     - +20.2
     - 0 of 207
     - +133.9
     - 0
   * - ALU write-back inputs
     - +140.9
     - 0 of 280
     - +122.5
     - 0
   * - Load/store write-back inputs
     - +96.0
     - 0 of 280
     - +104.8
     - 0
   * - Ready outputs
     - +162.6
     - 0 of 3
     - +243.1
     - 0
   * - Operand outputs
     - +273.3
     - 0 of 801
     - +267.6
     - 0
   * - Macro to slot, through the crossbar (estimate)
     - +440.1
     - 0 of 5,632
     - +488.7
     - 0
   * - Bank input registers to the macros (estimate)
     - +311.7
     - 0 of 1,104
     - +405.3
     - 0
   * - All endpoints
     - -68.5, TNS -2,495.2
     - 119
     - +61.6, TNS 0
     - 0

The macro figures rest on the typical-only macro view and are estimates. The ALU write-back inputs lost 18
ps. Their worst path is now ``alu_wb_valid`` into the port register's valid flop, with two hold delay cells
on it.

Worst paths before
------------------

From ``build/path_classes_1.1``, the worst path of each failing class at 1,000 ps::

    arbiter_grant     gen_collector[0].u_collector.slot_bank[3] -> gen_collector[5].u_collector.state[7]   -68.5
    write_back_check  u_alu_port.head_warp[0] -> u_alu_port.checked_pending                                -66.6
    allocation        u_sequencer.al_dst_word[11] -> u_issue.u_head_gate.u_icg (gating check)              -61.0
    operand_ready     opr_ready -> u_dispatch.gen_lane[2].u_entry0_gate.u_icg (gating check)               -23.0
    dispatch_select   gen_collector[2].u_collector.warp[3] -> u_dispatch.gen_lane[7].entry0_q[23]          -5.1

The arbiter path leaves the launching flop at 249.2 ps and arrives at 1,232.6 ps, 983 ps of logic in 25
cells, none of them SLVT. It runs through the one-hot bank compare, the oldest-first winner, the row
multiplexer and the row compare, and two inverters on it drive 10 and 15 loads behind placement's rebuffering
(64 and 62 ps each). The write-back path adds the warp's base to the register number with a full adder
before the pending lookup, 978 ps of logic. ``opr_ready`` arrives at 787.9 ps from its 530 ps outside
delay, passes two hold delay cells (about 52 ps) and four gates, and meets the 89.8 ps setup of a large
clock gate, whose clock comes ahead of the flops.

Cause and fix
-------------

Release 1.1 was synthesized and repaired for 1,176 ps, so every path had room and the leakage price of
synthesis kept SLVT at 0.3% of the cells. Every path loses 176 ps at 1,000 ps. Synthesis at the grade's
period builds the same logic with shorter stages, and repair sizes it against 1,000 ps. The grade's first
layout uses 4,551 SLVT cells (6.8% of 66,790, from the floorplan check's count), against 25% allowed. On
the worst paths of the classes that failed, 3 of 26 cells (arbiter), 10 of 29 (write-back), 1 of 25
(allocation), 11 of 23 (dispatch) and 5 of 7 (``opr_ready``) are SLVT. The arbiter path now has 861 ps of
logic and the write-back path 841 ps. The ``opr_ready`` path has no hold delay cell left and passes five SLVT
cells to a clock gate whose setup is 92.9 ps.

No RTL change and no floorplan change was needed for setup. The restructuring of the arbiter's compare and
grant that the plan names as the first RTL target was not made, because its class closes with +61.6 ps
after synthesis at the grade's period, and a change of the slot state logic would have put the locked
testbench's coverage and mutants at risk for no gain in the release. Hold at FF is +6.0 ps in sign-off and
is treated in the grade's sign-off record.

Not run
-------

The classes were timed at SS alone. Hold is not classed here. The class list is the project's reading of
the RTL: a path whose start and end fall in no listed pair passes the run while it meets timing.
