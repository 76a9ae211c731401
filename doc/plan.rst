Embrasure-RF
============

``embrasure_rf`` holds the vector registers of one shader core and supplies the operands of its eight
execution lanes. Decoded vec4 operations arrive on the issue port at the north edge. The block splits each
operation into component operations in the order x, y, z, w, reads up to three 256-bit source rows for each
of them from four single-port banks, and presents the rows on the operand port at the south edge. Results
return on two write-back ports, from the ALU lanes at the south edge and from load/store at the north edge.
They are written into the banks and forwarded to the operand collectors that wait for them. The block does
no arithmetic.

The block is one flat level on ASAP7 with one clock, ``clk``, and eight ``fakeram_256x128`` macros. It is
released at 850 MHz (1,176 ps, releases 1.0 and 1.1) and as a 1 GHz speed grade (1,000 ps, named
``1000mhz``) with the same RTL and outline. Its behaviour at the ports is specified in doc/interface.rst.
The figures of this plan are those of the 850 MHz block unless a section names the grade.

Registers and banks
-------------------

A row holds one component of one vec4 register for the eight lanes of a warp, 32 bits a lane. This is the
SIMT register file organization of the SIMTight core (one row per warp register in a wide memory), taken
without its scalarization, compression, spilling and capability features.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Row
     - 256 bits, lane L in bits [32L+31:32L]
   * - Bank
     - Single-port, two ``fakeram_256x128`` macros side by side, lanes 0 to 3 in the low macro and lanes 4
       to 7 in the high macro
   * - Banks
     - 4
   * - Capacity
     - 4 banks of 256 rows of 256 bits, 256 Kbit (32 KB)
   * - Physical registers
     - 256 vec4 registers, p = 0 to 255, each four rows
   * - Component c of register p
     - Bank (p + c) mod 4, row p
   * - Warps
     - 16, each with a base (8 bits) and a count (0 to 256)
   * - Register r of warp w
     - Physical register base[w] + r, legal when r < count[w]

The skew puts the four components of a register in four different banks. The component operations of one
vec4 operation therefore read a given source register from a different bank in each cycle.

Configuration packets set the base and count of a warp. They travel in order with the operations on the issue
port and are accepted only when the new range overlaps no other configured warp. A physical register therefore
belongs to at most one architectural register. A source out of its warp's range reads zero and a destination
out of range is not written. The rules are given in doc/interface.rst (Configuration, Errors).

The macros have no write mask. A write-back with lane mask 0xFF writes its row directly. Any other non-zero
lane mask reads the row, merges the written lanes and writes the row in a later cycle (read-merge-write). A
lane mask of zero writes nothing.

A vec4 operation behaves as the sequence of its component operations. A component operation therefore sees
the writes of the earlier component operations of its own operation, and ``r1.xy = r1.yx`` leaves r1.y at
its old value.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 24 18 58

   * - Unit
     - Module
     - Contents
   * - Issue
     - ``rf_issue``
     - Two-entry input buffer, configuration table and its rules, error reporting
   * - Component sequencer
     - ``rf_sequencer``
     - One component operation per cycle with masked components skipped, physical rows, banks after
       swizzle, range checks, two park entries for component operations that wait for a hazard
   * - Scoreboard
     - ``rf_scoreboard``
     - 1,024 pending bits, one for each physical register component
   * - Operand collectors
     - ``rf_collector``
     - ``NUM_COLLECTORS`` instances, each holding one component operation in three 256-bit slots with a
       fill state and a tag per slot lane, and the allocation logic
   * - Bank arbiter
     - ``rf_bank_arbiter``
     - One access per bank per cycle, read sharing, hold of reads behind a write to the same row
   * - Crossbar and swizzle network
     - ``rf_crossbar``
     - Selection of the four bank rows and the two write-back port registers into each slot
   * - Register banks
     - ``rf_bank``
     - Two SRAM wrappers and the write stage that performs read-merge-write
   * - Write-back ports
     - ``rf_wb_port``
     - Port register and hold entry, hand-off to the bank write stages, forwarding source
   * - Dispatch
     - ``rf_dispatch``
     - Choice of the next complete collector and the two-entry operand output buffer
   * - Wrappers
     - ``rf_sram``, ``rf_clock_gate``
     - ``fakeram_256x128`` with its clock gate, and the ASAP7 integrated clock gate

A collector is held from allocation (AL) to dispatch (DS), four cycles at least when it reads a bank and one
cycle at least when it reads none, and a collector that dispatch frees at an edge can be allocated at the same
edge. Four collectors sustain one component operation per cycle, and three cannot reach 0.6. ``NUM_COLLECTORS``
therefore lies between 4 and 6, inside the 3 to 6 that the Embrasure-RF requirements accept. The runs of
design.json take the default; ``make bench_collectors`` runs ``+test=peak`` and ``+test=workload`` on a copy of the
testbench whose instance sets 4 and 5 (Verification).

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Item
     - Rule
     - Value
   * - ``NUM_COLLECTORS``
     - 4 to 6. After the first synthesis, the count whose synthesized cell count lies nearest 50,000 among
       the counts whose sustained-workload run reaches 0.6 component operations per cycle
     - 6 (50,245 cells, 0.859 component operations per cycle; runs/2026-12-19-synthesis-sweep.rst)

Pipeline
--------

The stages are counted in clock edges from the acceptance of an operation.

.. list-table::
   :header-rows: 1
   :widths: 8 8 84

   * - Edge
     - Stage
     - Work
   * - 0
     - IS
     - The operation is loaded into the issue buffer.
   * - 1
     - SQ
     - The sequencer registers the first enabled component operation with its rows, banks and range checks.
   * - 2
     - AL
     - Hazard checks, scoreboard update and allocation of a free collector, which posts its read requests.
   * - 3
     - RQ
     - The arbiter grants each bank one access and registers its address beside the macros.
   * - 4
     - RD
     - The macros are read.
   * - 5
     - CO
     - The crossbar loads the read rows into the slots.
   * - 6
     - DS
     - Dispatch loads a complete collector into the operand output buffer and ``opr_valid`` rises.

An operation that waits in no stage has its first component operation on the operand port six edges after
acceptance, or three edges when it reads no bank, and each further component operation follows one cycle
after the one before. The acceptance rule
of the issue port keeps an accepted operation from waiting in the sequencer behind another. A component operation
that waits at AL for a write-after-write or write-after-read hazard moves into one of two park entries at the
next edge, and AL takes the next component operation, so the operations of other warps pass it. The sequencer
emits no further component operation of a warp with a parked one, and retries the parked ones through AL in
the cycles in which it has nothing else to emit, in issue order within a warp. The issue port accepts nothing
while a component operation waits for such a hazard, which leaves at most the operations of the two edges
behind it to pass it, and the first of these has a single component operation. A component operation that waits
for a hazard parks into the first free entry. One that takes the first entry leaves the second for the next
component operation of its warp, which may enter AL at the same edge. One that takes the second entry closes
the sequencer to its warp at that edge, so that no component operation of a parked warp enters AL while both
entries are taken. If the operation one edge behind a waiting one waits too, whatever its warp, it therefore
takes the second entry and the operation behind it passes both. A component operation that finds both entries
taken waits in AL, where no accepted operation of another warp is behind it. The issue port takes
the next operation at the edge at which the sequencer emits the last component operation of the one before,
because the ready register sees the valid pin and the write mask of a transfer. A stream of operations thus
reaches one component operation per cycle whatever its write masks, as long as none is empty. An operation with
an empty write mask holds the head of the issue buffer for one cycle, and a configuration packet that does not
wait for its warp holds it for two, one to check it and one to apply it. No operation is accepted behind a packet
before the cycle ahead of the edge at which the packet is applied.

