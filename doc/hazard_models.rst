Hazard models
=============

The hazard rules of the operand pipeline are checked by two Murphi models before the RTL of the scoreboard,
collectors, bank arbiter, write stages and write-back ports is written. The pipeline model steps the block clock
edge by clock edge with its tables. The message model drops the clock and lets every message between the units
arrive after any delay, so it shows which orderings the rules depend on. Both are checked with the Rumur model
checker, which compiles a model to C. ``make model`` builds and runs every configuration into ``build/model/``
and fails when a run does not end as listed below. It is not part of CI.

Both models give each write-back port a port register and a hold entry behind it. Every accepted write-back is
loaded into the port register, which is the only forwarding source. A write that leaves the port register while
its bank's write stage cannot take it waits in the hold entry, which forwards nothing.

Reference and data
------------------

Both models carry the reference state, which is the result of executing the component operations one at a time
in issue order. A write flips the lanes of its write-back lane mask, so lane values are 0 or 1. Every value that
the model stores (bank rows, read data, write stage entries, port registers, hold entries, slot references) is
kept relative to the reference, so the reference itself is always zero and an idle block has a single data state.
A value that is read one write too early or too late differs from the reference in every lane that the write
covers.

Each slot lane is compared with the reference when it is filled, from a forwarded write-back or from a bank read.
A filled lane never changes again, so this is the value delivered on the operand port. The execution side chooses
the lane mask of each write-back when the operation is allocated. This is equivalent to choosing it on return,
because every choice is explored.

Pipeline model
--------------

``model/rf_pipeline.m`` has one rule per clock edge. Its parameters are the inputs of that edge, which are an
arrival on each write-back port whose ready is high (any delivered write that has not yet returned, on either
port, from the edge after its delivery) and ``opr_ready``. A second rule loads the sequencer output register
between edges with any legal component operation, so issue timing is free. The state holds the following.

================================  =========================================================================
item                              contents
================================  =========================================================================
sequencer output register         destination, sources, write-back lane mask, position in its warp
scoreboard                        one pending bit for each register component
collectors                        busy, age, position in its warp, destination, and for each slot its state
                                  (filled, waiting, held for its first cycle, needs read, granted, read),
                                  register component, read flag (late-flag run only), per-lane fill and
                                  per-lane reference
output buffer                     two entries, dispatch loads from the occupancy of the edge before
write-back ports                  port register, hold entry with row, lane mask and data, registered ready
write stages                      one entry per bank with row, lane mask, data and phase
banks                             access register, read data register, rows
================================  =========================================================================

Each edge is computed from the registered state of the edge before. The timing follows the pipeline table of the
architecture.

=========================  ==================================================================================
event                      edge
=========================  ==================================================================================
read grant                 RQ, access register loaded
macro read                 grant + 1
slot load                  grant + 2 (CO), the collector can dispatch at grant + 3 (DS)
forward                    every edge at which the write sat in a port register during the cycle before, so
                           T + 1 for a transfer at T
port register leaves       T + 1 when the hold entry is empty, otherwise the edge at which the hold entry hands
                           off, with the pending clear
hold entry hand-off        from one edge after entry, at the first edge at which the write stage can take it
                           (decision 5)
full-mask write            hand-off H, grant H + 1, macro write H + 2, entry free and reloadable at H + 2
partial-mask write         hand-off H, read grant H + 1, macro read H + 2, merge H + 3, write grant H + 4,
                           macro write H + 5
lane mask zero             leaves the port register like any write, clears pending, no hold or write stage entry
=========================  ==================================================================================

Message model
-------------

``model/rf_messages.m`` has one rule per action of a unit and one per message arrival. A message waits in a
mailbox of its receiver until its arrival rule fires, and an arrival that the receiver's state does not expect
is an error. The allocation reads and sets the scoreboard, loads the collector, and flags each source as waiting
or needing a read. The arbiter grants the write stage first, else any requesting slot whose row neither the write
stage nor a hold entry holds, and grants every slot that requests that row. A port register forwards to every
waiting slot. It leaves whenever its hold entry is empty, and then posts the forwards still owed, clears pending
and hands off to the write stage, or moves into the hold entry when the stage cannot take it or the ALU port claims
that bank. A write-back that finds the port register occupied makes it leave in the same step, as at a transfer
edge. Dispatch takes the oldest collector.

