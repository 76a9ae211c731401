Embrasure-RF interface
======================

``embrasure_rf`` has one clock, ``clk``, and one synchronous reset, ``rst_n``. Decoded vec4 operations and
configuration packets enter on the issue port. The block delivers one component operation per transfer on
the operand port, with its three 256-bit operands. Results return on the ALU write-back port and on the
load/store write-back port. Range and protocol faults are reported on the error port. Every output comes
from a register, and no combinational path runs from an input to an output.

An edge is a rising edge of ``clk``. A signal is on a port from edge e when it holds its value in the cycle
that follows edge e. Lane L of a 256-bit field is bits [32L+31:32L]. Components are numbered 0 to 3 for x,
y, z and w.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 8 54

   * - Name
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - north
     - Clock, 1,176 ps in functional mode, 10 ns in scan shift
   * - ``rst_n``
     - in
     - 1
     - north
     - Synchronous reset, active low
   * - ``iss_valid``
     - in
     - 1
     - north
     - Issue request
   * - ``iss_ready``
     - out
     - 1
     - north
     - Issue port can take a transfer
   * - ``iss_cfg``
     - in
     - 1
     - north
     - 1 for a configuration packet, 0 for an operation
   * - ``iss_warp``
     - in
     - 4
     - north
     - Warp
   * - ``iss_dst``
     - in
     - 8
     - north
     - Destination register
   * - ``iss_dst_en``
     - in
     - 1
     - north
     - Destination is written
   * - ``iss_src0``, ``iss_src1``, ``iss_src2``
     - in
     - 8 each
     - north
     - Source registers 0, 1 and 2
   * - ``iss_src_en``
     - in
     - 3
     - north
     - Bit i enables source i
   * - ``iss_swz0``, ``iss_swz1``, ``iss_swz2``
     - in
     - 8 each
     - north
     - Swizzles of sources 0, 1 and 2
   * - ``iss_wmask``
     - in
     - 4
     - north
     - Bit c generates component operation c
   * - ``iss_lane_mask``
     - in
     - 8
     - north
     - Lane mask, passed to ``opr_lane_mask``
   * - ``iss_tag``
     - in
     - 8
     - north
     - Tag, passed to ``opr_tag``
   * - ``iss_cfg_base``
     - in
     - 8
     - north
     - Base of a configuration packet
   * - ``iss_cfg_count``
     - in
     - 9
     - north
     - Count of a configuration packet
   * - ``ls_wb_valid``
     - in
     - 1
     - north
     - Load/store write-back request
   * - ``ls_wb_ready``
     - out
     - 1
     - north
     - Load/store write-back port can take a transfer
   * - ``ls_wb_warp``
     - in
     - 4
     - north
     - Warp of the written register
   * - ``ls_wb_reg``
     - in
     - 8
     - north
     - Written register
   * - ``ls_wb_comp``
     - in
     - 2
     - north
     - Written component
   * - ``ls_wb_lane_mask``
     - in
     - 8
     - north
     - Lanes written
   * - ``ls_wb_data``
     - in
     - 256
     - north
     - Data, lane L in bits [32L+31:32L]
   * - ``err_valid``
     - out
     - 1
     - north
     - One event, or one report of lost events, in this cycle
   * - ``err_code``
     - out
     - 3
     - north
     - Event code
   * - ``err_warp``
     - out
     - 4
     - north
     - Warp of the event, or with code 6 the sources that lost events (Lost events)
   * - ``opr_valid``
     - out
     - 1
     - south
     - A component operation is presented
   * - ``opr_ready``
     - in
     - 1
     - south
     - The execution side takes the component operation
   * - ``opr_a``, ``opr_b``, ``opr_c``
     - out
     - 256 each
     - south
     - Operands of sources 0, 1 and 2
   * - ``opr_lane_mask``
     - out
     - 8
     - south
     - ``iss_lane_mask`` of the operation
   * - ``opr_comp``
     - out
     - 2
     - south
     - Component c of the component operation
   * - ``opr_warp``
     - out
     - 4
     - south
     - Warp
   * - ``opr_dst``
     - out
     - 8
     - south
     - ``iss_dst`` of the operation
   * - ``opr_dst_en``
     - out
     - 1
     - south
     - A write-back is expected for this component operation
   * - ``opr_tag``
     - out
     - 8
     - south
     - ``iss_tag`` of the operation
   * - ``opr_last``
     - out
     - 1
     - south
     - Last component operation of its operation
   * - ``alu_wb_valid``
     - in
     - 1
     - south
     - ALU write-back request
   * - ``alu_wb_ready``
     - out
     - 1
     - south
     - ALU write-back port can take a transfer
   * - ``alu_wb_warp``
     - in
     - 4
     - south
     - Warp of the written register
   * - ``alu_wb_reg``
     - in
     - 8
     - south
     - Written register
   * - ``alu_wb_comp``
     - in
     - 2
     - south
     - Written component
   * - ``alu_wb_lane_mask``
     - in
     - 8
     - south
     - Lanes written
   * - ``alu_wb_data``
     - in
     - 256
     - south
     - Data, lane L in bits [32L+31:32L]
   * - ``scan_en``
     - in
     - 1
     - west
     - Scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 16
     - west (7:0), east (15:8)
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - west (7:0), east (15:8)
     - Scan chain outputs