An accepted operation's first component operation is allocated two edges after its acceptance, behind at most
three component operations, one an edge. The issue port accepts it only where collectors are sure to be free
for all of them in time (``rf_dispatch``, room): those free now, and one more at each edge while a collector is
left that completes by then together with every older collector of its warp, since the oldest of each warp
among them is a candidate for dispatch. A collector whose slots have their data in flight completes at the next
edge, one whose slots are all granted at the edge after it, and one whose slots are all granted or are granted in
the cycle of the decision by the third edge, so the collector allocated at the edge before counts from the
grants of its slots. In a conflict-free stream every collector is then counted in time and four collectors keep
the issue port open at every edge. A dispatch at an edge at which ``opr_ready`` is 0 fills output entry 1,
which holds dispatch at the next edge, and is counted so. Collectors held by waiting component operations of
other warps therefore stop the issue port, not an accepted operation. The assertion ``room_for_accepted`` of the RTL checks that no component operation waits for a collector at the two
edges after an acceptance while ``opr_ready`` is 1. The conditions under which the six-edge bound is guaranteed
and checked are given in doc/interface.rst (Latency). A component operation with a pending source waits in its
collector, one with a destination hazard in a park entry, and one that meets a bank conflict in RQ. What other
warps, packets and write-backs do in the block holds an operation back only in the case that the interface lists
there. The RQ register gives the macro
address a full cycle after arbitration. It can be removed if arbitration and the macro setup fit in one cycle,
which shortens the pipeline by one edge.

Every write-back enters its port register at the edge of its transfer and stays there for one cycle at
least. A waiting slot compares its register component with the port registers of both ports and takes the
written lanes at the next edge. A result registered at either port therefore reaches a waiting collector in
the following cycle. A write that cannot enter its bank write stage moves on into a hold entry behind the port
register, which frees the port register for the next write-back. The hold entry goes to its write stage before
the port register does, so the writes of one port reach the banks in the order of arrival. A write-back leaves
the port register only at an edge at which the hold entry is empty or is left, also when its lane mask is zero
or it turns out not to be pending, because its pending check comes one cycle after it leaves. When write-backs
of one register component leave both port registers at one edge, which only an execution side that returns
a duplicate can cause, the load/store one is taken as not pending. It is dropped and reported, and the writer
retires once from the in-flight count of its warp. Where both ports
claim one write stage, the ALU port goes first, but once the load/store port has lost there, it goes first at the
next edge at which that write stage can take a write. A load/store write therefore loses its write stage to an ALU
write once at most (doc/interface.rst, Bank writes). A port takes one write-back per cycle while its writes find
their write stages free. Its ready register sees the valid pin and falls only while both the port register and the hold
entry are occupied.

Hazard rules
~~~~~~~~~~~~

The rules keep the operands equal to the result of executing the component operations one at a time in
issue order.

1. Read after write. At allocation a source whose register component is pending is marked waiting and
   reads nothing. It takes the lanes of the matching write while that write sits in a port register. If the
   write's lane mask is not full, the slot then reads the bank for the remaining lanes.
2. Pending state. A component operation with a legal destination sets the pending bit of that register
   component at allocation. The bit clears when the write leaves its port register, for the bank write stage
   or the hold entry, or without a bank write when its lane mask is zero.
   The source lookup at allocation sees the clears of the same cycle but not the set of the same cycle,
   which is the operation's own, so ``r1.x = r1.x + r2.x`` reads the old r1.x.
3. Write after write. A component operation is not allocated while its destination is pending or waits in a
   hold entry, and waits in a park entry. The second condition keeps a younger write of the component from
   reaching the bank from the other port ahead of the older one.
4. Write after read. A component operation is not allocated while its destination matches a slot of another
   collector that is not yet filled, and waits in a park entry.
5. Bank order. A read of a row waits while the write stage of its bank or a hold entry holds a write to that
   row, and a read allocated at the edge at which its write leaves the port register waits one cycle. The write
   stage has priority over reads, and reads are granted oldest collector first. One read serves all slots that
   request that row in that cycle.
6. Dispatch order. The candidates are the complete collectors whose warp has no older collector. Dispatch
   takes the candidate on schedule, which was allocated three edges before and read its banks at once, else
   the oldest candidate. Allocations come one an edge, so one collector at most is on schedule (assertion
   ``one_on_schedule``). A candidate passed over at two edges for one on schedule stops the issue port until it
   is dispatched, so that a stream of operations on schedule cannot keep it waiting. The component operations
   of one warp thus leave in issue order, while those of different warps may pass each other. Dispatch fills the output buffer from a registered count of free entries, and ``opr_ready`` only
   advances the buffer, so each component operation leaves once.

The model checking of these rules is described in doc/hazard_models.rst.

Throughput
----------

The peak is one component operation per cycle, four cycles for a full vec4 operation. The peak holds for
streams that write nothing. Three reads and one full write need all four bank accesses of a cycle, so a stream
that also writes reaches less.

The sustained workload must reach 0.6 component operations per cycle. The testbench measures it in the run
``+test=workload`` and prints it as ``FIGURE ops_per_cycle``. The workload is the following.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Item
     - Value
   * - Warps
     - 8, configured with 32 registers each
   * - Issue order
     - Round robin over the warps whose next operation reads no register with an outstanding load, as the
       scheduler of the shader core holds it. A load is outstanding from its acceptance until each of its
       write-backs has been transferred, and it holds every operation of its warp that has an enabled source
       on its destination register, in any component
   * - Sources per operation
     - 1, 2 or 3 in 20%, 40% and 40% of operations
   * - Write mask
     - xyzw in 50%, otherwise random and non-empty
   * - Swizzle
     - Identity in 60% of sources, otherwise random
   * - Lane mask
     - 0xFF in 75%, otherwise random and non-zero
   * - Dependences
     - 35% of sources read the destination of the previous operation of the same warp
   * - Operation kinds
     - 15% loads, written back on the load/store port, 10% stores (``iss_dst_en`` = 0), the rest ALU
   * - Execution side
     - ``opr_ready`` held at 1, ALU results 4 cycles after the operand transfer, load results 20 to 40 cycles
       after
   * - Window
     - 20,000 cycles after a warm-up of 2,000
   * - Figure
     - Component operations delivered per cycle in the window

A component operation of this workload reads 2.2 sources on average (0.2 × 1 + 0.4 × 2 + 0.4 × 3). Of the
component operations, 90% write, and a quarter of those writes are read-merge-writes that take two bank
accesses, which gives 0.9 × (0.75 + 2 × 0.25) = 1.125 write accesses. At 0.6 component operations per cycle
the 3.3 accesses of a component operation use 2.0 of the 4 bank accesses in a cycle.

Clocks, reset and test
----------------------

.. list-table::
   :header-rows: 1
   :widths: 16 20 16 48

   * - Mode
     - Period
     - ``scan_en``
     - Timing
   * - ``func``
     - 1,176 ps (1,000 ps in the grade)
     - 0
     - Setup at SS (0.63 V, 100 C), hold at SS and FF, 5% OCV
   * - ``shift``
     - 10 ns
     - 1
     - Scan chains from ``scan_in`` to ``scan_out``

``clk`` is the only clock. Setup uncertainty is 35 ps and hold uncertainty 10 ps in both modes.

``rst_n`` is synchronous and active low. It is the reset of the clock domain of the shader core, and the
execution lanes are reset together with the block. There is no asynchronous reset because no ASAP7 scan flop
has one. A registered copy of the reset, ``rst_q``, clears the control state at each edge after one at which
``rst_n`` is sampled low. The flops of ``iss_ready``, ``alu_wb_ready``, ``ls_wb_ready``, ``opr_valid`` and
``err_valid`` are cleared at every edge at which ``rst_n`` is sampled low or ``rst_q`` is set, so they fall at
the first edge of a reset and stay 0 until the control state behind them is cleared, also after a reset of
one cycle. Data registers and the contents of the macros are not reset. The
behaviour of the ports at each edge of a reset is given in doc/interface.rst (Reset).

