Design review
=============

Each finding below was found by working a concrete case through the Embrasure-RF architecture plan, and each
fix is part of doc/plan.rst and doc/interface.rst. Runs are named by the testbench plusarg.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``r1 = r1 + r2`` on an idle block sets pending(r1.x) at allocation and its own source lookup sees
       that set, so component x waits for its own result and allocation stops for every warp.
     - High
     - The source lookup sees the clears of the same cycle and never the set of the same cycle (hazard
       rule 2).
     - ``+test=hazards`` (accumulate ``r1 = r1 + r2`` over xyzw, self-swizzle ``r1.xy = r1.yx``), and the
       hazard models
   * - R2
     - With ``opr_ready`` registered, dispatch does not know whether the operand shown is taken at the
       current edge, so it either shows it again (two write-backs) or overwrites it, and the safe scheme
       reaches only 0.5 per cycle.
     - High
     - ``opr_ready`` is not registered and only advances a two-entry output buffer, which dispatch fills
       from a registered count of free entries. It has the 530 ps input budget.
     - ``+test=random`` (random ``opr_ready`` backpressure, each component operation delivered once) and
       ``+test=workload``
   * - R3
     - With ``rst_n`` registered once, ``iss_ready`` stays 1 in the first cycle of reset, and an operation
       taken at the next edge is cleared with the issue buffer and lost, as are write-backs and operands.
     - High
     - ``rst_n`` clears the ready and valid flops at the first edge at which it is sampled low, the
       registered reset clears the rest, and the readies rise one edge after the registered reset ends.
     - ``+test=reset`` (valids and ``opr_ready`` held at 1 through reset, no handshake in reset, an access
       in the first cycle after reset)
   * - R4
     - A load to r5.x of warp 2 (base 64, count 32) is in flight across a reset, and after the same
       configuration and a new write of r5.x its result arrives in range and overwrites the new value or
       clears the pending bit of the younger writer.
     - High
     - ``rst_n`` is the reset of the clock domain of the shader core, and the execution lanes return nothing
       delivered before it. A write-back whose component is not pending is dropped and reported. The rest is
       an obligation of the execution side (doc/interface.rst, Reset).
     - ``+test=reset`` (stale write-backs after reset, before and after reconfiguration, each reported and
       dropped)
   * - R5
     - Warp 0 (base 0, count 32) writes r40.x, which is row 40 of warp 1, so dropping the write-back leaves
       its pending bit set and stalls every warp while accepting it corrupts warp 1. Out-of-range sources
       read warp 1.
     - High
     - An out-of-range destination is delivered with ``opr_dst_en`` = 0 and sets no pending bit. An
       out-of-range source is delivered as zero. Both are reported (DST, SRC).
     - ``+test=errors`` with the neighbouring warp checked before and after, and ``+test=config``
   * - R6
     - After a reset with ``opr_valid`` = 1 and ``opr_ready`` = 0, the output register is never clocked
       because its gate enable is its load enable, so the old operation is delivered after reset.
     - Medium
     - Every clock-gate enable includes the registered reset.
     - ``+test=reset`` (reset with an operation held in the output buffer), and the four-state simulation
       after reset
   * - R7
     - A (xyzw) is accepted at edge 0 and B at edge 1, the sequencer emits B.x at edge 5, and B leaves at
       edge 10, nine cycles after acceptance with no bank conflict.
     - Medium
     - The issue buffer accepts only when it is empty or holds one entry with one component operation left,
       and the bound is stated with its conditions (doc/interface.rst, Latency).
     - The latency assertion of every run, and ``+test=peak``
   * - R8
     - A collector held from AL to DS and reallocated only when free is busy five cycles, so three
       collectors give at most 0.6 without stalls and about 0.56 with the conflicts of the workload.
     - High
     - ``NUM_COLLECTORS`` is 4 to 6, a collector freed by dispatch can be allocated at the same edge, and
       the count is chosen nearest 50,000 cells among those that reach 0.6.
     - ``+test=workload`` (``FIGURE ops_per_cycle`` at the chosen count) and ``+test=peak``, and both at four
       and five collectors in ``make bench_collectors``
   * - R9
     - The outline was sized from a synthesis at 4 collectors, the sizing rule then picks 6, and on the same
       outline the start is 49 to 51% instead of 46%.
     - Medium
     - The collector count is fixed first, and the outline is sized from a synthesis with scan flops at
       that count and frozen at RTL freeze.
     - The trial floorplan run record in runs/, and the floorplan check script
   * - R10
     - With channels of 14 um, the narrowest that the stock tap step fills, the centre column of the north
       edge is 27 um (about 570 M5 tracks), and the 394 north pins at two tracks each need 788. They would lie
       over the macros, 84 um from the nearest row.
     - Medium
     - Channels are 8.1 um with a tap placed by script in each row. The centre column is 74 um at 4
       collectors, and the north pins are confined to it.
     - The trial floorplan run record in runs/, and the floorplan check script (pin sides)
   * - R11
     - An operation on an idle block whose first component operation reads r0.x and r4.x of a warp with
       base 0 reads rows 0 and 4 of bank 0 at edges 4 and 5, so its operands leave at t + 7 although no
       other traffic is present.
     - Medium
     - The single-operation latency bound requires that the sources of the first component operation meet no
       bank conflict among themselves (doc/interface.rst, Latency).
     - The latency assertion of every run
   * - R12
     - An ALU write and a load/store write for bank 2 are registered at edge 0, and only one of them enters
       the bank's write stage at edge 1. With one register per port and a ready fixed at edge 0, the next ALU
       write either overwrites the waiting one or the ready falls after each transfer and the port takes one
       write per two cycles. A second entry in front of the port register keeps the rate but delays the
       forward of the write that waits in it, whose reader was on the operand port at T + 4 instead of T + 2.
     - High
     - Every transfer enters the port register, which forwards at the next edge. A write that cannot enter its
       write stage moves into a hold entry behind the port register, which drains first. The pending bit
       clears when the write leaves the port register, and a read of a row that a hold entry holds waits
       (hazard rules 2, 3 and 5). The ready falls only while both entries are occupied.
     - ``+test=findings`` (a write-back behind a held write of its port, on both ports and with partial
       masks, reaches its reader at T + 2; each port takes one write per cycle to free banks, alone and with
       the other; two streams that meet in one bank lose nothing; readers and a newer writer around a write
       in a hold entry), and the hazard models
   * - R13
     - A component operation with an out-of-range source and destination, issued once per cycle while both
       write-back ports return writes that are not pending, raises up to four events per cycle for an error
       port that reports one, and the plan does not say which events are lost.
     - Medium
     - A component operation reports one event, DST ahead of SRC. Each of the four sources keeps one event in
       a flag, the flag of highest priority is reported each cycle, and a new event that finds its flag full
       is lost (doc/interface.rst, Errors). A lost event is now reported afterwards with code 6 (H3).
     - ``+test=errors`` (a burst of 32 allocation events with six dropped write-backs on each port inside it,
       compared event by event with the loss rule, and an operation with both range faults)

