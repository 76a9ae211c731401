Hazard models
=============

The hazard rules of the operand pipeline are checked by two Murphi models before the RTL of the scoreboard,
collectors, bank arbiter, write stages and write-back ports is written. The pipeline model steps the block clock
edge by clock edge with its tables. The message model drops the clock and lets every message between the units
arrive after any delay, so it shows which orderings the rules depend on. Both are checked with the Rumur model
checker, which compiles a model to C. ``make model`` builds and runs every configuration into ``build/model/``
and fails when a run does not end as listed below. It is not part of CI.

Reference and data
------------------

Both models carry the reference state, which is the result of executing the component operations one at a time
in issue order. A write flips the lanes of its write-back lane mask, so lane values are 0 or 1. Every value that
the model stores (bank rows, read data, write stage entries, port registers, slot references) is kept relative to
the reference, so the reference itself is always zero and an idle block has a single data state. A value that is
read one write too early or too late differs from the reference in every lane that the write covers.

Each slot lane is compared with the reference when it is filled, from a forwarded write-back or from a bank read.
A filled lane never changes again, so this is the value delivered on the operand port. The execution side chooses
the lane mask of each write-back when the operation is allocated. This is equivalent to choosing it on return,
because every choice is explored.

Pipeline model
--------------

``model/rf_pipeline.m`` has one rule per clock edge. Its parameters are the inputs of that edge, which are an
arrival on each write-back port (any delivered write that has not yet returned, on either port, from the edge
after its delivery) and ``opr_ready``. A second rule loads the sequencer output register between edges with any
legal component operation, so issue timing is free. The state holds the following.

================================  =========================================================================
item                              contents
================================  =========================================================================
sequencer output register         destination, sources, write-back lane mask, position in its warp
scoreboard                        one pending bit for each register component
collectors                        busy, age, position in its warp, destination, and for each slot its state
                                  (filled, waiting, needs read, granted, read), register component, per-lane
                                  fill and per-lane reference
output buffer                     two entries, dispatch loads from the occupancy of the edge before
write-back ports                  port register, skid entry, registered ready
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
forward                    one edge after the write sits in a port register
full-mask write            hand-off H, grant H + 1, macro write H + 2, entry free and reloadable at H + 2
partial-mask write         hand-off H, read grant H + 1, macro read H + 2, merge H + 3, write grant H + 4,
                           macro write H + 5
lane mask zero             leaves the port register at once, clears pending, no write stage entry
=========================  ==================================================================================

Message model
-------------

``model/rf_messages.m`` has one rule per action of a unit and one per message arrival. A message waits in a
mailbox of its receiver until its arrival rule fires, and an arrival that the receiver's state does not expect
is an error. The allocation reads and sets the scoreboard, loads the collector, and flags each source as waiting
or needing a read. The arbiter grants the write stage first, else any requesting slot whose row the write stage
does not hold, and grants every slot that requests that row. A port register forwards to every waiting slot and
hands off only after each of them has its forward. Dispatch takes the oldest collector.

=====================  ======================  ==========================  ===================================
message                sender                  receiver                    expected in
=====================  ======================  ==========================  ===================================
allocation             allocation              collector                   loading
read data              bank                    slot                        granted
write-back arrival     execution side          port                        delivered write with pending bit set
                                                                           and a free entry
forward                port register           slot                        waiting
hand-off               port register           write stage                 empty
pending clear          port register           scoreboard                  set
merge read data        bank                    write stage                 reading
write completion       bank                    write stage                 writing
=====================  ======================  ==========================  ===================================

Read requests and grants, dispatch and delivery take effect in the step of their action. Hand-off with pending
clear, and allocation with collector load, are one step each, as in the RTL, where each is one edge. The two
variants that split them into separate messages are the counterexamples below.

Checks
------

=============  ===========================================================================================
check          how
=============  ===========================================================================================
ownership      an allocated write finds no write of its register component between allocation and hand-off,
               every returned write finds its pending bit set, and the pending bits match the writes in flight
data           every filled lane equals the reference
order          each operation carries the number of older operations of its warp in flight, which must be 0
               when it leaves the operand port
deadlock       pipeline: no state in which every input choice leaves the state unchanged (stuttering
               deadlock), and in the liveness run an idle block stays reachable from every state. Messages:
               from every state a state is reachable in which all operations are complete.
coverage       in the main pipeline run the following must be reached: write-after-read and write-after-write
               stalls, a read held behind the write stage, a partial forward followed by a bank read, both
               port registers waiting for one write stage, the skid entry, read-merge-write, one read granted
               to two slots, and a full output buffer
=============  ===========================================================================================

Sizes and results
-----------------

The pipeline model has one warp with three register components (r0.x in bank 0, r0.y and r1.x in bank 1), two
lanes, two collectors with one source slot, two banks, both write-back ports and write-back lane masks 0x1 and
0x3. Register components r0.y and r1.x collide in bank 1, and r0.x and r0.y are components of one register. The
number of writes and store operations in flight is cut to three. Each further run changes the items listed. The
message model has two register components in two banks, two lanes, two collectors, both ports, four operations
and lane masks 0, 0x1 and 0x3.

The last run of ``make model`` took 8 minutes 22 seconds with four threads.