Every flop is a scan flop (``SDFH``, whose output QN inverts the chain). There are 16 chains of equal length.
They are stitched by location after the first global placement, so that placement and the placed design
checks see complete chains, and stitched again in the clock stage, once the tree is built and before hold
repair. Both stitches use the same bands: half of the flops on each side, eight bands by height on each side,
each running out from its side edge along its lower half and back along its upper half. The second stitch
cuts each leg into pieces, the flops of one leaf of the tree within a column 20 um wide. Within a piece the
flops behind one clock gate follow each other, and within each 4 um stretch of the leg the later-clocked
piece and gate come first. On each side the bands go to the chains in the order of the heights of their
scan inputs, and the input and output buffers of each chain stand beside its first and last flops. Chains 0
to 7 lie in the west half and chains 8 to 15 in the east half. At 9,300 flops (4 collectors) a chain holds
about 580 flops, and at 11,100 flops (6 collectors) about 690.

The order follows the hold slack of a link at FF. Between two flops of one leaf a link keeps 11 to 14 ps
before repair, the clock to QN of ``SDFHx1`` (about 30 ps) less 5 to 8 ps of SI hold and the 10 ps
uncertainty, because the common path credit takes back the whole tree above the leaf. Between two gates on
one leaf of the tree, the 5% OCV on the gate and the buffer behind it costs about 3 ps of that. Between two
leaves it costs 4 to 8 ps on the 40 to 80 ps of tree that the two flops do not share, and the difference of
their arrivals adds to it, so such a link is padded in most cases.

Each wide register group has its own ``rf_clock_gate``: a slot lane, an output buffer entry, a port register
entry, a write stage and a scoreboard word. That makes about 230 gates at 4 collectors. The test enable of the
gates is ``scan_en``. Each gate enable also includes ``rst_q``, so that the synchronous reset reaches gated
flops.

Macro clocks
~~~~~~~~~~~~

Each of the eight macros is clocked through a gate of its own, ``u_clock_gate`` in its ``rf_sram`` wrapper.
The gate is enabled by the chip enable of the bank input register, which also drives the macro's ``ce_in``, so
a macro is clocked only at the edges at which it is read or written. The enable comes straight from a flop
loaded at the edge before the access, so it is settled long before the gate's latch closes. At every other
edge the gate is closed and the read data of the macro keeps its last value. The test enable is ``scan_en``,
as for the other gates. The enable does not include ``rst_q``, because reset clears nothing in the macros.

There is one gate for each macro and not one for each bank, because the two macros of a bank stand far apart.
The low macro is in the west group and the high macro in the east group, and their pin edges are
112 um (bank 3) to 261 um (bank 0) apart in the layout of release 2.1. A gate shared by a bank would stand
beside one of its macros and reach the other over a gated net of up to 261 um across the centre column,
which the tree does not balance.

The clock stage places each gate beside the clock pin of its macro, in the channel that the pin faces, and
uses the x2 gate there, which drives the clock pin in 86 ps at SS against 190 ps for the x1 gate of the
wrapper. The gates of a group share a buffer (BUFx16f) in the group's middle channel. The tree's nets near the
macros arrive too late for the gate's delay, so the two group buffers hang on a branch of their own, a BUFx6f
beside the clock pin. That buffer is small because the top's clock driver sees its input: the pin's load is
14.9 fF, against 13.5 fF in release 2.1 and 14.0 fF in release 1.1 (17.3 fF with a BUFx16f there). The routed
layout clocks the macros 51 ps (SS) and 43 ps (FF) ahead of the registers' mean arrival. No cell of the layout
is at regular Vt, since the implant layers of such a cell would enter the abstract.

The macros' buffers of release 2.1 hung on the tree's leaves and loaded them. Without that load the tree came
out 16 ps earlier at SS and 3 ps earlier at FF than release 2.1's, outside the window that the drop-in rules
leave (Embrasure-RF architecture, Releases after 1.0). The tree's first buffer is therefore a BUFx6f in place
of the BUFx16f that the tree builder chose. Its delay grows about three times as much at SS as at FF, which
keeps the insertion delay within 5 ps of release 1.1's at both corners and the input hold at FF within the
rule.

The compact of release 3.0 has no drop-in rule to keep, so its tree keeps the first buffer that the tree
builder chose. Both macro groups are fed from the macros' own buffer at the clock port, not from the register
tree, whose nets as feeds hung one group up to 80 ps apart from the other, and each group's buffer is sized
from BUFx16f down to BUFx3 to clock its macros nearest the target. The lead is 3 ps at the placement estimate,
which reads 29.8 ps (SS) and 45.7 ps (FF) in the clock report of the record run of 1e52a3f.

In ``shift`` every macro gate is open, because ``scan_en`` is its test enable. The chip enable, write enable,
address and write data of each bank are scan flops, so the macros see every edge of a shift with whatever the
chains hold at that edge, and they read and write any row. The contents of the macros are not kept across a
shift.

``rst_q`` clears the chip enable of every bank. A write registered at the first edge of a reset is still made
at the next edge, and from then on the gates stay closed until the first access after the reset. The macros
therefore keep their contents through a reset, as Embrasure-RF interface (Reset) states, and their read data
is unknown until their first read.

Sign-off's power check on the sustained workload at TT gives these figures (runs/2026-12-21-release-2.2.rst).
The macro figures include the 4 mW that sign-off adds to each macro whatever its clock, 32 mW in all, so the
gates can lower only the rest of the macros' power.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Power
     - Release 2.1, macros on the ungated clock
     - Release 2.2, macros on their gates
   * - Block (``power_mw``)
     - 78.7 mW
     - 70.1 mW
   * - Macros
     - 57.8 mW
     - 49.5 mW
   * - Clock network
     - 4.1 mW
     - 4.1 mW

The banks are idle in 33.5 to 34.1% of the workload's 22,056 cycles (``make bank_occupancy``), so the gates
save 7.28 mW on the macros' clock pins at 2.69 pJ a cycle. Of the rest, 1.08 mW is read data that the
testbench's model of the macro drives at random on edges without a read, which a gated macro no longer sees.
A real macro keeps its output, so that part is the model's and not the design's. The cells draw 0.21 mW less,
mostly in the clock tree and the hold cells.

Floorplan
---------

Outline
~~~~~~~

The core area is the cell area of a synthesis with scan flops at the chosen ``NUM_COLLECTORS`` plus the
macro area, divided by the starting utilization of 46%. The core is twice as wide as it is tall, and the die
adds a margin of 1.08 um on each side. The collector count is fixed before the outline, and the outline is
frozen at RTL freeze and never grows. The RTL and the outline below are frozen, and doc/release_notes.rst
(RTL freeze) names the commit.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Item
     - Rule
     - Value
   * - Outline
     - Core area = (cell area + 11,236 um2) / 0.46, core width = 2 × core height, die = core + 1.08 um on
       each side
     - Die 296.298 by 149.310 um (44,240 um2), core 294.138 by 147.150 um (43,282 um2), 46.0% at the
       start (runs/2026-12-19-trial-placement.rst)

The estimates below use the area budget (Budgets).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Estimate
     - 4 collectors
     - 6 collectors
   * - Cell area
     - 5,920 um2
     - 7,140 um2
   * - Core area
     - 37,300 um2
     - 39,900 um2
   * - Core, width by height
     - 273 by 137 um
     - 283 by 141 um

Compact outline
~~~~~~~~~~~~~~~