Findings from the signed-off block
----------------------------------

These were found by reading the block after its first SIGNOFF PASS, with its documents and run records, and
each case was then written as a test or a run. Layout figures name the run that made them.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - Independent single-component operations (``iss_wmask`` = 0001), no bank conflict, ``opr_ready`` high:
       the registered ``iss_ready`` cannot see ``iss_valid``, counts every cycle with ready high as a
       transfer and drops for the cycle after, so the stream runs at 0.5 component operations per cycle. The
       peak run on the frozen RTL gave vec4 1.0, single 0.504, mixed widths 0.878.
     - High
     - ``iss_valid``, ``iss_cfg`` and ``iss_wmask`` feed the logic of the registered ready, which counts only
       transfers that took place, so an operation of k components is followed by the next k cycles later.
       The write-back ports' ready sees ``*_wb_valid`` alike while a hold entry waits. The acceptance rule
       and the six-cycle bound are unchanged.
     - ``+test=peak`` (vec4, single-component and mixed-width phases, each failing below 1.0 per cycle),
       ``+test=findings`` (ready held high while a hold entry waits behind an empty port register)
   * - H2
     - ALU results for x of registers 0, 4, 8 and so on at every cycle all claim bank 0, and the ALU port
       goes first at the write stage, so a load/store write-back to bank 0 waits in its port register for as
       long as the stream lasts.
     - Medium
     - A load/store port that lost a write stage to an ALU claim goes first from the next edge until its
       next hand-off. Its write enters the write stage by the second edge at which the stage can take a
       write (doc/interface.rst, Bank writes).
     - ``+test=findings`` (24 ALU write-backs to bank 0 at every cycle with a load/store write among them,
       bound asserted), pipeline model cover of the priority turn
   * - H3
     - In an error burst one source raises a second event while its first waits in its flag. The second is
       lost, and the handler cannot tell.
     - Low
     - A lost ALU or load/store event sets a sticky bit that is reported with ``err_code`` 6 once no other
       flag waits, with the bits in ``err_warp``, and cleared when reported.
     - ``+test=errors`` (three bursts compared event by event, with the code 6 reports), reference check of
       every run
   * - H4
     - A configuration packet for a warp arrives while a hold entry holds a write of that warp. No test
       reached the packet's wait for hold entries, and the models left configuration out.
     - Low
     - None in the design. The message model now has configuration packets, and its run without the wait
       passes, because reads and allocation compare the held physical row. The wait stays, and its mutant
       survives the testbench (listed in doc/plan.rst, Known limitations).
     - ``+test=config`` (a packet behind a held write, then a read of the reconfigured rows),
       ``messages_config_no_hold_wait`` in ``make model``
   * - H5
     - The block's static IR drop of 2.68% (runs/2026-12-20-hold-entry-signoff.rst) left 0.32% of the 3% that
       it shares with the GPU top, whose grid from the bumps to the block's M9 pins reads more than 1% at this
       power density, so the chip misses 3%.
     - High
     - The block takes 1.5% from its M9 pins and the top 1.5% (doc/plan.rst, Static IR drop). The VDD M8
       straps lay 2.2 um beside the M6 straps, so the current ran along the 32 nm M7 straps. M8 now lies over
       every M6 strap of its net, M9 is spread evenly over the core, and the M6 straps are 0.16 um wide to
       give back routing tracks. Drop 0.77% on VSS and 0.67% on VDD (runs/2026-12-20-ir-grid.rst).
     - Goal ``ir_drop_pct`` at most 1.5 in signoff/embrasure_rf.toml, in every whole sign-off run
   * - H6
     - Hold repair added 16,347 cells, 12,382 of them on scan inputs, because the chains were stitched by
       location before the tree existed, so neighbours hung on different leaves and gates, and the repair
       margins (15 and 20 ps) exceeded the 11 to 14 ps that even a link within one leaf keeps.
     - Medium
     - The chains are relinked in the clock stage along the tree's leaves and gates, with equal lengths, and
       both repair margins are 10 ps, sized from the measured gap between the estimates and sign-off's
       extraction. 4,652 hold cells, 1,787 of them on scan inputs (runs/2026-12-20-hold-padding.rst).
     - ``make hold_cells`` (cells by class), ``make scan_shift``, the floorplan check, hold at FF in sign-off
   * - H7
     - Every whole sign-off run drew the same 90 of the die's 450 DRC windows, so four fifths of the die were
       never checked.
     - Medium
     - None in the design. Further draws of the sign-off command's sampling on the release layout.
     - DRC draws with ``--seed`` in the release record
   * - H8
     - The Liberty models were never compared with the block's own timing, and no route over the abstract had
       used the reserved M7 tracks, so a wrong arc or a blocked track would be found only at the top.
     - Medium
     - None in the design.
     - ``make check_models`` (port group slacks of the models against the netlist and SPEF at SS and FF),
       ``make check_route_over`` (a straight M7 wire on every reserved track across the abstract)