=====================  ======================  ==========================  ===================================
message                sender                  receiver                    expected in
=====================  ======================  ==========================  ===================================
allocation             allocation              collector                   loading
read data              bank                    slot                        granted
write-back arrival     execution side          port                        delivered write with pending bit set,
                                                                           and a free port register or an
                                                                           empty hold entry
forward                port register           slot                        waiting
hand-off               port register or hold   write stage                 empty
                       entry
pending clear          port register           scoreboard                  set
merge read data        bank                    write stage                 reading
write completion       bank                    write stage                 writing
=====================  ======================  ==========================  ===================================

Read requests and grants, dispatch and delivery take effect in the step of their action. Hand-off with pending
clear, and allocation with collector load, are one step each, as in the RTL, where each is one edge. The two
variants that split them into separate messages are the counterexamples below.

Configuration
~~~~~~~~~~~~~

The message model can also run configuration packets (``CONFIGS`` above 0). Each warp then has a base and a size
in a table, and register r of warp w is register component base + r when r is below the size. A packet is any
change of one warp's entry that the configuration rules accept. It takes effect in one step once its warp is
idle, so the operations allocated before that step use the old table and those after it the new one.

The model reads the table where the RTL does. Allocation maps the registers of an operation through it. A write
in a port register is known by its warp and register, as the port register of the RTL holds ``*_wb_warp`` and
``*_wb_reg``, and finds its register component through the table of the step in which it forwards or leaves. A
waiting slot takes a forward when warp and register match, as the slot tags of the RTL do. Hold entries, write
stages, pending bits and the read and write checks use register components only. A write is outstanding for its
warp from its allocation until a retire that arrives in any step after the write has left its port register.

A packet waits while its warp has a busy collector, an outstanding write (``WAIT_WRITES``) or a write in a hold
entry (``WAIT_HOLD``). Two checks are added: a port register maps its write to the register component of its
allocation, and a forward goes to a slot of that component.

Checks
------

=============  ===========================================================================================
check          how
=============  ===========================================================================================
ownership      an allocated write finds no write of its register component between allocation and hand-off,
               every returned write finds its pending bit set, the pending bits match the writes in flight,
               and no write stage or hold entry is loaded while occupied
data           every filled lane equals the reference
configuration  messages: a port register maps its write to the register component of its allocation, and a
               forward by warp and register reaches a slot of that component
order          each operation carries the number of older operations of its warp in flight, which must be 0
               when it leaves the operand port
latency        pipeline: a slot that waits for a write that sat in a port register during the cycle before an
               edge is filled at that edge, so every write-back transferred at T fills the slots that wait for
               it at T + 1
port           pipeline: no write-back finds its port register still occupied at its transfer edge, and ready
               is high only while the port register can be loaded. Messages: no write-back finds both entries
               of its port in use. Both: every returned write sits in exactly one port register.
deadlock       pipeline: no state in which every input choice leaves the state unchanged (stuttering
               deadlock), and in the liveness run an idle block stays reachable from every state. Messages:
               from every state a state is reachable in which all operations are complete and the ports empty.
coverage       in the main pipeline run the following must be reached: write-after-read and write-after-write
               stalls, a write-after-write stall on a hold entry, a read held behind the write stage and behind
               a hold entry, a source held for its first cycle, a partial forward followed by a bank read, both
               port registers waiting for one write stage, a hold entry in use, a port register forwarding while
               its hold entry waits, read-merge-write, one read granted to two slots, and a full output buffer.
               The one-bank run must also reach both hold entries holding writes for one bank. The message
               model must reach a hold entry in use and a forward while the hold entry waits. With packets it
               must reach a packet that waits for a hold entry alone, and without the hold entry wait a hold
               entry holding a component that its warp no longer maps, one that belongs to the other warp,
               and a read of it by the other warp.
=============  ===========================================================================================

Sizes and results
-----------------

The pipeline model has one warp with three register components (r0.x in bank 0, r0.y and r1.x in bank 1), two
lanes, two collectors with one source slot, two banks, both write-back ports and write-back lane masks 0x1 and 0x3.
Register components r0.y and r1.x collide in bank 1, and r0.x and r0.y are components of one register. The number
of writes and store operations in flight is cut to three, where a write counts from its allocation until a write
stage takes it, in a hold entry too. Each further run changes the items listed. Both hold entries hold writes for
one bank only when three register components share a bank, so that cover is checked in the one-bank run. The
message model has two register components in two banks, two lanes, two collectors, both ports, four operations and
lane masks 0, 0x1 and 0x3. Its configuration runs add a second warp and two packets. Warp 0 starts with both
register components and warp 1 with none. Of these runs only ``messages_config_liveness``, with three operations,
checks the liveness property, and the covers of the plain run are checked in the plain run alone.