Handshakes
----------

Issue port
~~~~~~~~~~

A transfer takes place at an edge at which ``iss_valid`` and ``iss_ready`` are both 1. ``iss_ready`` is a
register output and does not depend on ``iss_valid`` in the same cycle. ``iss_valid`` may fall without a
transfer, and the fields may change in any cycle.

The issue buffer has two entries. Outside reset, ``iss_ready`` is 1 in a cycle exactly when, after the edge
that starts the cycle, the buffer is empty, holds a single operation with at most one component operation left
to emit, or holds a single configuration packet that is applied at the next edge, no component operation
waits for a write-after-write or write-after-read hazard, the collectors have room for one more operation, and
dispatch has not passed a complete collector over twice. The collectors have room when each component operation
that is allocated ahead of an operation accepted at the next edge, and that operation's first component
operation two edges after its acceptance, is sure to find a collector free. An operation transferred at the edge
that starts the cycle counts as one component operation, also one with an empty write mask. Counted are the
collectors free now and one dispatch at each edge while a collector is left that is sure to be complete by then
together with every older collector of its warp: by the next edge one whose slots are filled or have their data in
flight, by the second one whose slots have all been granted, and by the third one whose slots have all been
granted or are granted in the cycle before, in which ``iss_ready`` is set. In a stream of operations whose
component operations each read three different banks and write nothing, the count thus finds a collector for
each, with four collectors or more. Dispatch takes a collector that completes on time ahead of the others
(Latency), and one that it has passed over at two edges keeps ``iss_ready`` at 0 until it is dispatched. A component operation that waits for such a hazard
keeps ``iss_ready`` at 0 from the edge after the cycle in which it first waits at allocation to the edge after it
is allocated. The operations accepted before ``iss_ready`` falls pass every component operation that waits for
such a hazard, of one warp or of several, so that such a wait holds no operation of another warp. The ready register takes the transfer of that edge, with the write mask of the transferred
operation, into account. An idle block outside reset therefore has ``iss_ready`` at 1 in every cycle. When the sequencer does not stall, the operation after
one with k enabled components accepted at edge t can be accepted at edge t + k (t + 1 when k is 0), so
single-component operations can be accepted at every edge.

An operation with an empty write mask holds the head of the buffer for one cycle, as a single-component
operation does. A configuration packet that does not wait for its warp holds it for two cycles, because it is
applied at the second edge after it reaches the head (Configuration). In a stream of
single-component operations, each empty-mask operation therefore delays the following ones by one cycle and
each such packet by two.