Release 3.0, the compact part, lays the 1 GHz grade out in an outline 15% smaller for a top that floorplans
the shader core anew. The die may take 85% of the frozen 44,240 um2, at most 37,604 um2, and stays twice as
wide as it is tall. On the 0.27 um row and the 0.054 um site that is a die of 274.158 by 137.16 um and a core
of 271.998 by 135.0 um (500 rows of 5,037 sites). The floorplan of the compact's netlist with scan flops starts
at 55.1% (runs/2026-12-23-four-collectors.rst). The macros with their halos and channels keep their fixed
198.72 um of the core's width, so the saving comes out of the centre column, which narrows from 95.44 to
73.30 um, and the strip south of the macros, which falls from 62.06 to 49.87 um high.

The outline is budgeted by region from the cells of release 2.2's final DEF (``make region_budget`` with
``REGION_DIE="274.158 137.16"``). The regions follow the macros. The pin band is the rows along the south
edge up to the row that holds 90% of the registers at the ``opr_*`` and ``alu_wb_*`` ports. The crossbar
region spans the strip above it between the points where 2% of the crossbar's cell area lies outside, and
the lane halves are the rest. The crossbar's cells are those on the paths from the macros' read data and the
write-back port registers to the data inputs of the 4,608 slot registers, with the buffers of their selects.
In the compact the strip's regions keep their share of the strip's height, and the macro groups their place
against the side edges.

.. list-table:: Cell area of release 2.2 by region, in its own outline and in the compact's (um2)
   :header-rows: 1
   :widths: 22 14 14 14 14 14

   * - Region
     - Cells
     - Release 2.2 area
     - Density
     - Compact area
     - Density
   * - Centre column
     - 3,284
     - 8,120
     - 40.4%
     - 6,240
     - 52.6%
   * - South pin band
     - 1,442
     - 4,924
     - 29.3%
     - 3,659
     - 39.4%
   * - Crossbar and slots
     - 5,046
     - 10,130
     - 49.8%
     - 7,334
     - 68.8%
   * - West lane half
     - 139
     - 1,606
     - 8.7%
     - 1,290
     - 10.8%
   * - East lane half
     - 146
     - 1,596
     - 9.1%
     - 1,282
     - 11.4%
   * - Channels, west and east
     - 64
     - 4,237
     - 1.5%
     - 4,239
     - 1.5%
   * - South strip
     - 6,773
     - 18,255
     - 37.1%
     - 13,565
     - 49.9%

The crossbar does not stand between the lane halves. Synthesis flattens it, and its multiplexers are sliced
by lane with the slot registers that they feed, so in release 2.2 its cells stood in two blocks, x 34 to 130
um for lanes 0 to 3 and x 170 to 263 um for lanes 4 to 7, with the collectors' control between them. The
area of release 2.2 that held the crossbar and the slots would stand at 68.8% in the compact, 1,013 um2 over
the placer's 55%, while the centre column keeps only 148 um2 of room at 55%. The crossbar's cells therefore
do not move up into the centre column. They spread over the whole width of the strip, into the lane halves'
ends and the pin band, which stood at 9 to 29%, and the strip as a whole takes 49.9%. The placement density
target is 52%, three points above the strip's average, so that the placer spreads the strip evenly rather than
packing the crossbar band to 55%. In the compact's placement the crossbar's cells span x 8.5 to 264.5 um and
the strip stands at 51.1% after the global route with its hold cells, the centre column at 49.9%
(runs/2026-12-21-compact-outline.rst).

Macros and channels
~~~~~~~~~~~~~~~~~~~

The four low macros form a west group and the four high macros an east group. Each group sits in one row
against its side edge and against the north edge, bank 0 outermost. The macro pins lie on M4 along one long
side. The west group is mirrored (MY) so that its pins face east, and the east group is placed R0 so that its
pins face west. Each macro has a halo of 1.08 um.

A channel of 8.1 um lies beside each pin edge. The macro width of 16.72 um plus the channel, rounded up to
the 0.054 um site, gives a pitch of 24.84 um within a group, and a group spans 99.36 um. Soft placement
blockages keep logic out of each pin channel and 6 um below it during placement, so that the channel mouths
stay free for routing, and the repair steps put the buffers of the macro inputs there. Their rows are 5.96 um
long between the halos, and the stock tap step leaves rows under 14 um without taps. The floorplan script
therefore puts a tap at the west end of each such row.

The channel width is bounded from both sides. The 394 north pins lie between the two groups, where the centre
column is the core width less 8 × 24.84 um, 74 um at 4 collectors and 84 um at 6. At two M5 tracks a pin they
need 37.8 um. With channels of 14 um the column would be 27 um wide at 4 collectors and the pins would not fit
(R10 in doc/design_review.rst). The 128 read outputs and 139 inputs of each macro run along its channel, where
M3, M5 and the block tracks of M7 give 478 vertical tracks in 8.12 um.

Lane slicing
~~~~~~~~~~~~

The datapath is sliced by lane. The west half holds the low macros and lanes 0 to 3 of the slots, write
stages, port registers and output buffer entries. The east half holds the high macros and lanes 4 to 7. The
control units sit in the centre column below the north pins. No operand data crosses the centre because a
swizzle selects rows and never moves data between lanes. The strip south of the macros, 51.5 um at 4
collectors and 56.2 um at 6, holds the operand output buffer and the ALU port register near their pins. The
collectors and the crossbar fill the space between the macro groups and that strip.

Spare cells and ECO
~~~~~~~~~~~~~~~~~~~

The two speed grades carry different spares for metal-only changes. The 850 MHz releases keep those of
release 1.0: 504 gates in 18 groups on a grid of 33 um, away from the macros, their halos and the channels,
0.77% of its 65,189 placed cells (runs/2026-12-20-release-1.0.rst). They are inverters, buffers, NAND2, NOR2,
AOI21, OAI21, AOI22, OAI22 and AO22, which with an inverter of its group serves as a 2:1 multiplexer. These
releases have no spare flop, so a change that needs a new register needs new base layers.

The 1 GHz grade is built with new base layers, and its spares stand beside the control logic, where the
change of release 1.1 fell. Ten groups are placed at the centres of the placed registers of the error port,
the issue unit, the sequencer with allocation, the collectors' slot state, need and busy flags, the
scoreboard and the two write-back ports' control. Each holds 82 gates, of the kinds that the change of
release 1.1 took on the flow's cells, and four spare scan flops. Eight buffers and inverters for hold repair
stay at each point of the 33 um grid. The grade has 964 spare gates, 1.4% of its 68,323 placed cells, and 40
spare flops. The flops are clocked from the clock tree and have their data input tied low, and they are on
the scan chains like every other flop, so that the 16 chains are 708 flops long each. Every spare input is
tied low by a tie cell of its own and every output is open. doc/integration.rst lists the spares of both
grades.

After routing, an ECO stage repairs the setup and hold misses that are left on the extracted wires, moves no
cell that it does not change, and routes again only the nets whose pins changed or moved. When nothing misses
it leaves the layout as it is. In its metal-only mode it keeps every cell and the fill, mends a hold miss with
a spare buffer or two spare inverters near the load, and stops on any other miss. doc/integration.rst
describes the ECO stage.

Release 1.1 is made as a change on the release 1.0 layout, held as an ECO in eco/1.1 and built by
``make eco11``. The start is release 1.0 rebuilt from its commit, fa099b2, and compared with
releases/1.0/manifest.sha256: the DEF and every view must be equal, and the GDS equal but for its dates. The
change of the RTL, the testbench and the interface is eco/1.1/change.patch, which is applied to a copy of the
release 1.0 sources in build/eco11. Every stage of the change runs in that copy, with its flow, setup,
constraints and synthesis script, which release 1.1 did not change, so the working RTL and flow can change
without touching release 1.1. scripts/eco_patch compares the start's netlist with the synthesis of the changed
RTL. It finds the registers whose next state differs and the routed nets whose loads, moved onto logic of the
new netlist, mend them, and writes that logic as the patch. Synthesis maps the patch, and the patch stage
(``eco/1.1/patch.tcl``, ``4_patch``) places it, routes only the nets whose pins change and hands the result to
the ECO stage in its metal-only mode, then to the final stage and the GDS. No register is added, because the
two upper bits of ``allocate_flag_code`` held the constants 1 and 0 in release 1.0 and now hold the two new
lost-event bits (``eco/1.1/eco_registers.txt``).