Review of the changed plan
--------------------------

The changes H1 to H3 altered the architecture, so the changed plan and interface were reviewed again against the
requirements alone, by working cases through them. Each case was then written as a test where it could fail.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - A one-cycle reset with an allocation event and an ALU event in their flags. As the plan read, only
       ``rst_n`` cleared the ready and valid output flops, so ``err_valid`` could rise after the reset with
       an event from before it, and the readies could rise one edge early.
     - High
     - None in the design: every ready and valid output flop is cleared by ``rst_n`` low and by the
       registered reset. The plan and the interface (Reset) now say so.
     - ``+test=reset`` (a one-cycle reset with both error flags, both lost bits and both output entries set;
       fails on a copy whose ``err_valid`` ignores the registered reset)
   * - N2
     - An operation whose destination waits for an outstanding load stalls at allocation (hazard rule 3)
       while every listed latency condition holds, and reaches the operand port long after six cycles.
     - Medium
     - The latency bound now excludes a destination that is pending or in a hold entry, as a hazard wait
       (doc/interface.rst, Latency). The testbench's assertion had to be narrowed alike.
     - ``+test=findings`` (write-after-write case, checked not to be asserted and to wait for the write)
   * - N3
     - Single-component operations with empty-mask operations between them deliver at 0.5 per cycle,
       against "one per cycle whatever the write masks".
     - Medium
     - The claim is now for non-empty masks. An empty-mask operation costs one issue cycle and a
       configuration packet two (doc/interface.rst, Issue port and Latency).
     - ``+test=peak`` (streams with an empty-mask operation and a packet between two operations)
   * - N4
     - A zero-mask or dropped write-back in the port register behind a waiting hold entry: the documents did
       not say when it leaves, so the port's ready could not be predicted.
     - Medium
     - None in the design: every write-back in the port register waits behind its hold entry. The
       interface (Write-back ports) states it, with the edge of its pending check and error event.
     - ``+test=findings`` (full, zero-mask and dropped followers behind a held write, next take asserted at
       the edge after the hand-off)
   * - N5
     - A load/store write taken behind an older write of its port can lose the write stage after that one
       won it, so the stated bound of T + 4 did not hold.
     - Medium
     - None in the design. The stage times are stated (macro write 2 edges after a full-mask write enters
       its stage, 5 after a read-merge-write) and the bound is given at the macro write, also behind an
       older write (doc/interface.rst, Bank writes).
     - ``+test=findings`` (write stage pairs of three mask combinations, each on its bound)
   * - N6
     - One register component returned on both write-back ports at one edge was taken twice: two bank
       writes, and the warp's in-flight count decremented twice, which can hold its next configuration
       packet for ever.
     - Medium
     - The load/store write-back is not pending when the ALU port clears the same component at that edge,
       so it is dropped and reported with code 5 (commit d0e9bce).
     - ``+test=errors`` (duplicates on both ports at one edge, and on one port at the edge the first leaves)
   * - N7
     - Allocation events at every cycle keep a waiting ALU or load/store event, and the lost-event report,
       from the error port for as long as they last.
     - Medium
     - The source reported at each edge is chosen in turn, after the source of the last report, so a set flag
       or lost bit is reported after at most one report of each other source (commit 964e27e, release 1.1).
       Configuration and allocation events can now be lost too, and code 6 names them in ``err_warp`` bits 0
       and 1 (doc/interface.rst, Errors).
     - ``+test=errors`` (error bursts, then allocation events at every edge for 300 edges with ALU,
       load/store and lost reports waiting and rejected packets between operations, every report compared
       with the reference and the bound asserted at every edge; the case alone is ``+test=turns``; fails on
       the release 1.0 issue logic, runs/2026-12-20-n7-errors.rst)
   * - N8
     - The interface said that an event lost at the edge of the lost-event report sets its bit again, which
       cannot happen, and the port table did not describe code 6.
     - Low
     - Sentence removed, code 6 described in the port table. Since the change of N7 the lost bits are
       reported while flags are set, so such an event can now set its bit again, and the interface says
       so.
     - Document only
   * - N9
     - The plan said that every input reaches only a register, next to the new input paths to the ready
       flops, and miscounted those inputs.
     - Low
     - The ready paths are listed as exceptions in the text and the port budget table.
     - Synthesis and sign-off port budgets
   * - N10
     - The area table's error flop count left out the lost-event bits and the registered reset.
     - Low
     - Row corrected to 34 flops.
     - Document only