Operand port
~~~~~~~~~~~~

A transfer takes place at an edge at which ``opr_valid`` and ``opr_ready`` are both 1. Each transfer delivers
one component operation. ``opr_valid`` is a register output. Once it is 1, it stays 1 and the ``opr_*``
outputs hold their values until the transfer. ``opr_ready`` is not registered and may change in any cycle. It
only advances the two-entry output buffer.

Write-back ports
~~~~~~~~~~~~~~~~

The ALU port (``alu_wb_*``) and the load/store port (``ls_wb_*``) behave alike. A transfer takes place at an edge
at which the port's valid and ready are both 1. The valid may fall without a transfer, and the fields may change
in any cycle. Every transfer enters the port register, and a write that cannot enter its bank write stage moves on
into a hold entry behind it. The ready is a register output. Outside reset it is 0 in a cycle exactly when, after
the edge that starts the cycle, the port register and the hold entry are both occupied, so a hold entry that waits
behind an empty port register leaves the ready at 1. A port whose write-backs find their bank write stages free
takes one transfer per cycle. An idle block outside reset has both readies at 1. The order in which the two ports
enter one write stage is given in Bank writes.

A write-back leaves the port register at the first edge after its transfer at which the hold entry is empty or is
left. This holds for every write-back, whatever its lane mask and whether its register component is pending, so a
write-back with a lane mask of zero or one that will be dropped also waits behind a hold entry and keeps the ready
at 0 while it does. At the edge at which it leaves, the pending bit of its register component clears. A lane mask
of zero then completes it without a write. Any other lane mask takes it to its write stage or, when the stage
cannot take it, into the hold entry. At an edge at which the hold entry is left or emptied, a write in the port
register with a non-zero lane mask moves into the hold entry, even when its own write stage is free. A write-back
of register r, component c, of warp w goes to the write stage of bank (base[w] + r + c) mod 4, also when r is out
of range. Whether it was pending is decided in the cycle after it leaves. A write-back that was not pending writes
nothing, a hold entry that holds it is emptied at the next edge, and its event arises at that edge (Errors).

Error port
~~~~~~~~~~

The error port has no handshake. Each cycle in which ``err_valid`` is 1 reports one event with
``err_code`` and ``err_warp``. ``err_valid`` is 1 for one cycle per event. Outside reset, ``err_code`` and
``err_warp`` are 0 in every cycle in which ``err_valid`` is 0.

Packets
-------

Operation
~~~~~~~~~

An operation is an issue transfer with ``iss_cfg`` = 0. ``iss_cfg_base`` and ``iss_cfg_count`` are ignored.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Field
     - Meaning
   * - ``iss_warp[3:0]``
     - Warp w
   * - ``iss_dst[7:0]``
     - Destination register
   * - ``iss_dst_en``
     - 1 when the component operations write the destination
   * - ``iss_src0[7:0]`` to ``iss_src2[7:0]``
     - Source registers 0 to 2
   * - ``iss_src_en[2:0]``
     - Bit i enables source i
   * - ``iss_swz0[7:0]`` to ``iss_swz2[7:0]``
     - Swizzle of source i, four 2-bit selects (Swizzle and masks)
   * - ``iss_wmask[3:0]``
     - Bit c generates the component operation of component c, x in bit 0
   * - ``iss_lane_mask[7:0]``
     - Passed unchanged to ``opr_lane_mask``
   * - ``iss_tag[7:0]``
     - Passed unchanged to ``opr_tag``

Configuration packet
~~~~~~~~~~~~~~~~~~~~

A configuration packet is an issue transfer with ``iss_cfg`` = 1. All fields other than these are ignored.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Field
     - Meaning
   * - ``iss_warp[3:0]``
     - Warp w to configure
   * - ``iss_cfg_base[7:0]``
     - New base[w]
   * - ``iss_cfg_count[8:0]``
     - New count[w], 0 to 256 for an accepted packet