The patch is placed on new cells on free sites near its loads, where the fill gives way. On the spare gates
(``ECO11_CELLS=spares``) it missed the clock, because the gates lie up to 100 um apart and the patch is about
13 gates deep. Every cell of release 1.0 keeps its master and place, but the new cells change the base layers
at their sites, so release 1.1 is not a metal-only change. Sign-off's frozen check compares the layout with
the rebuilt start and keeps the ports, placement, pins, pin order, outline, clock tree and the layers V7, M8,
V8 and M9 unchanged. The figures below come from the patch logic's ``changes.txt`` and the patch stage's
record (``4_patch_changes.rpt``), as the record run of release 1.1 wrote them (runs/2026-12-20-eco-1.1.rst),
and ``make eco11`` gives them again.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Release 1.1
   * - Registers whose next state differs
     - 33
   * - Routed nets whose loads move to the patch
     - 30
   * - Patch in the new netlist
     - 118 cells, reading 71 routed nets
   * - Patch as placed
     - 151 new cells, 541 fill cells removed
   * - Setup at SS, hold at FF, on the flow's extraction
     - +83.6 ps and +7.7 ps, against +83.5 ps and +7.7 ps at the start
   * - Router violations
     - 0
   * - Patch on spare gates (``ECO11_CELLS=spares``)
     - 223 of the 504 gates, setup at SS -762 ps

``make layout`` runs every stage from the working netlist, for a release that may change the placement.

``make spare_trial`` tests the 1 GHz grade's spares with a change of the same size. It synthesizes release
1.0's RTL at the grade's constraints and puts the difference from the grade's routed netlist, that is the
change of release 1.1 in reverse, onto the grade's spares, on a copy of its final database. On the layout of
commit 7947428 the patch took 62 gates from four groups, five gates deep and within 23 x 28 um, and setup at
SS went from +40.6 ps to +30.3 ps, with hold at FF unchanged at +8.5 ps (runs/2026-12-20-grade-spares.rst).

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 44 40 16

   * - Ports
     - Place
     - Layer
   * - ``clk``, ``rst_n``, ``iss_*``, ``err_*``, ``ls_wb_valid``, ``ls_wb_ready``, ``ls_wb_warp``,
       ``ls_wb_reg``, ``ls_wb_comp``
     - North, middle third of the centre column
     - M5
   * - ``ls_wb_data``, ``ls_wb_lane_mask``
     - North, lanes 0 to 3 in the west third of the centre column, lanes 4 to 7 in the east third
     - M5
   * - ``opr_valid``, ``opr_ready``, ``opr_comp``, ``opr_warp``, ``opr_dst``, ``opr_dst_en``, ``opr_tag``,
       ``opr_last``, ``alu_wb_valid``, ``alu_wb_ready``, ``alu_wb_warp``, ``alu_wb_reg``, ``alu_wb_comp``
     - South, within 12 um of the die centre
     - M5
   * - ``opr_a``, ``opr_b``, ``opr_c``, ``opr_lane_mask``, ``alu_wb_data``, ``alu_wb_lane_mask``
     - South, lanes 0 to 3 west of the centre part, lanes 4 to 7 east of it
     - M5
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - West, south of the macros
     - M4
   * - ``scan_in[15:8]``, ``scan_out[15:8]``
     - East, south of the macros
     - M4

Reserved M7 tracks
~~~~~~~~~~~~~~~~~~

Signals route on layers up to M7. The GPU top owns one M7 track in three over the whole block for the texture
and L2 return buses. These are the tracks at x = 0.016 + 0.192k um from the die origin (M7 pitch 0.064 um,
offset 0.016 um). The flow puts a routing obstruction of the track width (32 nm) on each of them, and the LEF
abstract leaves them free. A script on the routed database checks that no block shape on M7 comes closer than
48 nm to the centre line of a reserved track, which is the half width of 16 nm plus the spacing of 32 nm. At a
width of 273 um the block has 4,266 M7 tracks, of which 1,422 are reserved and 2,844 remain for the block
before the power straps. The frozen outline of releases 1.0 to 2.2 has 1,544 reserved tracks and the compact's
1,428. M8 and M9 carry power only.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Layer
     - Use
   * - M1, M2
     - Rails along the cell rows
   * - M5
     - Straps of 0.12 um, 5.4 um apart for each net, across the core and across the macros, where they meet
       the macro supply pins on M4
   * - M6
     - Straps of 0.16 um, 5.4 um apart for each net
   * - M7
     - Straps of 32 nm, 10.752 um apart for each net, each centred between two reserved tracks
   * - M8
     - Straps of 1.6 um over every M6 strap, each over a strap of its own net
   * - M9
     - Straps of 1.6 um, 10.8 um apart for each net and spread evenly over the core width, which are the
       supply pins of the block

An M7 strap has the minimum width of 32 nm because a V6 cut must be exactly as wide as the M7 wire it
lands on, and wider M7 wires need 72 nm of spacing. Centred between two reserved tracks 192 nm apart, the
strap keeps 64 nm of space to each reserved wire and takes the two block tracks between them.

At 0.4 ohm a square such a strap has 12.5 ohm for each um of length, so no current may run along it. Every
M8 strap therefore lies over an M6 strap of the same net, and at each crossing with an M7 strap the V7 cuts
stand on the V6 cuts. M8 carries the current across the block and M7 serves only as the landing between the
two cuts. M6 then joins these stacks to the M5 straps alone, and its straps are 0.16 um wide rather than the
0.288 um of the first grid, which returns two horizontal tracks for each strap. Over the macros M6 is the only
horizontal layer open to signals. The M9 straps begin 1.27 um (VSS) and 6.67 um (VDD) inside each side edge
of the core, so that no macro is fed along M8 from a distant pin.

Static IR drop
~~~~~~~~~~~~~~

The supply may drop by 3% from the bumps of the GPU top to the cells on each rail, 21 mV on VDD and on VSS
at the typical 0.7 V. The load is the power of the sustained workload on the final netlist, 72.1 mW, which
is 103 mA on each rail and 1.63 W/mm2 over the die. The macros draw 54.3 mW of it: the 2.8 mW of the
macro view at the workload's activity plus the 4 mW added to each macro.

The 3% is split in two equal shares. The block takes at most 1.5% (10.5 mV) from its M9 pins to the cells,
with every M9 strap held at the supply over its whole length as the sign-off command feeds it. This is the
goal on ``ir_drop_pct`` in ``signoff/embrasure_rf.toml``. The GPU top takes the other 1.5% (10.5 mV) from
its bumps to the block's M9 pins (doc/integration.rst). The top's share covers its bumps and pads, its own
grid and the spread of current along the block's M9 straps from the points where it feeds them. At
1.63 W/mm2 a bump on a 50 um grid for each rail carries 4.1 mW (5.8 mA). Fed only under 16 um pads on such
a grid, the M9 straps of the first grid (21.6 um apart for each net) added 10.6 mV (1.5%) to the drop on VDD,
and those of the present grid add 3.2 mV (0.46%), before the pads, the bumps and the top's own grid are
counted. The top therefore needs about half of the 3%.

The first grid read 2.68% (18.8 mV) on VDD and 1.35% (9.5 mV) on VSS. The present grid reads 0.67%
(4.7 mV) on VDD and 0.77% (5.4 mV) on VSS in the closure sign-off (runs/2026-12-20-closure-signoff.rst),
the same as in the run that chose it. These are the drops that the sign-off command measures at the worst
load of each rail. No split of the drop by layer is given, because the project holds no model of the grid
that could make one.