Findings from reading release 1.0
---------------------------------

These were found by reading release 1.0 (commit fa099b2) as the GPU top receives it, with its views, run
records and documents. Each fix is part of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The hand-off views existed only as the output of ``make views``, with no files or digests in the
       release, so the top could not tell whether the views it holds are those of the release, and
       sign-off's rebuilt check had nothing to compare.
     - Medium
     - releases/1.0 and releases/1.1 hold the LEF abstract and the Liberty models and constraints at SS and
       FF. Their manifest.sha256 gives the SHA-256 of every view and of the netlist, GDS, DEF and SPEF, which
       are not committed. scripts/check_views compares a build with a manifest.
     - ``make check_views_fails`` (a damaged build fails, one that differs only in its GDS dates passes),
       ``make start`` (release 1.0 rebuilt from its commit against its manifest), and the rebuilt check of
       sign-off (the committed release 1.1 views against those built)
   * - V2
     - The seven DRC draws of release 1.0 covered 234 of the die's 450 windows and never drew 216, and the
       list of windows drawn came from a script outside the repository.
     - Medium
     - None in the design. scripts/drc_windows lists the windows of each sign-off report, their union and
       the windows never drawn. Further draws with other seeds are run on the release 1.1 layout.
     - ``make drc_windows_fails`` (five bad reports). 21 draws on the release 1.1 layout drew 314 windows
       and never drew 136, 94 of them over the macros, with no judged marker
       (runs/2026-12-20-drc-windows-1.1.rst).
   * - V3
     - The plan split the static IR drop by layer with figures from a resistive model of the grid that is not
       in the repository, so no committed file reproduced them.
     - Low
     - The split is taken out of the plan, which gives only the drops that sign-off measures (commit
       4fe1e46).
     - Document only
   * - V4
     - The route and ECO stages read the constraints before extraction, so the register at the mean clock
       arrival, from which the input delays count, was chosen without wires. The ECO stage read the FF hold
       of the input ports 6.2 to 7.7 ps above sign-off's, and only the clock stage's repair to 20 ps covered
       them.
     - Low
     - The ECO stage reads the constraints again after each extraction, and its FF input hold then lies
       within 1.0 ps of sign-off's (runs/2026-12-20-eco-repair.rst). The route and final stages still read
       them before extraction (doc/plan.rst, Known limitations).
     - The ECO stage's record, which gives the worst input hold of each port group as read and read again
   * - V5
     - Release 1.0 has 504 spare gates, 0.77% of the 65,189 placed cells, each with its own tie cell, and no
       spare flop, where the plan gave 1 to 2%. A fix that needs state needs new base layers, and the repair
       path of the ECO stage had never changed a cell.
     - Medium
     - None in the base layers of release 1.0. doc/integration.rst (Spare cells) gives the figures, and the
       next base-layer release should carry spare scan flops on the chains, their lengths kept equal, and
       spare gates at 1 to 2%. The ECO stage has a metal-only mode that mends hold misses with spare gates.
     - ``make eco_repair``, ``eco_repair_normal`` and ``eco_repair_fails`` on the release 1.0 routed
       database (runs/2026-12-20-eco-repair.rst)
   * - V6
     - The figures of ``make model`` in doc/hazard_models.rst are those of commit 84117d7, before the RTL
       change d0e9bce, and the models had not been run since.
     - Low
     - None in the design. ``make model`` runs again on the release 1.1 sources.
     - ``make model`` on commit 5aba546, whose RTL is that of release 1.1: all 22 runs as listed (W2)
   * - V7
     - The patch of finding N7, mapped onto spare gates, took 223 of the 504. They lie up to 100 um apart on
       the 33 um grid of their groups and the patch is about 13 gates deep, so setup at SS fell from
       +83.5 ps to -762 ps (patch stage with ``PATCH_CELLS=spares``).
     - Medium
     - The patch is placed on 151 new cells on free sites, where fill gives way, and every cell of release
       1.0 keeps its master and place. The change therefore needs new base layers (doc/plan.rst, Spare cells
       and ECO). The patch stage's record gives setup at SS +83.6 ps and hold at FF +7.7 ps on the flow's
       extraction, with no router violation.
     - Sign-off's frozen check against the rebuilt release 1.0 layout (151 cells added, none removed or
       moved), and its equiv and rtl checks on the changed layout

Findings from reading release 1.1
---------------------------------