======================  ==========================================  =========  =====  =================
run                     change                                      states     time   result
======================  ==========================================  =========  =====  =================
pipeline                none                                        3,522,814  50 s   pass
pipeline_masks          all four lane masks, two in flight          1,929,305  26 s   pass
pipeline_sources        two source slots, two in flight             1,633,479  50 s   pass
pipeline_warps          two warps of one register each, four        414,953    8 s    pass
                        components, two in flight
pipeline_liveness       two in flight, idle reachable               188,108    22 s   pass
pipeline_waw_late       destination check without the clears of     2,505,926  32 s   pass
                        the same edge
pipeline_no_war_stall   write-after-read stall removed              4,394,190  59 s   pass
pipeline_no_hold        read hold behind the write stage removed    38,986     < 1 s  data error
pipeline_clear_unseen   source lookup without the clears of the     65,458     < 1 s  deadlock
                        same edge
pipeline_own_set        source lookup sees its own set              85         < 1 s  deadlock
messages                none                                        750,926    30 s   pass
messages_split_handoff  pending clear and hand-off as two messages  31,003     < 1 s  data error
messages_split_alloc    allocation reaches the collector later      1,532,830  89 s   liveness violated
======================  ==========================================  =========  =====  =================

The runs marked with an error must fail, so ``make model`` also shows that each check can fail.

Decisions
---------

The plan leaves the following open. Each was decided as stated and is part of what the models check.

#. The destination check of allocation sees the pending clears of the same edge, and when a clear and a set of
   one bit fall on one edge, the set wins. The run without that clear also passes.
#. The write-after-read check uses the registered slot state, so a slot that fills at the same edge still
   stalls the writer.
#. A waiting slot compares its register component with both port registers in every cycle. After a partial
   forward it requests the bank for the remaining lanes from the next cycle. A write-back with lane mask zero
   forwards no lanes and the slot then reads every lane.
#. Reads of a row are held while the bank's write stage entry holds that row, from the hand-off edge up to the
   edge of the macro write. The entry can be reloaded at that edge.
#. A port register hands off when the write stage is empty or frees at the same edge. When both port
   registers need one write stage, the ALU port goes first.
#. A write-back goes into the port register when it is empty after the edge, otherwise into the skid entry.
   Ready is registered and is high while fewer than two entries are in use.
#. Reads are granted to the oldest collector, then the lowest slot, and the grant serves every slot requesting
   that row. Slots that became requesters at an edge request from the next cycle.
#. Dispatch loads the first free output entry after the ``opr_ready`` shift, from the occupancy registered at
   the edge before.

Counterexamples and fixes
-------------------------

No counterexample was found against rules 1 to 6 as planned, at any size above. The counterexamples below come
from variants that a design could easily build, and each shows a rule that the RTL must keep.

Write-after-read stall (rule 4). Without it no counterexample exists. A write-back exists only for a delivered
operation, and rule 6 delivers the operations of a warp in issue order, so a younger writer leaves its collector
only after every older reader of its warp has filled all its slots. Warps never share a row. Removing the stall
would take the slot tag compares off the allocation path and remove stalls that block every warp, but it makes
the correctness of register reuse depend on rule 6. The models keep the rule as planned.

Read hold behind the write stage (rule 5). Without it the model delivers a stale lane. An operation writes r1.x
with lane mask 0x1 and is written back on the ALU port. One edge after the write leaves the port register, an
operation reading r1.x is allocated, sees no pending bit, and reads bank 1 while the write is in read-merge-write.
Fix: the hold as planned, for the whole time the entry is valid, including the merge.

Clears of the same edge at the source lookup (rule 2). If the lookup ignores them, the model deadlocks. An
operation writes r0.x with a full mask. A reader of r0.x is allocated at the edge at which that write leaves the
port register, is marked waiting, and never sees a forward. Fix: the lookup uses the pending bit and not the
clear of the same edge, as planned.

Own set at the source lookup (rule 2). ``r0.x = r0.x`` waits for its own result and deadlocks, which is the case
of review finding R1. Fix: the lookup never sees the set of its own allocation, as planned.

Pending clear ahead of the hand-off. If the clear reaches the scoreboard before the write stage holds the row, a
reader allocated in between reads the bank before the write. An operation writes y with a full mask, its
write-back clears pending, and a reader of y is granted its read before the hand-off arrives. Fix: the clear and
the write stage load happen at one edge. A design that registers the hand-off on its way to the banks must clear
pending when the entry is loaded, and keep the write in the forwarding register until then.

Allocation behind the forward. If a slot is marked waiting but the collector is loaded after the port register
has already forwarded and handed off, the slot waits forever. A store reads y while the write of y is pending, and
the write of y passes the port register before the allocation reaches the collector. Fix: the collector is loaded
at the edge of the scoreboard lookup, so every slot marked waiting is visible to the forward compare from the
next cycle.

Left out
--------

The models leave out configuration packets, reset, range errors and their reports, the issue buffer and the
split of vec4 operations (the sequencer produces component operations directly), swizzle encoding, tags and
``opr_last``, and write-backs that the execution side does not owe. They have at most two source slots, two lanes,
two banks and two collectors, and cut the operations in flight to two or three. They do not check the six-cycle
latency, throughput, or fairness between the two write-back ports. With the ALU port first, a steady stream of
ALU writes to one bank can hold back a load/store write to that bank, which the deadlock checks do not catch
because the execution side can always stop sending.