In the first grid the VDD M8 straps lay 2.2 um off every VDD M6 strap, so the current from M8 ran up to
10.8 um along the M7 straps, and no VDD M9 strap came within 18 um of the east edge. The macros at that
edge were fed over M8 from the last strap and then down long M7 and M5 runs. VSS, whose M8 straps lay over
every fourth VSS M6 strap, read half the drop of VDD. The worst loads by region are these.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Region
     - VDD first
     - VDD present
     - VSS first
     - VSS present
   * - Macros
     - 18.8
     - 4.7
     - 9.5
     - 5.4
   * - Cells in the macro channels
     - 17.8
     - 4.2
     - 9.5
     - 4.5
   * - South strip (y < 64.2 um), outside the crossbar
     - 12.9
     - 3.5
     - 7.5
     - 3.8
   * - Centre column (x 100.4 to 195.9 um, y > 64.2 um)
     - 9.8
     - 3.5
     - 5.2
     - 2.3
   * - Crossbar (x 100.4 to 195.9 um, y 17.6 to 64.2 um)
     - 7.7
     - 2.6
     - 4.1
     - 2.2

The drops are in mV. The first grid's figures come from the run ``--only power,ir`` on the layout of
runs/2026-12-20-hold-entry-signoff.rst, the present ones from the run on the layout of commit 46ddcb6, both
recorded in runs/2026-12-20-ir-grid.rst. Both rest on the typical-only macro view and the 4 mW budget of
each macro, so they are estimates.

Budgets
-------

Timing budget
~~~~~~~~~~~~~

The figures are at SS (0.63 V, 100 C). The flop figures are those of ``SDFHx1`` (LVT) in the kit's Liberty at
a light load, 50 ps clock to QN and 30 ps setup. The macro view is typical only. Figures that rest on it are
estimates and carry the 10% derate that sign-off applies to such views.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Path
     - Budget
   * - Clock period
     - 1,176 ps, of which 35 ps setup uncertainty leaves 1,141 ps
   * - Register to register
     - 1,141 − 50 − 30 = 1,061 ps, or 1,010 ps of nominal delay after the 5% OCV derate
   * - Macro read (estimate)
     - 218 ps clock to ``rd_out`` in the typical view, 240 ps with the derate. 1,141 − 240 − 30 = 871 ps,
       or 830 ps of nominal delay for the wire, the bank and source selection and the slot
   * - Macro inputs (estimate)
     - 50 ps setup, 55 ps with the derate. The bank input register beside the macro has 987 ps of nominal
       delay
   * - Macro input hold (estimate)
     - 50 ps hold, 55 ps with the derate, plus 10 ps uncertainty gives 65 ps. Against 24 ps clock to QN at
       FF with the early derate, each of the 1,104 data, address and enable inputs of the macros needs
       about 41 ps of added delay
   * - Forwarding
     - Register to register, 1,010 ps, from a port register to the waiting slots. The longest wire runs
       from the load/store port register below the north pins to the farthest slot, about 240 um
   * - Hold
     - 10 ps uncertainty at FF and at SS

Hold is repaired in the clock stage on estimates from the placement, in the route stage on estimates from the
global routes, and in the ECO stage on the router's extraction, where every endpoint must keep 5 ps. The
margins of the first two repairs are 10 ps each. On the endpoints that a repair left within 5 ps of its
margin, the placement estimates read at most 3.6 ps and the global-route estimates at most 5.3 ps more hold
slack at FF than the sign-off run (runs/2026-12-20-hold-padding.rst), so these endpoints keep at least 4.7 ps.
Input ports share no clock path with their registers, so the estimated tree enters their paths whole, and
the placement estimates read up to 15 ps more hold slack on them. The clock stage therefore repairs input
ports to 20 ps.

Port budgets count from the mean clock arrival at the registers. The time left inside the block is the period
less the outside delay and the setup uncertainty. Each output comes from a register. The data and control
fields of every input port are registered in its edge region before any logic, with these exceptions:

- ``iss_valid``, ``iss_cfg`` and ``iss_wmask`` reach ``iss_ready`` and the valid flops of the issue buffer
  through two to four gates, and each ``*_wb_valid`` reaches its port's ready and port register valid flops
  the same way, so that a registered ready counts only transfers that took place. Synthesis left these paths
  376 ps or more of slack (``make synth`` on commit ef6d859).
- ``rst_n`` reaches ``rst_q`` and, through one gate, the three ready and two valid output flops.
- ``opr_ready`` forms the two load enables of the output buffer in ``rf_dispatch`` (``load0`` and ``load1``),
  which enable its 18 clock gates: the two tag gates and one gate for each lane of each entry.

.. list-table::
   :header-rows: 1
   :widths: 32 12 12 12 32

   * - Ports
     - Outside
     - Inside
     - Nominal
     - Path inside the block
   * - ``iss_*``, ``rst_n``, ``scan_en``, ``scan_in`` (inputs)
     - 530 ps
     - 611 ps
     - 553 ps
     - Input buffer and wire to the first register, and for ``iss_valid``, ``iss_cfg``, ``iss_wmask`` and
       ``rst_n`` the few gates to the ready and valid flops
   * - ``opr_ready``
     - 530 ps
     - 611 ps
     - 553 ps
     - The load enables and the enable pins of the output buffer's 18 clock gates, less the gates' clock
       lead
   * - ``alu_wb_*`` (inputs)
     - 590 ps
     - 551 ps
     - 496 ps
     - Input buffer and wire to the port register, and for ``alu_wb_valid`` the few gates to the ready flop
   * - ``ls_wb_*`` (inputs)
     - 610 ps
     - 531 ps
     - 477 ps
     - Input buffer and wire to the port register, and for ``ls_wb_valid`` the few gates to the ready flop
   * - All outputs
     - 470 ps
     - 671 ps
     - 591 ps
     - Wire and output buffer from the output register

The nominal column takes off the 30 ps setup of an input path or the 50 ps clock to QN of an output path
and divides by 1.05 for OCV. A clock gate takes its clock one buffer stage ahead of its flops, and the
gating check adds the gate's setup (about 90 ps for the large gates at SS), so the enable of a gate has
less time than the D pin of a flop. This holds for ``opr_ready`` and for the forwarding match, which
enables the slots' lane clock gates. In ``shift`` the ports have 3 ns outside.

Timing budget of the 1 GHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade (``1000mhz``) runs the same RTL at 1,000 ps, with the same uncertainty, derates, corners and
outside port delays. The outside delays are the GPU top's, so every path inside loses the whole 176 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Path at SS
     - Budget
     - Nominal delay after OCV
   * - Register to register
     - 1,000 − 35 − 50 − 30 = 885 ps
     - 843 ps
   * - Macro read (estimate)
     - 1,000 − 35 − 240 − 30 = 695 ps
     - 662 ps for the wire, the crossbar and the slot
   * - Bank input register to macro (estimate)
     - 1,000 − 35 − 50 − 55 = 860 ps
     - 819 ps
   * - ``iss_*``, ``opr_ready`` and the other inputs
     - 1,000 − 530 − 35 = 435 ps
     - 386 ps, less a clock gate's lead and setup for ``opr_ready``
   * - ``alu_wb_*``
     - 1,000 − 590 − 35 = 375 ps
     - 329 ps
   * - ``ls_wb_*``
     - 1,000 − 610 − 35 = 355 ps
     - 310 ps
   * - Outputs
     - 1,000 − 470 − 35 = 495 ps
     - 424 ps