These were found by reading release 1.1 (commit cdaa955) as the GPU top receives it, with its run records,
before the working design moved on to a faster grade.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - Release 1.1 was built from the working RTL: ``make layout`` rebuilt release 1.0 and took as its patch
       whatever differed between that netlist and the synthesized ``rtl/``. A timing change of
       ``rf_collector.sv`` for a faster grade that renames or splits registers changes the patch and the
       layout, and the rebuilt check against ``releases/1.1`` fails. The change had no ``eco/`` folder and
       no sign-off configuration of its own.
     - Medium
     - Release 1.1 is held as an ECO in ``eco/1.1``: the change of ``rtl/``, ``tb/`` and the interface
       between fa099b2 and cdaa955 as a patch that ``make eco11`` applies to a copy of the release 1.0
       sources, the patch, metal-only ECO and views scripts as released, and every stage run in that copy
       with its own flow, constraints and synthesis script. ``signoff/embrasure_rf.toml`` signs off that
       build with its frozen table. ``make layout`` is the full flow of the working design. Git runs in the
       repository, since ``build/`` may be a link outside it.
     - ``make eco11_check`` on a clean clone whose ``build/`` is a link outside it, equal to
       ``releases/1.1/manifest.sha256``, and again with ``rtl/rf_collector.sv`` edited, with no stage run
       (runs/2026-12-20-eco-form-1.1.rst)
   * - W2
     - The review table's V6 row said the models had not been run on the release 1.1 sources, while the N7
       record gave such a run, and doc/hazard_models.rst named commit 84117d7 as the last run.
     - Low
     - None in the design. ``make model`` ran again on commit 5aba546, whose RTL is that of release 1.1 and
       of the 1 GHz grade: all 22 runs ended as listed, in 20 minutes with four threads. doc/hazard_models.rst
       gives that run and its states and times, and V6's row names it.
     - ``make model`` on commit 5aba546 (runs/2026-12-20-release-2.0.rst)
   * - W3
     - The project's equivalence run on the patched netlist of release 1.1 ended undecided. Three registers
       of release 1.0 hold RTL registers of other names and found no partner by name, so only sign-off's
       equiv and rtl checks decided the change.
     - Low
     - ``make equiv11`` gives the proof the register pairs of ``eco/1.1/eco_registers.txt``, which the patch
       finder uses, and no synthesis stages as hints. The stages of the copy's synthesis lead to a netlist
       that the layout does not hold, and with them and the pairs the proof still ended undecided.
     - ``make equiv11`` on the rebuilt netlist (equivalent, 49 s), and ``make equiv11_fails``: a pair list
       with a missing register, swapped pairs and a changed patch gate each fail
       (runs/2026-12-20-eco-form-1.1.rst)
   * - W4
     - A patch of N7's depth took 223 of the 504 spare gates of release 1.0, spread over 100 um, and missed
       the clock by 762 ps at SS, so the 850 MHz block has no metal-only path for a change of that size and
       none for a change that needs state.
     - Medium
     - The grade's base layers carry 964 spare gates (1.41% of the placed cells) and 40 spare scan flops.
       Ten groups of 82 gates and four flops stand at the centres of the control registers (error port,
       issue, sequencer, collector state, scoreboard and write-back port control) with the kinds of the N7
       patch, and 18 groups of buffers and inverters on the old grid serve the metal-only hold repair. The
       spare flops make each of the 16 chains 708 flops long. The 850 MHz releases keep their spares.
     - ``make spare_trial``: the N7 change mapped in reverse onto the grade's spares took 62 gates, 5 deep
       and within 24 um, and setup at SS went from +40.6 to +30.3 ps on the flow's extraction, hold at FF
       stayed +8.5 ps (runs/2026-12-20-grade-spares.rst)
   * - W5
     - The route and final stages read the constraints before extraction, so their input-port hold read
       6 to 8 ps high at FF.
     - Low
     - In the working flow, the route, ECO and final stages read the constraints again after extraction,
       and each stage's log prints setup at SS and hold at SS and FF in the form of sign-off's items. The
       850 MHz releases keep their stages as released.
     - The grade's stage logs beside its sign-off run: setup +40.6 ps and hold +8.5 ps at FF in the final
       stage, +46.4 ps and +7.1 ps in sign-off (runs/2026-12-20-release-2.0.rst)
   * - W6
     - 136 of the 450 DRC windows of release 1.1 were never drawn by the deck's sampling, 94 of them over the
       macros, so a fault there would not be seen.
     - Low
     - None in the design. The grade's layout was drawn with further seeds, to stop once three draws in a
       row added at most two windows each. Ten draws reached 258 windows and left 192, 135 of them over or
       beside a macro. The last draw added 3 windows, and the draws ended before the stop rule was met.
     - ``scripts/drc_windows`` on the ten reports: 0 judged markers (runs/2026-12-20-release-2.0.rst)

Review of the speed grade plan
------------------------------