Write-back
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Field
     - Meaning
   * - ``*_wb_warp[3:0]``
     - ``opr_warp`` of the component operation whose result this is
   * - ``*_wb_reg[7:0]``
     - ``opr_dst`` of that component operation
   * - ``*_wb_comp[1:0]``
     - ``opr_comp`` of that component operation
   * - ``*_wb_lane_mask[7:0]``
     - Lanes to write. Zero writes nothing
   * - ``*_wb_data[255:0]``
     - Data of the eight lanes

Component operation
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Field
     - Meaning
   * - ``opr_a``, ``opr_b``, ``opr_c``
     - Values of sources 0, 1 and 2 (Operand values)
   * - ``opr_lane_mask[7:0]``
     - ``iss_lane_mask`` of the operation
   * - ``opr_comp[1:0]``
     - Component c
   * - ``opr_warp[3:0]``
     - ``iss_warp`` of the operation
   * - ``opr_dst[7:0]``
     - ``iss_dst`` of the operation
   * - ``opr_dst_en``
     - ``iss_dst_en`` and ``iss_dst`` < count[w]
   * - ``opr_tag[7:0]``
     - ``iss_tag`` of the operation
   * - ``opr_last``
     - 1 on the last component operation generated from the operation

Swizzle and masks
-----------------

An operation generates one component operation for each set bit of ``iss_wmask``, in the order x, y, z, w,
and ``opr_comp`` gives its component c. An operation with ``iss_wmask`` = 0 is consumed and produces no
component operation and no error.

Each swizzle holds four 2-bit selects. Source i of component operation c reads component
``iss_swzI[2c+1:2c]`` of register ``iss_srcI``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Swizzle bits
     - Select the source component read by
   * - [1:0]
     - Component operation x
   * - [3:2]
     - Component operation y
   * - [5:4]
     - Component operation z
   * - [7:6]
     - Component operation w

The identity swizzle is 0xE4. A source whose bit in ``iss_src_en`` is 0 is delivered as zero, is not read and
is not range-checked.

An operand carries all eight lanes, whatever the lane mask. ``opr_lane_mask`` only tells the execution
side which lanes are active. A write-back replaces the lanes set in its own lane mask and leaves the other
lanes of the register component unchanged. A lane mask of zero writes nothing but completes the write-back.

Configuration
-------------

The block holds a base and a count for each of the 16 warps.

.. list-table::
   :header-rows: 1
   :widths: 20 12 18 50

   * - Register
     - Width
     - After reset
     - Meaning
   * - base[w]
     - 8
     - Not specified
     - First physical register of warp w
   * - count[w]
     - 9
     - 0
     - Number of registers of warp w, 0 to 256

Register r of warp w is physical register p = base[w] + r and is in range when r < count[w]. A warp with
count 0 is unconfigured, and all its accesses are out of range.

A configuration packet for warp w waits at the head of the issue buffer, holding everything behind it,
until warp w has nothing in flight. A component operation of w is in flight from the edge at which the
sequencer emits it until it is dispatched into the output buffer, when ``opr_dst_en`` = 0, or until its
write-back has left the port register and the hold entry, when ``opr_dst_en`` = 1. A write-back of w that is
dropped also counts as in flight while it waits in a hold entry. Operations of other warps ahead of the packet
keep flowing. A packet whose warp is waiting for a write-back that never arrives blocks the issue port.

A packet that reaches the head of the buffer at edge h is applied at edge h + 2 when its warp has nothing in
flight from edge h − 1 on. A packet that waited for its warp is applied at the latest at the third edge after
the warp has nothing in flight. The packet is checked at the edge before the one at which it is applied, and
it is rejected, and the table left unchanged, when either of these holds:

- ``iss_cfg_base`` + ``iss_cfg_count`` > 256.
- ``iss_cfg_count`` > 0 and the range [base, base + count) overlaps [base[v], base[v] + count[v]) of another
  warp v with count[v] > 0.