The last run of ``make model`` was on commit 5aba546, whose RTL is that of release 1.1 and of the 1 GHz grade.
All 22 runs ended as listed, in 20 minutes with four threads, beside a layout run (runs/2026-12-20-release-2.0.rst).
The states and times below are that run's, as the checker reports them, and a failing run stops at a
counterexample whose state count varies with the threads. Before writes in hold entries were counted in flight,
every run also ended as listed, with up to six times the states and at most 203 seconds (``pipeline_sources``,
6,061,718 states).

=============================  ==========================================  ==========  =====  ===================
run                            change                                      states      time   result
=============================  ==========================================  ==========  =====  ===================
pipeline                       none                                        2,949,306   50 s   pass
pipeline_one_bank              one bank, holding all three components      1,317,738   23 s   pass
pipeline_masks                 all four lane masks, two in flight          1,781,137   31 s   pass
pipeline_sources               two source slots, two in flight             1,538,995   57 s   pass
pipeline_warps                 two warps of one register each, four        394,881     10 s   pass
                               components, two in flight
pipeline_liveness              two in flight, idle reachable               174,106     25 s   pass
pipeline_late_flag             read flag registered one edge late          3,352,830   53 s   pass
pipeline_no_war_stall          write-after-read stall removed              3,676,434   63 s   pass
pipeline_waw_early             destination check sees the clears of the    265,240     5 s    data error
                               same edge, two in flight
pipeline_no_hold_waw           destination check blind to hold entries,    220,172     3 s    data error
                               two in flight
pipeline_no_stage_wait         read wait behind the write stage removed,   39,112      < 1 s  data error
                               two in flight
pipeline_no_hold_wait          read wait behind hold entries removed,      45,859      1 s    data error
                               two in flight
pipeline_late_unheld           late read flag without the first-cycle      155,373     2 s    data error
                               wait, two in flight
pipeline_clear_unseen          source lookup without the clears of the     76,752      1 s    deadlock
                               same edge, two in flight
pipeline_own_set               source lookup sees its own set, two in      57          < 1 s  deadlock
                               flight
messages                       none                                        837,154     51 s   pass
messages_split_handoff         pending clear and hand-off as two messages  8,046       < 1 s  data error
messages_split_alloc           allocation reaches the collector later      1,719,698   170 s  liveness violated
messages_config                two warps, two packets, no liveness         10,824,308  161 s  pass
messages_config_liveness       two warps, two packets, three               1,036,892   95 s   pass
                               operations
messages_config_no_hold_wait   packet without the wait for hold            11,269,748  171 s  pass
                               entries, as messages_config
messages_config_no_write_wait  packet without the wait for outstanding     10,406      1 s    configuration error
                               writes, as messages_config
=============================  ==========================================  ==========  =====  ===================

The runs marked with an error must fail, so ``make model`` also shows that each check can fail. The latency check
was also run once on the previous model, whose second port entry stood in front of the port register, and fails
there (see below).

Decisions
---------

The plan leaves the following open. Each was decided as stated and is part of what the models check.

#. The destination check of allocation uses the registered pending bits and hold entries, so it never sees the
   clears of the same edge, and a clear and a set of one bit never fall on one edge.
#. The write-after-read check uses the registered slot state, so a slot that fills at the same edge still
   stalls the writer.
#. A waiting slot compares its register component with both port registers in every cycle. After a partial
   forward it requests the bank for the remaining lanes from the next cycle. A write-back with lane mask zero
   forwards no lanes and the slot then reads every lane.
#. Reads of a row wait while the bank's write stage holds that row, from the hand-off edge up to the edge of the
   macro write, and while a hold entry of either port holds it. The write stage entry can be reloaded at the edge
   of its macro write. A source whose write leaves its port register at the allocation edge waits for its first
   cycle.