The plan of the 1 GHz grade (doc/plan.rst, Timing budget of the 1 GHz grade) was reviewed against the
release records, with its budgets recomputed. The budget arithmetic held, and two faults were found.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The plan said that ``opr_ready`` drives only data multiplexers and no clock-gate enable. In
       ``rf_dispatch`` it forms ``load0`` and ``load1``, which enable the output buffer's 18 clock gates,
       and a gate takes its clock ahead of the flops. At 1,000 ps the path misses: -23.0 ps on the release
       1.1 layout. The forwarding match has the same form into the slots' lane gates.
     - Medium
     - doc/plan.rst corrected in its port list, budget table and budget text, and the path is one of the
       grade's classes. The grade closes it by synthesis and repair at its period: five SLVT cells on the
       path and no hold delay cell.
     - ``make path_classes`` on the release 1.1 layout at 1,000 ps (-23.0 ps), on the grade's first layout
       (+104.9 ps, runs/2026-12-20-grade-timing-classes.rst) and on release 2.0 (+103.1 ps,
       runs/2026-12-20-release-2.0.rst), and sign-off's port slack on the grade
   * - G2
     - The plan named the cross-collector allocation and dispatch logic as the leading path. The worst path
       runs from one collector's ``slot_bank`` through the bank arbiter's row compare and oldest-first grant
       into another collector's state register, -68.5 ps at 1,000 ps, so a restructuring of allocation and
       dispatch alone leaves it.
     - Medium
     - The arbiter's compare and grant is the first class of the grade's timing. Synthesis and repair at
       1,000 ps close it with +61.6 ps on the grade's first layout and +73.8 ps on release 2.0, whose worst
       path (+46.4 ps) is an issue input, so the RTL restructuring was not needed and not made.
     - ``make path_classes`` before and after (runs/2026-12-20-grade-timing-classes.rst) and on release 2.0
       (runs/2026-12-20-release-2.0.rst), and sign-off's slack check on the grade

Findings from reading release 2.0
---------------------------------

Release 2.0 (commit 222e6b9 and the records after it) was read as the GPU top receives it. Both
configurations had passed sign-off, and the findings concern the hand-off and the project's own checks.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X1
     - The grade's pins were placed again from its own cell placement, and 1,475 of the 1,509 signal pins lay
       up to 87 um from release 1.1's. A top routed to the release 1.1 abstract would have open connections
       with the grade, so its floorplan would have to be redone for a speed grade.
     - High
     - From release 2.1 the floorplan fixes every signal pin at the layer and rectangle of the release 1.1
       abstract, found by name, and stops on a port that the map lacks or a map pin that the design lacks.
       The placer no longer places pins in the grade.
     - Sign-off's ``rebuilt`` check of ``releases/1.1/embrasure_rf.lef`` against the grade's built abstract
       (byte for byte, no release 1.1 rebuild needed), ``make pin_map_fails`` (runs/2026-12-21-grade-pin-map.rst,
       runs/2026-12-21-release-2.1.rst)
   * - X2
     - Two of the three bad cases of ``make equiv11_fails``, the changed patch gate and the swapped pairs,
       ended undecided after about ten minutes and passed on any non-zero exit, so they did not show that a
       wrong gate is found.
     - Medium
     - ``make equiv11`` adds a proof of the routed netlist against the copy's synthesized netlist with the
       registers paired by name, and of that netlist against the RTL. The bad cases run the paired proof and
       must end with its non-equivalence verdict and the listed point; an undecided end fails the case. The
       direct proof against the RTL still decides no bad netlist.
     - ``make equiv11_fails``: the gate case ends not equivalent at ``u_issue.lost_flag[0]`` (fed by
       ``eco_124``), the swapped case at ``u_issue.config_lost_flag``, in about 15 s each; a 1 s budget makes
       the swapped case fail as undecided (runs/2026-12-21-release-2.1.rst)
   * - X3
     - The issue inputs lost 87.5 ps when the spares came into release 2.0, and the cause was not traced. With
       the north pins fixed, a spare group between them and the issue registers could take the rest.
     - Medium
     - The trace found hold delays on the issue ports' nets ahead of the port buffers, padding the long
       branch into the issue unit's ready register (133 ps at SS on ``iss_wmask[2]``), with and without
       spares. The clock and route stages now hold the input ports' nets and buffers during hold repair. The
       issue and sequencer spare groups stand in their registers' southern half.
     - ``make path_classes`` before and after each change and on release 2.1 against release 2.0
       (runs/2026-12-21-grade-pin-map.rst)
   * - X4
     - The handed-off parasitics and constraints were not compared with sign-off's port slack. On release
       2.0, 1,500 port checks read more than 3 ps more slack with the views than in sign-off, up to +17.4 ps.
     - Low
     - The views stage measures its clock arrival under sign-off's port driver, and the hand-off SPEF is
       extracted as sign-off extracts it.
     - ``make check_port_slack`` and its bad case after the grade's sign-off run: largest optimistic
       difference +1.4 ps (runs/2026-12-21-grade-pin-map.rst, runs/2026-12-21-release-2.1.rst)
   * - X5
     - The DRC window union of the grade was still growing when the draws stopped, and 192 windows were never
       drawn.
     - Low
     - None in the design. Release 2.1 is drawn with further seeds, beside other runs, until three draws in a
       row add at most two windows each.
     - ``scripts/drc_windows`` on the reports of release 2.1: eleven draws, 264 of 450 windows, 0 judged
       markers; the last three draws added 6, 9 and 7 windows, so the stop rule was not met
       (runs/2026-12-21-release-2.1.rst)
   * - X6
     - The "Not checked" list of the integration notes did not say which release each item concerns.
     - Low
     - Each item names its release. Document only.
     - doc/integration.rst (Not checked)

Review of the release 2.1 plan
------------------------------