Release 1.1 needs 1,068.5 ps on its worst path at SS, so it misses the grade by 68.5 ps. Timed at
1,000 ps, five classes of its paths fail: the bank arbiter's compare and grant into the collectors' slot
state, the write-back port's row and pending check, the allocation registers into the collectors, the
scoreboard and the issue buffer's gates, ``opr_ready`` into the output buffer's clock gates, and the
dispatch selection (runs/2026-12-20-grade-timing-classes.rst). The grade closes them by synthesis and repair
at its own period, which may use SLVT up to 25% of the cells. The hold of the faster cells at FF is
repaired as in the 850 MHz block.

Area budget
~~~~~~~~~~~

The flop counts follow from the field widths. The cell counts are estimates for a synthesis at 4 collectors
before hold buffers, repeaters and clock tree buffers.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 36

   * - Unit
     - Flops
     - Cells
     - Flop basis
   * - Issue, configuration and sequencer
     - 770
     - 2,300
     - Buffer 2 × 103, table 16 × 17, sequencer register 110, park entries 2 × 105, in-flight counters 16 × 11
   * - Scoreboard
     - 1,024
     - 6,500
     - One bit per register component, six read ports
   * - Collectors, 4
     - 3,600
     - 14,000
     - 768 slot bits, 24 lane fill bits and 108 bits of state and tags each
   * - Bank arbiter
     - 10
     - 2,000
     - Grant order
   * - Write stages and macro input registers
     - 1,140
     - 2,400
     - 4 × (256 data, 8 row, 8 lanes, 3 state), 4 × 10 address and enables
   * - Write-back ports
     - 1,120
     - 2,100
     - 2 ports × 2 entries × 278 bits
   * - Dispatch and operand output buffer
     - 1,600
     - 4,300
     - 2 entries × 800 bits
   * - Clock gates, reset and errors
     - 34
     - 1,000
     - Error flags of 5, 6, 5 and 5 bits, four lost-event bits, the error outputs (8) and ``rst_q``, about 240
       gates
   * - Total
     - 9,300
     - 34,600
     -

Each further collector adds about 900 flops and 3,700 cells with its share of the dispatch selection, which
gives 10,200 flops and 38,300 cells at 5 collectors and 11,100 flops and 42,000 cells at 6. The cell area
counts 0.3645 um2 for each scan flop (``SDFHx1``) and an estimated 0.10 um2 for each other cell, 5,920 um2 at
4 collectors and 7,140 um2 at 6. The eight macros take 8 × 16.72 × 84 = 11,236 um2. The 1,104 data,
address and enable inputs of the macros need about 41 ps of hold delay each at each corner, which adds a
few thousand buffers after placement.

Pin budget
~~~~~~~~~~

The pins on the north and south edges are on M5 (pitch 48 nm), those on the side edges on M4 (pitch 48 nm).
The design rule is at least two tracks a pin. The regions are those of the pin table at the 4-collector
outline, the smaller one. A pair of M5 straps every 5.4 um takes about 7% of the M5 tracks.

.. list-table::
   :header-rows: 1
   :widths: 26 12 16 14 16 16

   * - Region
     - Pins
     - Length
     - Tracks
     - Tracks a pin
     - Result
   * - North, west third
     - 132
     - 24.8 um
     - 516
     - 3.9
     - Fits
   * - North, middle third
     - 130
     - 24.8 um
     - 516
     - 4.0
     - Fits
   * - North, east third
     - 132
     - 24.8 um
     - 516
     - 3.9
     - Fits
   * - South, centre
     - 42
     - 24 um
     - 500
     - 11.9
     - Fits
   * - South, west
     - 520
     - 124.6 um
     - 2,595
     - 5.0
     - Fits
   * - South, east
     - 520
     - 124.6 um
     - 2,595
     - 5.0
     - Fits
   * - West
     - 17
     - 51.5 um
     - 1,073
     - 63
     - Fits
   * - East
     - 16
     - 51.5 um
     - 1,073
     - 67
     - Fits

The north edge carries 394 pins, the south edge 1,082 and the sides 33. The 1,082 south pins over 273 um
are 4.0 pins per um, one pin per 5.2 M5 tracks on average.

The regions were given to the placer's pin placement for release 1.0, which put each pin within its region
from the cell placement. Releases 2.1 and 2.2 fixed every signal pin at the layer and rectangle that it has
in the release 1.1 abstract, so that both parts fit the same top floorplan. The compact is a new part, so its
pins are placed again from its own first placement by wire length within these regions
(``flow/embrasure_rf/pins.tcl``), which the setup's ``pin_groups`` and ``pin_south_centre`` define from the
macro rows. In its outline the north thirds are 24.4 um wide and the south lane regions 124.0 um, and
``scripts/check_floorplan`` checks each pin against its region. Within each south lane region the data pins of
each lane keep to a band of a quarter of its width, lanes 0 and 4 at the die's edges and lanes 3 and 7 next to
the south centre, since a first placement may otherwise crowd the lanes' pins together.

Verification
------------

The reference model executes component operations in issue order on the architectural state. The self-checking
testbench drives the ports, models the execution side, and checks each delivered operand and each bank write
bit-exact. Bank writes are seen through its own model of ``fakeram_256x128``, which reports each write to a
package of the testbench.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Run
     - Content
   * - ``+test=hazards``
     - Directed read-after-write, write-after-write, write-after-read, self-referencing and forwarding cases
   * - ``+test=random``
     - Random traffic on all ports with random ``opr_ready`` backpressure
   * - ``+test=errors``
     - Out-of-range sources, destinations and write-backs, write-backs that are not pending, duplicate
       write-backs on both ports at one edge and on one port, three bursts of events beyond the error
       port's rate compared event by event with the loss rule and the code 6 reports of lost events, and
       allocation events at every edge with the other reports waiting, with the bound of the turn order
       asserted at every edge (alone as ``+test=turns``)
   * - ``+test=config``
     - Accepted and rejected configuration packets, reconfiguration with operations in flight
   * - ``+test=reset``
     - Resets in mid-traffic with valid inputs held high, a one-cycle reset with error flags, lost bits and
       both output buffer entries set, stale write-backs after reset, an access in the first cycle after reset
   * - ``+test=peak``
     - Back-to-back conflict-free operations at one component operation per cycle, in three phases of vec4,
       single-component and mixed operations of 1 to 4 components, ``FIGURE peak_ops_per_cycle``,
       ``peak_single_ops_per_cycle`` and ``peak_mixed_ops_per_cycle``, then single-component operations
       with an empty-mask operation or a configuration packet between each two, two and three cycles apart,
       vec4 operations with an empty-mask operation between each two, and single-component operations with a
       packet after every seventh. ``make bench_collectors`` runs it and ``+test=workload`` at four and five
       collectors, and ``make bench_collectors_fails`` on an RTL copy whose room count leaves out the collectors
       granted in the cycle of the decision, where the peak run must fail on its rate
   * - ``+test=workload``
     - The sustained workload of Throughput, ``FIGURE ops_per_cycle``
   * - ``+test=findings``
     - The counterexamples of the hazard models as directed timing sweeps (doc/hazard_models.rst), the
       write-back port cases of review finding R12 (forward behind a held write, rate of each port), a
       write-after-write stall past the latency bound, the ready of a port whose hold entry waits behind an
       empty port register or behind a full, zero-mask or dropped write-back, the load/store wait behind
       ALU writes to its bank at every cycle, alone and behind an older write of its port, and the directed
       cases of ``+test=directed``
   * - ``+test=directed +case=NAME``
     - An operation of another warp behind a write-after-write wait (``held_write``), behind a packet that
       waits for its warp (``packet``) or behind a packet of an idle warp (``idle_packet``), behind waits of two
       warps (``two_writers``, ``two_writers_between``, ``two_writers_pair``), behind readers of another warp
       in every collector (``full_collectors``) or beside an older reader that completes at its edge
       (``dispatch``), each held to the latency bound; bursts behind waiting readers, with ``opr_ready`` low
       in one cycle (``room``), at random (``room_ready``) or at each offset while the readers hold every
       collector (``room_stopped``); a dropped hold entry beside the other port's write to its write stage
       (``dropped_claim``); and a shift with a read in flight followed by a reset (``shift``). Not a run of
       design.json
   * - ``+test=misses +case=NAME``
     - The case that the design does not meet (doc/interface.rst, Latency), failing with its
       figure, run by ``make bench_misses``. Not a run of design.json