#. At each edge a hold entry hands off first, when its bank's write stage is empty or frees at that edge and, for
   the load/store port, the ALU port does not claim that bank. A port register leaves only when its hold entry is
   empty or hands off at that edge. It goes to the write stage when the hold entry was empty and the same rule lets
   it into that stage, otherwise into the hold entry. Each port claims the bank of its hold entry when that is
   valid, else the bank of its port register. The ALU port goes first, except that a load/store port which lost
   a write stage to an ALU claim goes first from the next edge until its next hand-off. Each port therefore hands
   off at most one write per edge, in arrival order.
#. A write-back always goes into the port register. Ready is registered and sees the arrival of its own edge, so
   it counts only transfers that took place. It is low when both the port register and the hold entry will be in
   use.
#. Reads are granted to the oldest collector, then the lowest slot, and the grant serves every slot requesting
   that row whose own read is not held. Slots that became requesters at an edge request from the next cycle.
#. Dispatch loads the first free output entry after the ``opr_ready`` shift, from the occupancy registered at
   the edge before.
#. The collectors hold a read with a flag per slot that is registered one edge late, from the write stage and
   hold entries of the cycle before (``pipeline_late_flag``). The first-cycle wait of a source cleared at
   allocation covers the edge that this flag misses. With the read wait taken from the registered state instead,
   as in the other runs, the first-cycle wait is not needed, and the main run without it also passes.

Counterexamples and fixes
-------------------------

No counterexample was found against rules 1 to 6 as planned, with the write-back ports as above, at any size
above. The counterexamples below come from variants that a design could easily build, and each shows a rule that
the RTL must keep. The search runs on four threads, so a failing run can end with another trace. Edges are
numbered from the start of the trace described.

Port entry in front of the port register. With the earlier port, whose second entry took a write-back while the
port register was occupied, the latency check fails. A write of r0.y waits in the ALU port register because write
stage 1 is busy with r1.x. A write-back of r0.x arrives at edge 9 and goes into the second entry, and a reader of
r0.x allocated at that edge still waits at edge 10, because only the port register forwards. Fix: every write-back
goes into the port register, and the hold entry behind it keeps what the write stage cannot take.

Destination check with the clears of the same edge (``pipeline_waw_early``). A write of r0.x with mask 0x3 returns
on the load/store port while write stage 0 is busy with an older write of r0.x. At edge 21 it moves into the
load/store hold entry, and a newer write of r0.x is allocated at that edge, because the check sees the clear and
the registered hold entry is still empty. The newer write returns on the ALU port at edge 24. At edge 25 write
stage 0 frees and the ALU port register claims bank 0, so the newer write goes straight into the write stage while
the hold entry waits. The older write follows at edge 27 and overwrites it, and a read of r0.x at edges 29 to 32
returns its lanes. Fix: the destination check uses the registered pending bit, as the RTL does.

Hold entries in the destination check (``pipeline_no_hold_waw``). Writes of r1.x (mask 0x1, ALU port) and r0.y
(mask 0x3, load/store port) arrive at edge 5, both for bank 1. At edge 6 the ALU write takes write stage 1 and
r0.y moves into the load/store hold entry, which clears its pending bit. A newer write of r0.y is allocated at
edge 7, returns on the ALU port at edge 10 and takes the freed write stage at edge 11, because the ALU claim holds
the hold entry back. The older write leaves the hold entry at edge 13 and overwrites it, and a read of r0.y at
edges 15 to 17 returns its lanes. Fix: allocation also stalls while the destination is in a hold entry of either
port.

Read wait behind the write stage (rule 5, ``pipeline_no_stage_wait``). Without it the model delivers a stale lane.
An operation writes r0.x with lane mask 0x1 and is written back on the ALU port. One edge after the write leaves
the port register, an operation reading r0.x is allocated, sees no pending bit, and reads bank 0 while the write
is in read-merge-write. Fix: the wait as planned, for the whole time the entry is valid, including the merge.

Read wait behind a hold entry (``pipeline_no_hold_wait``). A write of r0.y with mask 0x1 moves into the ALU hold
entry at edge 6, because write stage 1 is busy with r1.x. A reader of r0.y allocated at edge 7 finds no pending
bit, is granted bank 1 at edge 8 and reads the row at edge 9 while the write still waits. Fix: reads of a row
wait while a hold entry holds it.