A rejected packet is reported with code CFG. An accepted packet replaces base[w] and count[w]. A count of 0 is
always accepted and unconfigures the warp. A new range may overlap the old range of the same warp. The
operations behind the packet use the new table.

Operand values
--------------

Physical register component (p, c) holds one 256-bit value. A source of component operation K delivers the
value of its physical register component after the write-backs of all component operations issued before K,
in issue order across all warps, and of none issued after K. Each write-back takes effect with its own lane
mask. Before the first write-back to a register component, a source delivers the contents of the macro row,
which reset does not change.

A source that is enabled and out of range (its register is not below count[w]) is delivered as zero and is
reported with code SRC. A component operation with ``iss_dst_en`` = 1 and ``iss_dst`` out of range is
delivered with ``opr_dst_en`` = 0, expects no write-back and is reported with code DST. No out-of-range
access reads or writes a row.

The execution side returns exactly one write-back for each delivered component operation with
``opr_dst_en`` = 1, on either port, carrying its ``opr_warp``, ``opr_dst`` and ``opr_comp``. It may return
it at any edge after the delivery, from the next edge on, and in any order across component operations. A
write-back whose register component is not pending is dropped and reported (Errors). A register component is
pending from the allocation of a component operation that writes it until its write-back leaves the port
register. When write-backs of one register component leave the port registers of both ports at one edge, the
ALU write-back is taken and the load/store write-back is dropped and reported, so the component operation
completes once.

Bank writes
-----------

The testbench checks the bank writes at the macros, and these rules are part of the interface.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Rule
   * - Place of (p, c)
     - Bank (p + c) mod 4, row p
   * - Macros of bank b
     - Inside the bank instance ``u_bank<b>`` (or ``gen_bank[b]`` where the banks are generated), the low
       macro ``u_sram_lo.u_macro`` holds lanes 0 to 3 on data bits [127:0] and the high macro
       ``u_sram_hi.u_macro`` holds lanes 4 to 7
   * - One write
     - Writes both macros of the bank at the same edge with the merged 256-bit row, whose lanes in the
       write-back's lane mask come from the write-back and whose other lanes keep their old value
   * - Count
     - One bank write for each write-back that is taken (its register component was pending) with a
       non-zero lane mask, and none for a dropped write-back or a lane mask of zero
   * - Time
     - Free. A later read of the row waits for the write
   * - Order of the ports
     - When both ports claim one write stage at an edge at which it can take a write, the ALU write goes
       first. When the load/store port has lost at such an edge and has not handed a write to a write stage
       since, the load/store write goes first. A hold entry that is emptied at an edge because its write-back
       was not pending claims no write stage at that edge
   * - Write stage
     - A write that enters its write stage at edge L writes both macros at edge L + 2 when its lane mask is full
       and at edge L + 5 for a read-merge-write, and the stage can take the next write at that same edge. So a
       write takes its stage for s = 2 or s = 5 edges. A dropped write-back that enters a stage writes nothing
       and leaves it free at edge L + 1
   * - Load/store wait
     - A load/store write enters its write stage at the latest at the second edge at which that stage can take
       a write, counted from the edge after which it is the oldest write of its port. Let E be the edge after
       which the write is the oldest of its port: its transfer when its port register and hold entry are empty,
       and otherwise the edge at which the older write leaves for its write stage, or leaves the port without a
       write. Let a be the longest stage time of the other writes to that bank, from the ALU port or earlier
       from its own port (1 when there is none), and s its own. The write is made at the macros by edge
       E + 2a + s (E + 6 for full lane masks throughout). The testbench asserts this bound at the macro writes
       of load/store writes transferred into an empty port while ALU writes to their bank are transferred at
       every cycle. For a load/store write transferred at the edge after an older one of its port to the same
       bank, it asserts instead that the write is made by the macro write of the older one plus the stage time
       of the ALU writes plus s, a bound at or before E + 2a + s
   * - Macro controls
     - From the end of the first reset, ``ce_in`` of each macro is 0 or 1, ``we_in`` and ``addr_in`` are
       known whenever ``ce_in`` is 1, and a write carries no unknown data bit