The plan of release 2.1 was reviewed through the sign-off configuration, the build, the timing models and
the supply. Five faults were found and the plan was corrected.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The plan proved the pin map with ``[frozen]`` against the rebuilt release 1.1 layout, which exists only
       after ``make start`` and ``make eco11``. On a clean clone the grade's check would fail, and a fault of
       the release 1.1 rebuild would fail the grade.
     - High
     - The grade's configuration compares the committed release 1.1 abstract with its built abstract
       (``[[rebuilt]]``), with no rebuild.
     - The grade's sign-off runs (runs/2026-12-21-release-2.1.rst)
   * - P2
     - ``[frozen]`` compares DEF pin shapes only, not the supply pins, the obstructions or the abstract, so a
       change of the supply straps for the grade's current would pass it.
     - Medium
     - The byte comparison of P1 covers pins, supply pins, obstructions and outline.
     - As P1
   * - P3
     - The top balances its clock to the block's insertion delay, and release 2.0's was 10 to 25 ps larger
       than release 1.1's. Timed in one top, its input hold at FF fell by up to 10.9 ps (issue inputs).
     - High
     - The grade's ``max_clock_tree_path`` within 5 ps of release 1.1's at SS and FF, and its models' input
       hold at FF no more than 3 ps below release 1.1's for any group: the repeater on the clock pin's wire
       is taken out, the tree is rooted in a BUFx24 with BUFx16f allowed below it, and the input ports are
       repaired to 25 ps of hold.
     - ``make check_dropin`` with release 2.0 as its bad case: -2.8 to -4.6 ps of insertion delay, every input
       group within the limit (runs/2026-12-21-grade-pin-map.rst)
   * - P4
     - The integration notes gave the top its IR share at the 850 MHz block's load. The grade draws 79.1 mW,
       113 mA a rail, so a top grid that just meets 10.5 mV at 103 mA reaches 11.5 mV with the grade.
     - Low
     - The notes give the top's share at the grade's load. Document only.
     - doc/integration.rst (Supply pins)
   * - P5
     - One issue spare group of release 2.0 stood between the north pins and half of the issue registers, and a
       sequencer group lay beside the line from ``iss_wmask[2]`` to the other half.
     - Low
     - Traced first (X3). The issue and sequencer groups take the centres of their registers' southern half.
     - ``make path_classes`` on release 2.1 (runs/2026-12-21-grade-pin-map.rst)

Findings from reading release 2.1
---------------------------------

Release 2.1 (commit da8242d and the records after it) was read as the GPU top receives it. Both
configurations had passed sign-off, and the findings concern the power, the DRC draws and the records.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Y1
     - No release had a power goal, and every macro was clocked in every cycle. The view charges 1.345 pJ on
       each clock edge, 21.5 mW for the eight macros at 1 GHz, and on the workload each bank is idle in about a
       third of its cycles, so the grade drew 78.7 mW where the top's supply was set for 71.9 mW.
     - Medium
     - Release 2.2 clocks each macro through a gate of its own, enabled by its bank's registered chip enable,
       and sets release 1.1's 71.9 mW as a goal on ``power_mw``.
     - Sign-off's power figures and ``make power_kinds`` before and after: 78.7 mW (release 2.1, rebuilt
       from its commit) against 70.1 mW (runs/2026-12-21-release-2.2.rst)
   * - Y2
     - The DRC stop rule of X5 was not met, and 137 of the 186 windows never drawn lay over or beside a macro.
     - Low
     - None in the design. Release 2.2 is drawn with further seeds until three draws in a row add at most
       two windows each, and the record gives how often windows beside a macro are drawn.
     - ``make drc_windows`` with ``DRC_WINDOWS_DEF`` on 25 draws of release 2.2, the default and seeds 1 to
       24: 321 of 450 windows, no judged marker; windows beside a macro drawn 2.04 times each against 7.83
       elsewhere, and 93 of the 129 windows never drawn beside a macro; seeds 22, 23 and 24 added 2, 1 and 2
       windows, so the stop rule was met (runs/2026-12-21-drc-windows-2.2.rst). Ten draws with the release
       gave 253 windows (runs/2026-12-21-release-2.2.rst)
   * - Y3
     - Two run records quoted a clone's absolute path on the machine that ran them.
     - Low
     - Paths relative to the clone. Document only.
     - runs/2026-12-21-release-2.1.rst (DRC windows), runs/2026-12-20-eco-form-1.1.rst

Review of the release 2.2 plan
------------------------------