First-cycle wait with the late read flag (``pipeline_late_unheld``). A write of r1.x with mask 0x1 sits in the ALU
port register while write stage 1 does a read-merge-write of r0.y. At edge 6 it moves into the hold entry, and a
reader of r1.x is allocated at that edge. The lookup sees the clear, so the slot needs a read, and its flag, taken
from the cycle before the edge, shows no hold entry. The read is granted at edge 7 and returns the row without the
write. Fix: a source whose write leaves its port register at the allocation edge waits for its first cycle.

Clears of the same edge at the source lookup (rule 2, ``pipeline_clear_unseen``). If the lookup ignores them, the
model deadlocks. An operation writes r0.x with a full mask. A reader of r0.x is allocated at the edge at which that
write leaves the port register, is marked waiting, and never sees a forward. Fix: the lookup uses the pending bit
and not the clear of the same edge, as planned.

Own set at the source lookup (rule 2, ``pipeline_own_set``). ``r0.x = r0.x`` waits for its own result and
deadlocks, which is the case of review finding R1. Fix: the lookup never sees the set of its own allocation, as
planned.

Pending clear ahead of the hand-off (``messages_split_handoff``). If the clear reaches the scoreboard before the
write stage or hold entry holds the row, a reader allocated in between reads the bank before the write. An
operation writes a register component, its write-back clears pending, and a store reading that component is
granted its read before the hand-off arrives. Fix: the clear and the load of the write stage or hold entry happen
at one edge, and so does the hand-off from a hold entry to the write stage.

Allocation behind the forward (``messages_split_alloc``). If a slot is marked waiting but the collector is loaded
after the port register has already forwarded and handed off, the slot waits forever. A store reads y while the
write of y is pending, and the write of y passes the port register before the allocation reaches the collector.
Fix: the collector is loaded at the edge of the scoreboard lookup, so every slot marked waiting is visible to the
forward compare from the next cycle.

Write-after-read stall (rule 4). Without it no counterexample exists. A write-back exists only for a delivered
operation, and rule 6 delivers the operations of a warp in issue order, so a younger writer leaves its collector
only after every older reader of its warp has filled all its slots. Warps never share a row. Removing the stall
would take the slot tag compares off the allocation path, but it makes the correctness of register reuse depend
on rule 6. The models keep the rule as planned.

Outstanding writes at a packet (``messages_config_no_write_wait``). If a packet does not wait for the outstanding
writes of its warp, it can unconfigure warp 0 while a write of register 0 is on its way back from the execution
side. The write-back then finds no register component for its register in its port register, and the RTL would
drop it. Fix: a packet waits until every write of its warp has retired, as planned.

Configuration wait on hold entries (``messages_config_no_hold_wait``). Without the wait for hold entries no
counterexample exists. A write of warp 0 moves into a hold entry and retires, and a packet moves warp 0 to the
other register component or unconfigures it while the write waits. A second packet gives the held component to
warp 1, whose read of it is held by the read wait of rule 5 until the write has reached its write stage, and
whose write of it stalls at allocation under rule 3. A hold entry keeps its register component, and every check
that meets it compares that component and never the table, so the wait only delays the packet. The RTL keeps it.

Left out
--------

The pipeline model leaves out configuration packets. The message model has them only in its configuration runs,
with two warps, two register components and two packets, without operations out of range and without the
sequencer register, so a packet's wait for a component operation of its warp in that register is not modelled.
There, dispatch takes the oldest collector of either warp, which is one of the orders that rule 6 allows.
Neither model gives the collector on schedule the first turn at dispatch, which changes the order of dispatch
only between warps, nor has the issue port's room for the collectors, which only delays acceptance. The
models also leave out reset, range errors and their reports, the issue buffer and the split of vec4 operations (the
sequencer produces component operations directly), swizzle encoding, tags and ``opr_last``, and write-backs that
the execution side does not owe, so the drop of an illegal write from a hold entry is not modelled. A legal write
in a hold entry may hand off from the edge after it entered, which is when its legality is known. The models have
at most two source slots, two lanes, two banks and two collectors, and cut the operations in flight to two or
three. Neither model has the sequencer's park entries, which change the order of allocation only between warps,
whose rows never overlap, and keep it within a warp. They do not check the six-cycle latency, throughput, or the bound on the load/store port's wait at a write
stage. That bound is asserted in the findings run of the testbench. The cover "load/store write goes first over an
alu claim" shows that the pipeline model reaches the priority turn.