The latency bound of doc/interface.rst is asserted in all runs wherever the testbench can rule out a bank
conflict, and the forwarding bound in the directed
forwarding cases of ``+test=hazards`` and ``+test=findings``. Runs that allow lost error events accept a
gap in a source's events only for an event that arose while an older event of that source waited. A scan shift simulation runs
through each chain, and a short four-state simulation shows that no control output is unknown after reset.
Project scripts measure the starting utilization and aspect ratio, the share of SLVT cells (at most 25%), scan
chain count and length, macro orientation, pin sides and the reserved M7 tracks.

In the testbench's model of the macro, read data is unknown (random in two-state runs) after every edge
without a read, so data taken at any other time shows as a wrong operand or a wrong merged lane. A gated
macro keeps its read data instead, and a slot or write stage that took it a cycle late would still get the
right row whenever the bank was idle in between. The RTL therefore asserts, outside synthesis, that the read
data of a bank is taken only in the cycle after a read of that bank, except from a shift until the reset after it, by a slot's crossbar select or by the
write stage's merge (``gen_read_check`` in ``embrasure_rf``). A late take after another read of the bank
gets the data of that read, which the testbench finds by its value. The two-state runs stop at a failed
assertion, and the four-state runs end with a failing exit, which ``make sim`` counts as a failed run.
``make read_check_fails`` runs the testbench on two patched copies of the RTL, one whose slots take the data
of bank 1 a cycle late and one whose write stages merge a cycle late, and each must fail on the read check
of its bank. In the run of the second case the testbench itself passes, and only the read check fails it.

Known limitations
-----------------

The following weaknesses are known and are not corrected in the frozen RTL.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Effect
   * - Configuration wait on hold entries
     - A configuration packet also waits while a hold entry holds a write of its warp. The wait is redundant.
       The message model with configuration packets finds no error without it at its sizes
       (doc/hazard_models.rst), because a hold entry keeps its physical row and the read wait and destination
       check compare that row. With the wait removed, the directed case of ``+test=config`` and every other run
       still pass, so the wait only delays the packet and its removal is not caught.
   * - Write-after-read stall
     - The hazard models find no counterexample without rule 4, so the stall is redundant while rule 6 holds.
       Its stuck-at mutant in ``rf_collector`` survives every testbench run.
   * - Room at the issue port
     - The issue port counts only the collectors sure to be free in time. It leaves out a collector with a
       slot that waits for a write-back or is not granted in the cycle of the decision, even where the
       collector would be dispatched in time, and it counts one dispatch an edge. With the workload's bank
       conflicts and waiting readers this stops the issue port in cycles where the operation would have found
       a collector. In the record run of 1e52a3f the workload run (seed 11) gives 0.8276 component operations a
       cycle with six collectors, and 0.6966 and 0.7832 with four and five (``make bench_collectors``).
   * - Order of allocation errors in the testbench
     - The testbench expects the allocation errors (codes 2 and 3) of different warps in the order of
       acceptance, but a component operation that waits in a park entry is allocated after younger ones of
       other warps, so its error arises after theirs. Where the error port then reports the younger warp's
       event first, the testbench takes the older one as lost and fails on the turn of the lost bits. On the
       RTL, random seeds 20 to 600 pass. On the first-component copy above, seeds 218, 253 and 515 of them fail
       so, each traced to a parked component operation with an out-of-range source that another warp's passed,
       and seeds 68, 87 and 88 failed so on an earlier RTL (runs/2026-12-22-two-warp-waits.rst). No run of the
       design file meets the case. The check is left as it is, so the testbench does not judge the order of
       allocation errors between warps where one is parked.
   * - Second issue entry in the room count
     - The room count takes in the component operations of an operation in the issue buffer's second entry.
       That entry is loaded only where the AL register does not take the head's last component operation at an
       acceptance, which no run of the design file reaches: the load is the one branch that coverage misses
       (``rf_issue.sv``, ``next_load``). A probe of the RTL in the two room stress cases, random seed 2 and the
       workload found no cycle in which the term changes ``iss_ready``. The term's stuck-at mutant in
       ``rf_issue`` (``ahead``) survives every testbench run. No proof was made that the second entry is never
       loaded or that the term is redundant.
   * - Stale write-backs
     - A write-back from before a reset that arrives once its register component is pending again is taken as
       the pending write. The execution side must not return it (doc/interface.rst, Reset).
   * - Hold buffers
     - Hold repair adds 4,652 cells in the layout of runs/2026-12-20-hold-padding.rst: 1,787 on scan inputs,
       1,184 on port inputs, 1,518 on macro inputs and 163 on other paths. The grade's layout has 4,914: 2,143,
       1,243, 1,203 and 325 (runs/2026-12-20-release-2.0.rst), and release 2.2, whose macros are clocked about
       50 ps ahead of the registers, 3,799: 2,030, 1,336, 258 and 175 (runs/2026-12-21-release-2.2.rst). Each
       macro input needs about 41 ps (Timing budget) where the macro is clocked with the registers. A port input's delay counts from the mean clock arrival of the registers with no
       common path, while the flop that captures it may be clocked 20 to 30 ps later behind its gate. The
       compact's layout has 5,326: 2,802, 1,180, 0 and 1,344 (runs/2026-12-21-compact-outline.rst). Its register
       clock gates stay where the place stage puts them, so the tree cannot balance a gate's registers against
       their neighbours, and the scan and other paths pay for the skew.
   * - Macros' lead in the compact
     - The clock report allows 5% of the period, 50 ps at 1,000 ps. The compact's macros lead the registers'
       mean arrival by 29.8 ps at SS and 45.7 ps at FF in the clock report of the record run of 1e52a3f
       (runs/2026-12-23-four-collectors.rst), against an aim of 3 ps at the placement estimate
       (``macro_clock_lead``). The estimate prices the macros' branch above extraction at SS, and a change of
       the branch's delay at SS moves it at FF by a fraction of that change, so the report reads more lead
       than the aim, and more at FF than at SS: the lead at FF lies nearest the limit.
   * - Port anchoring in the later stages
     - In the 850 MHz releases, whose stages are held as released, the route and final stages read the
       constraints before they have parasitics, so the register pin at the mean clock arrival, from which the
       input delays count, is chosen without wires and their input port hold reads high. Read that way on the
       release 1.0 layout, the FF input port hold was 6.2 to 7.7 ps above sign-off's. The working flow's
       route, ECO and final stages read the constraints again after extraction, and their FF hold then lies
       within 1.4 ps of sign-off's on the grade (runs/2026-12-20-release-2.0.rst).
   * - Read-data check
     - ``gen_read_check`` finds read data taken late only where the bank was idle in between. Taken after
       another read of the bank, the late data is that read's, and only the testbench's value checks find it.
       Sign-off's mutant runs read the RTL without assertions, so the check kills no mutant there.
   * - Power recovery in the cells
     - The router's power recovery after timing closure (``repair_timing -recover_power``) was tried in the
       clock stage at a setup margin of 40 ps and in the route stage at 20 and 0 ps, and the router took each
       back as saving no area or costing slack. The flow has no recovery step. The goal is met by the macros'
       gates alone.
   * - Macro views
     - The ``fakeram_256x128`` view is typical only and the kit has no layout of it, so macro timing, power and
       IR figures are estimates, and DRC and LVS take the macro as its LEF.