The plan of release 2.2 was reviewed against the kit's macro view, the workload, the floorplan, the clock
stage, the testbench's macro model and the drop-in rules. Five faults were found and the plan was corrected.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A goal of a tenth below 78.7 mW could not be reached: 32 mW of it is sign-off's fixed budget of 4 mW a
       macro, and the levers of the plan end near 72 mW.
     - High
     - The goal is release 1.1's 71.9 mW, with the breakdown measured first and the levers named from it.
     - The grade's goal on ``power_mw``: 70.1 mW; ``make power_kinds`` and ``make bank_occupancy``
       (runs/2026-12-21-release-2.2.rst)
   * - R2
     - The testbench's macro model drives random read data at every edge without a read. Gated, it holds, so
       part of the measured saving is the model's and not the design's.
     - Medium
     - The saving is given in three parts: the macros' clock pins, the model's idle read data (estimated with
       a copy of the model that holds its read data, outside sign-off) and the cells.
     - ``make held_read_power`` on releases 2.1 and 2.2 (runs/2026-12-21-release-2.2.rst)
   * - R3
     - One gate for a bank would drive two macros 112 to 261 um apart, and the released clock stage started
       its feed search at the first macro's clock net, which behind a gate is that gate's output.
     - Medium
     - A gate for each macro beside its clock pin, the feed search started at the clock port, and the lead
       raised by the gate's delay. The tree's nets near the macros come too late for the gate, so the gates
       hang on a branch of their own from the clock pin.
     - The clock stage's log, ``make clock_report``, sign-off's equivalence and timing
       (runs/2026-12-21-release-2.2.rst)
   * - R4
     - The drop-in rules leave the tree a window of -0.4 to +5.2 ps at FF against release 2.1, not +-5 ps, and
       the port inputs' 25 ps of hold margin cannot be trimmed.
     - Medium
     - The tree held inside the window, the input ports kept at 25 ps, and ``make check_dropin`` run after
       each change. Without the macros' buffers on its leaves the tree came out 3 ps earlier at FF and 16 ps
       at SS than release 2.1's, and a weaker first buffer brought it back.
     - ``make check_dropin``: insertion +3.2 to -1.4 ps at SS and -3.9 to -3.7 ps at FF against release 1.1,
       every input group at or above release 1.1's hold less 3 ps (runs/2026-12-21-release-2.2.rst)
   * - R5
     - The top's IR share given at the grade's own load is too low for a top that takes both parts once the
       grade draws less than release 1.1.
     - Low
     - The share is given at the larger of the two parts' loads, release 1.1's. Document only.
     - doc/integration.rst (Supply pins)
   * - Z1
     - Release 2.2 had no run in which sign-off and every project script passed: ``make eco_repair`` failed
       in its record and release runs on one endpoint that the stage's own rerouting left at +10.0 ps, and
       the second repair round that mends it came after the release commit.
     - High
     - The release run made again on a fresh clone of commit 92da288, which holds the second round, with the
       views still equal to ``releases/2.2``. That commit is release 2.2's in ``RELEASE_COMMITS``, the README
       and doc/release_notes.rst.
     - The release run of 92da288 (runs/2026-12-21-release-2.2.rst, Release run of 92da288)
   * - Z2
     - The README had grown to 23.5 KB, most of it the history of six releases.
     - Medium
     - The history moved into doc/release_notes.rst, a section a release. Document only.
     - README and doc/release_notes.rst
   * - Z3
     - The supply claim compared release 2.2 with release 1.1 under the testbench's random read data, and
       release 1.1 was never measured with the read data held.
     - Low
     - ``make held_read_power_11`` on release 1.1's ECO build, and both parts on both bases in
       doc/integration.rst (Supply pins).
     - ``make held_read_power_11``: 70.36 mW against 71.93 mW, so release 2.2 draws 0.89 mW less than release
       1.1 with held read data (doc/integration.rst, Supply pins)
   * - Z4
     - The route stage accepted five to eight gcell edges over their adjusted capacity in one column beside
       the east macros, with its tolerance raised to two tracks, and the cause was not traced.
     - Medium
     - Traced to the clock tree, which moved the 18 gates of a collector lane onto their registers' common
       middle and sized them to DC gates with full-width M2. The place stage now puts the register clock
       gates apart near their registers at one size and keeps them FIRM (``flow/embrasure_rf/gates.tcl``),
       and detailed routing starts only with no edge over its adjusted capacity.
     - Release 2.2's placement again with the change: no edge over in either global route. The compact's
       global route and route stages: no edge over (runs/2026-12-21-compact-outline.rst)
   * - S1
     - The smaller outline was budgeted by average density, while most of the saving lands on the crossbar.
     - High
     - The outline budgeted by region from release 2.2's final DEF (``make region_budget``). The crossbar is
       sliced by lane with the slot registers and spreads over the whole strip, not into the centre column
       (doc/plan.rst, Compact outline).
     - The region budget and trial placements c1 to c4 (runs/2026-12-21-compact-outline.rst)
   * - S2
     - Freezing the outline at placed timing within 5% of the period could freeze an outline that ends
       with negative slack, since placed and final slack have differed by about 45 ps.
     - Medium
     - The outline is frozen only with no negative placed slack at SS under the stated conditions and no
       global route edge over its adjusted capacity.
     - Trial c4: placed +19.6 ps, no edge over (runs/2026-12-21-compact-outline.rst)
   * - S3
     - The project's checks encoded the frozen outline and the drop-in, so every landing of the compact
       would fail CI and nothing would hold it to 37,604 um2.
     - Medium
     - ``signoff/embrasure_rf-compact.toml`` with the locked limits, the grade's goals, ``die_area_um2`` at
       most 37,604 and no drop-in items. ``scripts/check_floorplan`` takes the starting utilization, the die,
       the pin regions and the reserved tracks from the setup. The drop-in and pin map scripts run in release
       2.2's build.
     - CI (``make ci``) and the compact's sign-off runs
   * - S4
     - Once the working flow builds the compact, no run would check release 2.2 again.
     - Medium
     - Z1's release run first, then ``make signoff`` lays release 2.2 out again from commit 92da288 against its
       manifest and runs its drop-in and pin map scripts there (``make signoff-22``).
     - The release run of 92da288 and ``make signoff-22`` in later record and release runs
   * - S5
     - The compact would pay the 25 ps input hold margin that only the drop-in asked for.
     - Low
     - The compact repairs its input ports to 20 ps, and doc/integration.rst gives their hold.
     - Hold cells by kind and input hold at FF in runs/2026-12-21-compact-outline.rst