Errors
------

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Code
     - Name
     - Event
   * - 1
     - CFG
     - A configuration packet was rejected. ``err_warp`` is the packet's warp
   * - 2
     - SRC
     - An enabled source of a component operation was out of range
   * - 3
     - DST
     - The destination of a component operation with ``iss_dst_en`` = 1 was out of range
   * - 4
     - ALU_WB
     - An ALU write-back was dropped because its register component was not pending. ``err_warp`` is
       ``alu_wb_warp``
   * - 5
     - LS_WB
     - A load/store write-back was dropped because its register component was not pending. ``err_warp`` is
       ``ls_wb_warp``
   * - 6
     - LOST
     - Events were lost since the previous report of this code. ``err_warp`` names their sources (Lost
       events)

Codes 0 and 7 are not used. A component operation reports at most one event, when it is allocated to a
collector. With both an out-of-range destination and an out-of-range source it reports DST only. An
operation with four component operations can therefore report four events.

There are four event sources, each producing at most one event per cycle.

.. list-table::
   :header-rows: 1
   :widths: 14 10 40 36

   * - Source
     - Codes
     - The event arises at
     - In an idle block, for a transfer at edge t
   * - Configuration
     - 1
     - The edge at which the packet is applied or rejected
     - t + 2
   * - Allocation
     - 2, 3
     - The edge at which the component operation is allocated
     - t + 2 + i for the component operation generated i-th (from 0)
   * - ALU write-back
     - 4
     - The edge after the write-back leaves its port register
     - t + 2
   * - Load/store write-back
     - 5
     - The edge after the write-back leaves its port register
     - t + 2

Each source has one flag that holds the code and warp of one event. A new event is stored in its source's
flag when the flag is clear or is being reported at that edge. Otherwise the new event is lost and the older
one kept (Lost events). Events can arise faster than one per cycle, for example from component operations with
out-of-range destinations while both ports return write-backs that are not pending.

At each edge at which a flag or a lost bit is set, one of them is reported. ``err_valid``, ``err_code`` and
``err_warp`` are loaded from it, and it is cleared. The sources take turns in the order configuration,
allocation, ALU write-back, load/store write-back and lost bits, which wraps around. The search for the source
to report starts after the source of the previous report, as ``err_code`` shows it in the cycle before the edge,
and the first source in the search order whose flag or lost bit is set is reported.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ``err_code`` before the edge
     - Search order at the edge
   * - 0 or 6
     - Configuration, allocation, ALU write-back, load/store write-back, lost bits
   * - 1
     - Allocation, ALU write-back, load/store write-back, lost bits, configuration
   * - 2 or 3
     - ALU write-back, load/store write-back, lost bits, configuration, allocation
   * - 4
     - Load/store write-back, lost bits, configuration, allocation, ALU write-back
   * - 5
     - Lost bits, configuration, allocation, ALU write-back, load/store write-back

A flag or lost bit set at edge a is reported after at most one report of each other source, at edge a + 5 at
the latest. Single-component operations of an unconfigured warp accepted at every edge, for example, set the
allocation flag at every edge, and a waiting ALU_WB or LS_WB event and the lost bits still go out within that
bound. The testbench asserts the bound at every edge of its directed error cases (``+test=errors`` and
``+test=turns``), in which the edge of every event is known.

An event is on ``err_*`` at the earliest from the edge after the one at which it arises. The events of one
source are reported in the order in which they arise, with gaps only where the loss rule drops one. In an
otherwise idle block, an event is reported within four edges after it arises.

Lost events
~~~~~~~~~~~

Every source can lose events. An event is lost when it arises at an edge at which its source's flag is set and
not reported. Allocation events can arise at every edge and configuration events at every second edge, because a
packet holds the head of the issue buffer for two cycles, so either can arrive while the one before it still
waits for its turn.

An event that is lost sets the lost bit of its source at the edge at which it is lost. The lost bits are
reported together with code 6 (LOST) in their turn, and they are cleared at that edge. An event lost at that
same edge sets its bit again, so every loss is reported. ``err_valid`` is 0 when no flag and no lost bit is
set. A reset clears the lost bits without a report.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - ``err_warp`` bit
     - Set in a report of code 6 when
   * - 0
     - Configuration events (code 1) were lost
   * - 1
     - Allocation events (codes 2 and 3) were lost
   * - 2
     - ALU write-back events (code 4) were lost
   * - 3
     - Load/store write-back events (code 5) were lost

Latency
-------

An operation transferred at edge t has its first component operation on the operand port from edge t + 6 at
the latest when all of the following hold, whatever else the block holds:

- That component operation meets no bank conflict. It meets one when two of its sources read different rows of
  one bank, or when a write stage or another collector takes one of its banks in the cycle in which it requests
  them.
- No source of that component operation is pending.
- No older component operation of its warp is undelivered.
- ``opr_ready`` is 1 from edge t until the component operation is delivered.

The issue port takes an operation only where collectors are sure to be free for it (Issue port), so waits of
other warps' component operations in collectors do not hold it. A collector that has read its banks at once
completes three edges after its allocation, and dispatch takes it at the next edge ahead of collectors that
complete late, of other warps.

The design does not meet the bound in the case below, which stands in tb/pending.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Case
     - Figure
     - Cause
   * - The operation writes a register component that an older, delivered component operation of its warp
       still owes a write-back
     - 36 edges, with that write-back held for 30 cycles
     - Write-backs carry no tag, so the operation is allocated only after the older write-back has left its
       port register (write after write)

The testbench asserts the bound in every run for each operation that meets the conditions, except where it
cannot rule out a bank conflict from what it sees at the ports: a write stage's access to one of the banks, a
write to one of the rows that has not reached its bank, or an older collector that may still read another row
of one of the banks. An operation that reads no bank meets no conflict. Each run's summary line counts the
operations checked, those left out for a possible bank conflict and those under the case above. The case has a
directed test in ``+test=misses`` that fails with its figure (``make bench_misses``). ``+test=findings`` holds an
operation of another warp to the bound behind a write-after-write wait, behind write-after-write waits of two
other warps that start at consecutive edges, behind a packet that waits for its warp, behind a packet of an idle
warp, behind six readers of another warp that wait in every collector, and where an older reader of another
warp completes at the same edge. Its room rounds send bursts of operations behind readers that wait in up to
five collectors, with ``opr_ready`` low in one cycle in half of them, or low at random for 4 to 20 cycles, and
one case drops ``opr_ready`` for a cycle at each edge while readers hold every collector.

In a stream of operations whose component operations each read three different banks and write nothing,
one component operation is delivered per cycle whatever the write masks, as long as none is empty, and each
operation meets t + 6. An empty-mask operation or a configuration packet in the stream costs the cycles given
in Issue port. The peak run asserts t + 6 for every operation of such streams, also with an empty-mask operation
between each two.

A write-back transferred at edge T fills the sources that wait for it at edge T + 1, whatever waits in the
hold entry of its port. If that completes a component operation that is the oldest undelivered one of its
warp, an entry of the output buffer is free and no collector on time takes dispatch at edge T + 2, that
component operation is on the operand port from edge T + 2.

Ordering
--------

- The component operations of one warp are delivered in issue order, by operation and then x, y, z, w.
- Component operations of different warps may be delivered in any order relative to each other.
- Write-backs may arrive on either port in any order.
- Configuration packets take effect in issue order. Operations ahead of a packet use the old table and
  operations behind it the new table.
- Each error source reports its events in the order in which they arise.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Both write-back ports address one bank in the same cycle
     - They carry different register components, because one write is pending per register component. Both
       are written, in the order of Bank writes. Either ready may fall while a bank write stage is busy
   * - A write-back that answers no delivered component operation, such as a second write-back for one
       register component on one port or both
     - An execution-side error. The first write-back of the register component to leave a port register is
       taken as the result of the component operation that made it pending, and every later one finds it not
       pending and is dropped and reported. Of two that leave both port registers at one edge, the ALU one is
       taken. The value of that register component, and of operands read from it, is undefined, lane by lane,
       until a later write-back that is taken normally writes that lane. The component operation completes
       once, no other register component changes and all ports keep working
   * - A read and a write of one register component
     - The read delivers the value of Operand values. A reader issued after the writer waits for the
       write-back or for the bank write. A writer issued after a reader is held until the reader has its
       operand
   * - A read of a row during its read-merge-write
     - The read waits until the merged row is written. Other writes to that bank wait, and the port ready
       may fall
   * - Two sources of one component operation on one register component
     - Both deliver its value, from one bank read
   * - Two sources on different rows of one bank
     - Both deliver their values. The reads take separate cycles, which is a bank conflict for the latency
       bound
   * - A configuration packet with operations of its warp in flight
     - The packet waits as in Configuration and holds the issue port behind it. It then takes effect before
       the next operation
   * - Out-of-range source, destination or write-back
     - Source delivered as zero with SRC, destination not written with DST, write-back dropped with ALU_WB
       or LS_WB
   * - Write-back to a register component that is not pending
     - Dropped and reported with the code of its port. This covers a component never delivered with
       ``opr_dst_en`` = 1, one already written back, an out-of-range register, an unconfigured warp and a
       write-back after a reset
   * - A write-back at the edge after the delivery
     - Legal. It is forwarded and written as any other
   * - Events of several sources at one edge
     - Reported one per cycle in turn, with the flag and loss rules of Errors

Reset
-----

The block has one clock domain. ``rst_n`` is the reset of the clock domain of the shader core, which also
resets its execution lanes. A reset of the block is therefore always a reset of its environment too. Let a be
the first edge at which ``rst_n`` is sampled 0, and b the first edge after a at which it is sampled 1.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Edge
     - Block
   * - a
     - ``iss_ready``, ``alu_wb_ready``, ``ls_wb_ready``, ``opr_valid`` and ``err_valid`` become 0. No transfer
       takes place at this edge on any port, whatever valid and ready showed in the cycle before
   * - a + 1 to b
     - Each of these edges clears the control state: issue buffer, configuration table (every count 0),
       sequencer, scoreboard, collectors, arbiter, write stages, write-back buffers, output buffer and
       error flags. Readies and valids stay 0
   * - b + 1
     - If ``rst_n`` is still 1, the three readies become 1. ``opr_valid`` and ``err_valid`` stay 0
   * - b + 2
     - The first edge at which a transfer can take place

No handshake completes while ``rst_n`` or its registered copy is active. Events not yet reported at edge a
are lost, also those whose flags or lost bits are set before edge a of a reset of one cycle (b = a + 1). The contents of the macros are kept. A write-back taken before edge a either reaches its bank by
edge a + 1, writing both macros at one edge, or does not reach it. After the reset all warps are
unconfigured and nothing is pending.

The execution side must return no write-back for a component operation delivered before a reset. A stale
write-back that arrives while its register component is not pending is dropped and reported with code 4 or 5.
One that arrives after a new component operation has made the same register component pending again cannot
be told apart from the new result, and it is written.

Test
----

With ``scan_en`` = 1 the block shifts its 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``, at a
10 ns period. Functional operation needs ``scan_en`` = 0. After a shift, functional operation starts with a
reset. In the RTL ``scan_out`` is driven 0, and the chains are stitched in the layout.
