Embrasure-RF integration
========================

``embrasure_rf`` is handed to the GPU top as a hard block with one clock, ``clk``, and one synchronous
reset, ``rst_n``. The top places it as a macro from its LEF abstract, times it from its Liberty models at the
slow and fast corners, and streams its GDS into the chip. The behaviour at the ports is specified in
*Embrasure-RF interface*. This document covers what the top needs beyond it.

Views
-----

``make views`` writes the views into ``build/views`` from the final database of a layout run. The run is
``build/pnr`` by default and another one can be named with ``VIEWS_PNR_DIR``. When the run is the flow's own,
the layout is brought up to date first.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Content
   * - ``embrasure_rf.lef``
     - Abstract: outline, signal and supply pins, and an obstruction over the whole die on every layer
       from M1 to M8, with the reserved M7 tracks left open (Reserved M7 tracks)
   * - ``embrasure_rf_ss.lib``
     - Timing model at SS, 0.63 V, 100 C, library ``embrasure_rf_ss``
   * - ``embrasure_rf_ff.lib``
     - Timing model at FF, 0.77 V, 0 C, library ``embrasure_rf_ff``
   * - ``embrasure_rf_ss.spef``, ``embrasure_rf_ff.spef``
     - Extracted parasitics of the routed block, for flat timing
   * - ``embrasure_rf.v``
     - Netlist of the final database, with scan flops, clock tree, buffers, spare cells, taps and fill
   * - ``embrasure_rf.sdc``, ``embrasure_rf_ff.sdc``
     - Functional constraints of the block at SS and at FF as the timer holds them, with the port budgets
       written out as plain numbers, for flat timing (Handed-off constraints)
   * - ``embrasure_rf.gds``
     - Layout of the block merged with the cells of the kit, top cell ``embrasure_rf``

Each corner is written in a session of its own, with only that corner's libraries loaded. A session that
loads both corners gives the fast model the slow clock-to-output, which hides hold misses at the top. The
session reads the final database and the views constraints (``constraints/embrasure_rf_views.sdc``), extracts
the routed wires with the kit's extraction rules, writes the SPEF and reads it back. It then measures the
clock arrival that the port budgets count from, reads the constraints again with it, writes them out and
writes the model. The slow session also writes the abstract. The kit has a single set of extraction rules, so
both SPEF files hold the same parasitics and only the cell libraries differ between the corners.

The views constraints are those of the functional mode without ``set_driving_cell`` and ``set_load``. The
model writer adds the driving cell of a port into every arc of that port, the clock port included, so a
driver in the block's constraints would be counted again on top of the top's own driver.

``make views`` then runs three checks. It fails when a handed-off SDC contains the word ``source`` or a path
into the sign-off command's folder, ``scripts/check_abstract`` compares the abstract with the ports of the RTL
top and with the reserved tracks (Checks), and the open router and the open timer each read the abstract and
both models. Two further checks run the views in a top: ``make check_models`` (Models against the netlist)
and ``make check_route_over`` (Routing over the abstract).

Views of each release
~~~~~~~~~~~~~~~~~~~~~

``releases/1.0`` and ``releases/1.1`` hold the abstract, both models and both SDC files of each release,
copied by ``make release_views``, and ``manifest.sha256`` with the SHA-256 of every view, of the final DEF and
of the GDS. The netlist, the SPEF files and the GDS are not committed, and the manifest holds their digests.
The GDS carries the dates at which it was written, so the manifest also gives its digest with every date
zeroed (``scripts/gds_digest``). Release 1.0 is rebuilt by ``make start`` and release 1.1 by ``make eco11``,
its ECO in ``eco/1.1`` on a copy of the release 1.0 sources, and each build is compared with its release's
manifest (``make eco11_check`` for release 1.1). ``make check_views RELEASE=N`` compares the views of
``build/views`` with the manifest of release N. Sign-off's rebuilt check compares the committed views of
release 1.1 with those of its ECO build.

Changes in release 1.1
~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 changes the order in which the error port reports its sources (*Embrasure-RF interface*,
Errors). A waiting report now goes out after at most one report of each other source, and configuration and
allocation events can be lost and are then reported in bits 0 and 1 of ``err_warp`` with code 6. The change
is made on the release 1.0 layout, with every cell of that layout in place (doc/plan.rst, Spare cells and
ECO), so the top sees these view changes.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Change from release 1.0
   * - LEF abstract
     - None. The files are equal but for the first line, which names the script that wrote them, so the
       outline, the pins, their order and shapes, and the obstructions are those of release 1.0
   * - GDS and DEF
     - 151 new cells on free sites near the error registers, 541 fill cells removed under them, and the
       wires of 304 nets changed on M1 to M7. M8, M9 and their vias are unchanged (sign-off's frozen
       check)
   * - Liberty models
     - The arcs of ``err_code`` changed, since its registers now also drive the new logic. Every other arc
       is within a few ps of release 1.0 (table below)
   * - Netlist, SPEF, SDC
     - Rewritten from the changed layout. The SDC files differ only where their first line names the
       script

The port slacks of the two releases' models were compared with ``scripts/check_models time model``, in the
top of that check, on the views of release 1.0 (build of commit fa099b2) and of release 1.1 (``make views``
on the layout of this release). Of the 1,508 port checks, the three setup checks of ``err_code`` moved by
more than 5 ps, and no other check by more than 4.2 ps at SS or 2.8 ps at FF.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Port
     - Check
     - Release 1.0
     - Release 1.1
   * - ``err_code[2]``
     - setup at SS
     - +448.8 ps
     - +326.0 ps
   * - ``err_code[1]``
     - setup at SS
     - +440.1 ps
     - +344.8 ps
   * - ``err_code[0]``
     - setup at SS
     - +444.6 ps
     - +366.8 ps
   * - ``err_code[2:0]``
     - hold at FF
     - +85.3 to +88.9 ps
     - +116.9 to +135.7 ps
   * - Worst issue input
     - setup at SS
     - +194.5 ps
     - +193.5 ps
   * - Worst ALU write-back input
     - hold at FF
     - +4.5 ps
     - +4.4 ps
   * - Worst scan port
     - hold at FF
     - +6.1 ps
     - +6.1 ps

Release 2.0, the 1 GHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 is a speed grade of the block for the GPU's faster part: the same RTL and behaviour at the ports
with ``clk`` at 1,000 ps, on a new layout of all layers in the same outline. It stands beside the 850 MHz
block, which stays released as 1.1, and its views are in ``releases/2.0``. The port budgets are the same
outside delays as at 850 MHz, so every port has 176 ps less inside the block.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Change from release 1.1
   * - LEF abstract
     - Same outline, pin names, layers, sides and edge groups. The pins were placed again by the flow
       within their edge groups, and 1,475 of the 1,509 signal pins moved along their edge, by up to 87 um.
       A top floorplan for release 2.0 must use this abstract. Release 2.1 supersedes it for the top
   * - Liberty models
     - Every arc is new (table below). The clock period in the handed-off constraints is 1,000 ps
   * - Clock insertion delay
     - ``max_clock_tree_path`` 250 to 287 ps at SS and 162 to 179 ps at FF, against 235 to 265 ps and 150
       to 163 ps in release 1.1, over the tables' slews. The top's latency for the ``clk`` pin moves with it
   * - Power
     - 79.1 mW on the workload at 1 GHz in sign-off's power check, against 71.9 mW at 850 MHz. The macro
       figures rest on the typical-only view and are estimates
   * - GDS, DEF, netlist, SPEF
     - New layout, with the spares of the grade (Spare cells)

Both models were timed in the same top with the grade's handed-off constraints (``scripts/check_models time
model``), release 1.1's from ``releases/1.1`` and the grade's from ``make views`` on the layout of commit
2cd0cd8, which ``releases/2.0/manifest.sha256`` gives. Release 1.1 misses the grade's issue and
``opr_ready`` budgets, and the grade meets every port.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Port group, worst port
     - Check
     - Release 1.1 at 1,000 ps
     - Release 2.0
   * - Issue inputs
     - setup at SS
     - -5.4 ps (``iss_wmask[0]``)
     - +47.5 ps (``iss_wmask[2]``)
   * - ``opr_ready``
     - setup at SS
     - -35.9 ps
     - +107.2 ps
   * - Load/store write-back inputs
     - setup at SS
     - +78.3 ps (``ls_wb_valid``)
     - +108.1 ps
   * - ALU write-back inputs
     - setup at SS
     - +129.4 ps
     - +128.1 ps
   * - Operand outputs
     - setup at SS
     - +280.7 ps
     - +262.3 ps
   * - Ready outputs
     - setup at SS
     - +170.5 ps
     - +151.4 ps
   * - Error outputs
     - setup at SS
     - +173.0 ps
     - +234.1 ps
   * - Issue inputs
     - hold at FF
     - +23.0 ps
     - +12.2 ps
   * - Load/store write-back inputs
     - hold at FF
     - +19.2 ps
     - +10.5 ps
   * - ALU write-back inputs
     - hold at FF
     - +15.4 ps
     - +12.2 ps
   * - Scan ports
     - hold at FF
     - +17.1 ps
     - +15.2 ps

The hold margins at the inputs are smaller in the grade, whose clock insertion delay is larger (Clock).

Changes in release 2.1
~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 is the 1 GHz grade laid out again around the pins of release 1.1, so that one top floorplan
takes either part. It supersedes release 2.0 for the top. Its views are in ``releases/2.1``. The function,
the latencies and the clock period of 1,000 ps are those of release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - View
     - Against release 1.1
     - Against release 2.0
   * - LEF abstract
     - Equal byte for byte: outline, every signal pin at the same layer and rectangle, supply pins and
       obstructions with the reserved-track cut-outs
     - 1,475 of the 1,509 signal pins back at release 1.1's places, up to 87 um along their edges
   * - ``clk`` pin load
     - 13.5 fF against 14.0 fF
     - 13.5 fF against 2.6 fF, since the pin drives the wire to the first branch of the tree again
   * - Clock insertion delay (``max_clock_tree_path``)
     - 231.6 to 246.4 ps at SS and 146.2 to 162.6 ps at FF, against 234.7 to 249.2 and 150.5 to 166.7 ps, at
       clock slews of 0 to 50 ps: 2.8 to 4.6 ps earlier
     - 19 to 28 ps earlier at SS and 15 to 20 ps at FF
   * - Liberty models
     - Every arc is new (table below)
     - Every arc is new
   * - Constraints
     - Period 1,000 ps. The port budgets count from the clock arrival of the register nearest the mean, 211.81
       and 254.50 ps at SS, 128.15 and 155.76 ps at FF
     - The arrival is measured under the functional port driver on ``clk``, as sign-off measures it
       (Handed-off constraints)
   * - SPEF
     - New layout. Extracted as sign-off extracts it
     - New layout. Extracted as sign-off extracts it, where release 2.0's came from the router's extraction
   * - GDS, DEF, netlist
     - New layout, with the spares of the grade
     - New layout; the issue and sequencer spare groups stand in their registers' southern half

The three models were timed in the same top with release 2.1's handed-off constraints (``make check_dropin``
on release 2.1's views, and ``scripts/check_dropin`` with release 2.0's models and release 2.1's
constraints). Each figure is the worst port of its group, in ps. The top needs no change of its clock tree
or its hold margins to take release 2.1 in place of release 1.1: every input group keeps at least the hold of
release 1.1 less 3 ps. Single ports differ more than their group's worst: ``ls_wb_valid`` has 14.8 ps less
hold than in release 1.1, ``iss_swz2[6]`` 11.5 ps less, both above their group's worst port.

.. list-table::
   :header-rows: 1
   :widths: 28 12 20 20 20

   * - Port group
     - Check
     - Release 1.1
     - Release 2.0
     - Release 2.1
   * - Issue inputs
     - setup at SS
     - -11.2
     - +41.6
     - +41.6
   * - ``opr_ready``
     - setup at SS
     - -41.8
     - +101.3
     - +51.7
   * - Load/store write-back inputs
     - setup at SS
     - +72.5
     - +102.3
     - +58.0
   * - ALU write-back inputs
     - setup at SS
     - +123.5
     - +122.3
     - +79.9
   * - Operand outputs
     - setup at SS
     - +286.5
     - +268.2
     - +296.9
   * - Ready outputs
     - setup at SS
     - +176.3
     - +157.3
     - +200.7
   * - Error outputs
     - setup at SS
     - +178.8
     - +239.9
     - +256.9
   * - Issue inputs
     - hold at FF
     - +19.1
     - +8.2
     - +21.4
   * - Load/store write-back inputs
     - hold at FF
     - +15.3
     - +6.6
     - +26.6
   * - ALU write-back inputs
     - hold at FF
     - +11.4
     - +8.3
     - +26.1
   * - ``opr_ready``
     - hold at FF
     - +23.6
     - +15.8
     - +34.8
   * - Scan inputs
     - hold at FF
     - +13.2
     - +11.3
     - +25.4
   * - ``rst_n``
     - hold at FF
     - +18.1
     - +16.2
     - +41.3

Release 1.1 misses the grade's issue and ``opr_ready`` setup budgets here because it is timed at 1,000 ps. The
grade's input hold is larger than in release 2.0 because its input ports are repaired to 25 ps of hold and
its tree is earlier (runs/2026-12-21-grade-pin-map.rst).

Changes in release 2.2
~~~~~~~~~~~~~~~~~~~~~~

Release 2.2 is the 1 GHz grade with each macro clocked through a gate of its own, enabled by its bank's
registered chip enable (doc/plan.rst, Macro clocks). It supersedes release 2.1 for the top. Its views are in
``releases/2.2``. The function at the ports, the latencies, the pins and the clock period of 1,000 ps are
those of release 2.1, and ``doc/interface.rst`` is unchanged. The top sees new Liberty models, a new SPEF, a
new GDS and netlist, and a lower power.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - View
     - Against release 1.1
     - Against release 2.1
   * - LEF abstract
     - Equal byte for byte
     - Equal byte for byte
   * - ``clk`` pin load
     - 14.9 fF against 14.0 fF
     - 14.9 fF against 13.5 fF: the pin also drives the small buffer of the macros' clock branch
   * - Clock insertion delay (``max_clock_tree_path``)
     - 237.8 to 247.8 ps at SS and 147.6 to 163.0 ps at FF, against 234.7 to 249.2 and 150.5 to 166.7 ps, at
       clock slews of 0 to 50 ps: from 4.6 ps earlier to 3.2 ps later
     - Up to 6.2 ps later at SS and up to 1.4 ps earlier at FF
   * - ``min_clock_tree_path`` (the macros' gates)
     - 17.5 to 35.2 ps earlier at SS and 30.0 to 35.0 ps at FF
     - Earlier, since the macros' gates are clocked ahead of the macros
   * - Power on the workload (TT)
     - 70.1 mW against 71.9 mW
     - 70.1 mW against 78.7 mW
   * - Liberty models, SPEF, GDS, DEF, netlist
     - New layout
     - New layout, with eight clock gates beside the macros' clock pins

The two models were timed in the same top with release 2.2's handed-off constraints (``make check_dropin``).
Each figure is the worst port of its group at FF, in ps. The top needs no change of its clock tree or its hold
margins to take release 2.2 in place of release 1.1: every input group keeps at least the hold of release 1.1
less 3 ps. Single ports differ more than their group's worst: ``ls_wb_data[150]`` has 19.2 ps less hold than
in release 1.1 and ``scan_in[1]`` 17.4 ps less, both above their group's worst port.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Port group, hold at FF
     - Release 1.1
     - Release 2.2
   * - Issue inputs
     - +24.7
     - +25.1
   * - Load/store write-back inputs
     - +20.9
     - +31.6
   * - ALU write-back inputs
     - +17.1
     - +28.6
   * - ``opr_ready``
     - +29.2
     - +37.5
   * - Scan inputs
     - +18.8
     - +24.8
   * - ``rst_n``
     - +23.7
     - +39.4

Release 3.0, the compact part
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.0 is a new part for a top that floorplans the shader core anew: the 1 GHz grade of release 2.2,
with the same clock of 1,000 ps and port budgets, laid out in an outline 15% smaller. Its RTL mends faults
of release 2.2 (doc/release_notes.rst, Release 3.0), and one mend changes the issue port: ``iss_ready`` stays
0 while a component operation waits for a write-after-write or write-after-read hazard, behind a
configuration packet until the cycle before the packet is applied, where collectors are not sure to be free
in time for an accepted operation, and while dispatch has passed a complete collector over twice
(doc/interface.rst, Issue port). A write-back port's ready no longer falls behind a dropped write-back of the
other port. The other ports behave as in release 2.2. It is not a drop-in for releases 1.1 and 2.2, whose outline and pins differ, and release
2.2 stays the part for today's top. Its views are in ``releases/3.0``. The power and IR figures below come from
the compact's sign-off in the record run of commit 1e52a3f (runs/2026-12-23-four-collectors.rst), the clock and
port figures from the models in ``releases/3.0``.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View or figure
     - Release 3.0
   * - Outline
     - Die 274.158 by 137.16 um (37,604 um2), core 271.998 by 135.0 um, against 296.298 by 149.310 um. The
       macros keep their rows against the side and north edges, and the centre column between the groups is
       73.3 um wide
   * - Pins
     - Placed from the compact's own placement within the regions of the pin table (Pins): the north pins in
       thirds of the centre column on M5, the south control pins within 12 um of the middle, the lane buses
       in their lane half on M5, the south data pins of each lane within a quarter of it (lanes 0 and 4 at the
       die's edges), and the scan pins on M4 on the side edges below the macros. Every pin has a
       new place
   * - Reserved M7 tracks
     - The top's tracks at x = 0.016 + 0.192k um from the die origin, 1,428 of them, free of block shapes
   * - Clock insertion delay
     - ``max_clock_tree_path`` 230.8 to 252.4 ps at SS and 153.3 to 169.6 ps at FF, ``min_clock_tree_path``
       (the macros' gates) 162.0 to 190.0 ps and 90.0 to 100.1 ps, over the tables' clock slews of 0 to 50 ps.
       The tree has no drop-in rule to keep, so its insertion delay is its own
   * - Power on the workload (TT)
     - 69.32 mW against release 2.2's 70.14 mW and the 71.9 mW goal, 99.0 mA on each rail at 0.7 V, or
       1.84 W/mm2 over the smaller die. The macro figures rest on the typical-only view and are estimates
   * - Static IR drop of the block
     - 0.72% (5.06 mV) on the worse rail, within its 1.5% share

The top's 1.5% share (10.5 mV) is to be met at the compact's load of 99.0 mA on each rail, from the bumps to
the M9 pins, which keep the pitch and width of release 2.2's over the narrower die (Supply pins).

Each port group was timed with the views in the top of ``make check_models``, against flat timing of the
routed netlist, in the record run of commit 1e52a3f. The input ports were repaired to 20 ps of hold at the estimate, not the 25 ps that release
2.2 kept for the drop-in, so their hold at FF is smaller than release 2.2's.

.. list-table:: Worst port of each group, models in the top (ps)
   :header-rows: 1
   :widths: 40 30 30

   * - Port group
     - Setup at SS
     - Hold at FF
   * - Issue inputs
     - +66.0
     - +26.6
   * - Load/store write-back inputs
     - +31.0
     - +25.2
   * - ALU write-back inputs
     - +75.9
     - +26.7
   * - ``opr_ready``
     - -7.9
     - +32.4
   * - Scan inputs and outputs
     - +158.9
     - +30.4
   * - ``rst_n``
     - +99.2
     - +28.2
   * - Operand outputs
     - +199.4
     - +40.6
   * - Ready outputs
     - +258.1
     - +86.7
   * - Error outputs
     - +239.4
     - +63.0

``opr_ready`` keeps the least setup, -7.9 ps with the model and -2.4 ps with the netlist in this top, on its path
to the ``iss_ready`` register through the room count. The check's top drives ``clk`` with a BUFx12f, where the
views' constraints count the input budgets from a clock arrival measured with a BUFx4 driver on ``clk``, as
sign-off's surroundings have it, so every input group reads 20 to 30 ps less setup there than in sign-off. With
a BUFx4 on ``clk`` in the same top (the check's SS netlist script run once by hand on the record run's build),
the netlist reads +22.3 ps at ``opr_ready`` and every group's figure of the views in ``check_port_slack``. In
sign-off the path has +21.9 ps, the compact's least setup. A top whose clock reaches the block's registers
earlier than the views' constraints assume takes the difference off the input budgets, and ``opr_ready`` has
the least to give. The least hold is +25.2 ps at ``ls_wb_data[148]``.
The models and the netlist agree within the check's 18 ps and 13 ps in every group.

Handed-off constraints
----------------------

The port budgets count from the mean clock arrival at the registers (doc/plan.rst, Budgets). The functional
constraints resolve them with a reference pin, the clock pin of the register nearest the mean, and the open
timer then counts maximum delays from that register's late arrival and minimum delays from its early
arrival. The views stage measures both arrivals of the same register in each corner's session, once the
extracted parasitics are read, and the views constraints add them to the budgets as numbers. The timer
writes the result, so the handed-off files hold plain numbers, read no other file and name no register.
The arrivals differ by corner, so each corner has its own file.

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 25 25

   * - Corner
     - Early arrival
     - Late arrival
     - ``iss_*`` input delay, min and max
     - Output delay, min and max
   * - SS
     - 187.12 ps
     - 224.58 ps
     - 187.12 and 754.58 ps
     - -187.12 and 245.42 ps
   * - FF
     - 121.14 ps
     - 143.21 ps
     - 121.14 and 673.21 ps
     - -121.14 and 326.79 ps

The figures come from ``make views`` on the layout of commit b237485. The write-back inputs take 590 and
610 ps in place of 530. The files keep the clock, its uncertainty, the derates and the case analysis of the
views constraints, without a driving cell or a load. In the open timer, with the netlist and the SS
parasitics, the handed-off SS file gives the same slack as the reference pin on ``iss_valid``, ``iss_ready``
and ``opr_c[62]``, setup and hold, within 0.1 ps.

From release 2.1 on, the views stage measures the two arrivals with the functional constraints' driver on
``clk`` (``BUFx4_ASAP7_75t_R``) and their output load, as sign-off measures them, and leaves both out of the
files it writes. Measured without the driver, release 2.0's late arrival at SS was 11.6 ps early, and flat
timing of its views read up to 17.4 ps more input setup slack than sign-off. A top whose clock driver differs
from that one shifts the budgets by the difference of the driver's delay. ``make check_port_slack`` times the
views flat with sign-off's port driver and load and compares every port with sign-off's slack, setup at SS
and hold at FF. On release 2.1 no port reads more than 3 ps more slack with the views
(runs/2026-12-21-release-2.1.rst).

The router's timer reads a reference pin on an output delay the other way round: the early arrival for the
maximum and the late one for the minimum, with a credit for the clock path that the launching register
shares with the reference register. The layout flow therefore times the outputs up to 40.6 ps harder at SS
than the open timer does. ``make views_sdc_fails`` shows the grep refusing an SDC that sources the sign-off
helper (``tests/cases/views_sdc``).

Pins
----

Every port of the RTL top is a pin of the abstract, with the names and directions of *Embrasure-RF interface*
(Ports). Signal pins lie on M4 and M5 at the edges of the die, and the top may reach them on M1 to M7.

.. list-table::
   :header-rows: 1
   :widths: 46 30 12 12

   * - Ports
     - Edge
     - Layer
     - Pins
   * - ``clk``, ``rst_n``, ``iss_*``, ``err_*``, ``ls_wb_*``
     - North, in the centre column
     - M5
     - 394
   * - ``opr_*``, ``alu_wb_*``
     - South, control near the centre, lanes 0 to 3 west of it and lanes 4 to 7 east of it
     - M5
     - 1,082
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - West, south of the macros
     - M4
     - 17
   * - ``scan_in[15:8]``, ``scan_out[15:8]``
     - East, south of the macros
     - M4
     - 16

The data and lane-mask fields of both write-back ports and the three operand buses are split by lane between
the west and east halves of their edge, so the top's wiring to the execution lanes should follow the same
split.

The abstract has no antenna values on its pins, so an antenna check of the top does not see the gates
behind the block's inputs. The top must keep the nets into those pins short, or check them on the flat
layout.

Supply pins
-----------

``VDD`` and ``VSS`` are the M9 straps of the block, 1.6 um wide and 10.8 um apart for each net, 27 for
``VDD`` and 28 for ``VSS``, running the full height of the core. The straps of the two nets alternate every
5.4 um and are spread evenly over the core width. The outermost ``VSS`` straps have their centres 1.27 um
inside the core's side edges, and the outermost ``VDD`` straps 6.67 um. The abstract has no obstruction on M9,
so the top's grid can reach the straps on M9 or from the layer above. M8 and M9 carry only power inside the
block, and M8 is obstructed.

The static IR drop budget of 3% of the supply (21 mV at 0.7 V) on each rail is shared equally with the top,
as derived in doc/plan.rst (Static IR drop). The top takes 1.5%, 10.5 mV, from its bumps to the block's M9
pins. Its grid must keep every point of every M9 strap of the block within 10.5 mV of the bumps, at the
block's load of 72.1 mW on the sustained workload (103 mA on each rail, 1.63 W/mm2). The block's 1.5% is
measured with the straps at the supply over their whole length, because the sign-off command feeds each net
at all of its M9 pin shapes. A top that joins the straps at a few points only must count the drop along the
straps from those points within its own share. Fed only under 16 um pads on a 50 um bump grid for each rail,
the straps add 3.2 mV on ``VDD`` to the block's drop (runs/2026-12-20-ir-grid.rst).

The 1 GHz grade of releases 2.0 and 2.1 draws more. Release 2.0 took 79.1 mW on the workload in sign-off's
power check, 113 mA on each rail, and a top grid that just meets 10.5 mV at 103 mA reaches 11.5 mV (1.65%)
with it. Release 2.2 draws 70.1 mW, 100 mA on each rail, below release 1.1's 71.9 mW (103 mA). A top that takes
either release 1.1 or release 2.2 must keep the straps within 10.5 mV at the larger of the two loads, release
1.1's 103 mA on each rail. A top that may also take release 2.0 or 2.1 must keep them within 10.5 mV at 113 mA.

Both parts' figures rest on the testbench's macro model, which drives random read data on every edge after a
write, where a real macro, and a gated one, keeps its output. ``make held_read_power`` and ``make
held_read_power_11`` run sign-off's power check again with a copy of the model that holds its read data.

.. list-table:: Power on the workload at TT, in mW
   :header-rows: 1
   :widths: 28 24 24 24

   * - Part
     - Model's read data
     - Read data held
     - Difference
   * - Release 1.1
     - 71.93
     - 70.36
     - -1.57
   * - Release 2.2
     - 70.14
     - 69.47
     - -0.67
   * - Release 2.2 less release 1.1
     - -1.79
     - -0.89
     -

Release 1.1's figures come from its sign-off in the release run of release 2.2 (commit 92da288) and the
held read data run on the same ECO build, release 2.2's from its record run (runs/2026-12-21-release-2.2.rst).
On a real macro's basis release 2.2 still draws less than release 1.1, by 0.89 mW rather than 1.79 mW, so
the top's supply sized for release 1.1 serves both.

The block's own drop, from the M9 pins to the cells, is 0.67% (4.7 mV) on ``VDD`` and 0.77% (5.4 mV) on
``VSS`` in runs/2026-12-20-ir-grid.rst and again in runs/2026-12-20-closure-signoff.rst. That run gives the
block's power on the sustained workload as 71.9 mW at TT, of which 54.3 mW are the budgets of the eight
macros. The figures rest on the typical-only macro view and the 4 mW budget
of each macro, so they are estimates.

Clock
-----

``clk`` is the only clock. Its period is 1,176 ps in functional operation (1,000 ps in releases 2.0 to 2.2) and 10
ns in scan shift. The clock port drives the block's own tree, which reaches every register, clock gate and
macro.

The models carry the tree's insertion delay as the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs
of ``clk``. The clock-to-output arcs of every output include that delay, and the setup and hold arcs of every
input are taken at the ``clk`` pin. The top's clock tree should treat the ``clk`` pin as a sink whose own
latency is that insertion delay, and deliver the edge to it early by that much. The hold arcs of the inputs
grow with the insertion delay, and a top that delivers the edge to ``clk`` together with its own registers
has to meet them with delay on its data paths. The top must be timed with a propagated clock, because with an
ideal clock the timer leaves the block's insertion delay out of the clock-to-output arcs.

The insertion delay of the views of commit b237485, for a clock slew of 10 to 20 ps at the ``clk`` pin, is
below. The tables span 0 to 289 ps of slew, and the delay grows with the slew.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Corner
     - Minimum (``min_clock_tree_path``), rise and fall
     - Maximum (``max_clock_tree_path``), rise and fall
   * - SS
     - 191 to 196 ps
     - 237 to 243 ps
   * - FF
     - 122 to 129 ps
     - 152 to 162 ps

The top's tree should take the ``clk`` pin as a sink with a latency of its own of about 240 ps at SS and
155 ps at FF, so that the block's registers are clocked together with the top's. The spread between the
minimum and the maximum (about 45 ps at SS) is the block's own skew and on-chip variation, which its arcs
already contain.

The models also carry the minimum period of the block and the minimum pulse width of ``clk`` at each corner.

Reset and obligations of the execution side
-------------------------------------------

``rst_n`` is synchronous and active low, in the clock domain of ``clk``. It is the reset of the shader core's
clock domain, and the execution lanes must be reset together with the block. The first transfer after a
reset can take place at the second edge after ``rst_n`` is sampled high again. *Embrasure-RF interface*
(Reset) gives the ports at each edge.

The execution side has the following obligations.

- It returns exactly one write-back, on either write-back port, for every component operation delivered
  with ``opr_dst_en`` = 1, carrying its ``opr_warp``, ``opr_dst`` and ``opr_comp``.
- It returns no write-back for a component operation that was delivered before a reset.
- It holds ``scan_en`` at 0 in functional operation.

``opr_ready`` is not registered inside the block and may change in any cycle. It has the same input budget
as the other inputs. No combinational path runs from an input to an output.

Reserved M7 tracks
------------------

The top owns every third M7 track over the whole block, at x = 0.016 + 0.192k um from the die origin, for
every k whose track lies within the die. Inside the block, the flow puts a routing obstruction on each of
these tracks, and no block shape comes closer to a track's centre line than 48 nm (the half width of 16 nm
plus the spacing of 32 nm).

In the abstract, the M7 obstruction is cut back by 48 nm on both sides of each reserved track, which leaves a
channel of 96 nm for one wire of the minimum width of 32 nm. The obstruction between two channels covers the
two block tracks there and carries a design rule width of 32 nm, because the block's wires under it are
single wires at the minimum spacing. A top wire on a reserved track must have the minimum width. A wider
wire needs 72 nm of spacing and does not fit. M1 to M6 and M8 are obstructed over the whole die, so the top's
buses change layer to and from M7 outside the block's outline, and the top routes nothing else over the
block.

Scan chains
-----------

The block contains 16 scan chains of equal length, stitched in the layout (doc/plan.rst, Clocks, reset and
test). Its 11,288 flops give eight chains of 705 flops and eight of 706. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 7 lie in the west half and 8 to 15 in
the east half. With ``scan_en`` at 1 the chains shift at a 10 ns period. Every flop is an ``SDFH`` scan flop,
whose output QN inverts the data, so each chain passes its input through as is or inverted according to its
length.

The models time the functional mode, in which ``scan_en`` is held at 0, so ``scan_en`` has no arcs in them.
``scan_in`` has the setup and hold arcs of the scan inputs of the flops, and ``scan_out`` the clock-to-output
arcs of the last flop of each chain. The shift mode is timed flat, with the netlist, the SPEF and the block's
shift constraints (``constraints/embrasure_rf_shift.sdc``).

Spare cells
-----------

The block carries spare cells for metal-only changes. Each input of a spare is tied low by a tie cell of
its own, placed beside it, and every output is open. Spare gates and their tie cells are ``dont_touch``, so
repair leaves them as they are, and fill takes the sites around them. The placement stage adds them after the
logic is legalized, in the free sites nearest to each group's place, so that the logic keeps its placement
(``flow/embrasure_rf/spares.tcl``). The kit has no 2:1 multiplexer, so an AO22 with an inverter of its group
on the select serves as one. The two speed grades carry different spares. The 1 GHz grade (``1000mhz``) is
built with new base layers and has the spares described first. The 850 MHz releases 1.0 and 1.1 keep those of
release 1.0.

1 GHz grade
~~~~~~~~~~~

The spares stand in groups beside the control logic, where a change to the control or error handling is
made. A group's place is the centre of the placed registers of one control function, found after the
first placement and found again after legalization. Functions with two groups are split at the median of
the longer side of their registers. Small groups of buffers and inverters also stand on the grid of 33 um
of the 850 MHz releases, for the ECO stage's hold repair in metal (ECO stage), which takes a spare within
66 um of the load. The places below are those of ``make layout`` on commit 7947428.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Group
     - Registers
     - Place (um)
   * - ``error``
     - ``u_issue`` error port: ``err_*``, the source flags, their warps and the lost flags
     - 127.6, 84.9
   * - ``issue0``, ``issue1``
     - the rest of ``u_issue``
     - 118.3, 83.9 and 128.7, 115.1
   * - ``sequencer0``, ``sequencer1``
     - ``u_sequencer``, with allocation
     - 136.5, 90.7 and 135.2, 110.6
   * - ``collector0``, ``collector1``
     - ``state``, ``need`` and ``busy`` of every ``gen_collector[*].u_collector``, not their slot data
     - 149.2, 34.3 and 147.5, 51.6
   * - ``scoreboard``
     - ``u_scoreboard``
     - 165.9, 112.5
   * - ``alu_port``, ``ls_port``
     - ``u_alu_port`` and ``u_ls_port``, not their lanes
     - 144.6, 62.1 and 143.7, 81.0
   * - ``X_Y`` (18 hold groups)
     - grid points at least 7 um clear of the macros, their halos and the channels
     - x = 16 to 280, y = 25 to 124

A control group holds 82 gates and four scan flops, in the free sites within 8 um of its place. The gate
kinds are those that the change of release 1.1 took when mapped onto the flow's cells, about half as many of
each as it took, with a few buffers, OAI21 and AOI22. A hold group holds eight gates within 6 um of its point.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Cell (LVT)
     - Control group
     - Hold group
     - In the block
   * - ``INVx1``
     - 14
     - 2
     - 176
   * - ``INVx2``
     - 3
     - 2
     - 66
   * - ``BUFx2``
     - 2
     - 2
     - 56
   * - ``BUFx4``
     - 1
     - 2
     - 46
   * - ``AO21x1``
     - 6
     -
     - 60
   * - ``AND3x1``, ``AOI21x1``, ``OA21x2``, ``AO32x1``
     - 5 each
     -
     - 50 each
   * - ``AO22x1``, ``OAI22x1``
     - 4 each
     -
     - 40 each
   * - ``NAND2x1``, ``AND2x2``, ``OR2x2``
     - 3 each
     -
     - 30 each
   * - ``NOR2x1``, ``OR3x1``, ``AO21x2``, ``OAI21x1``, ``AOI22x1``, ``AO221x1``
     - 2 each
     -
     - 20 each
   * - ``AND4x1``, ``OR4x1``, ``AND5x1``, ``OA211x2``, ``OA222x2``, ``AO331x1``, ``OA33x2``
     - 1 each
     -
     - 10 each
   * - Gates
     - 82
     - 8
     - 964
   * - ``SDFHx1`` (spare flops)
     - 4
     -
     - 40
   * - ``TIELOx1``
     - 86
     - 8
     - 1,004

The 964 gates are 1.4% of the 68,323 placed cells, and all spares with their tie cells take 146.9 um2. The
spare flops are scan flops like every other flop. Their clock comes from the clock tree, their data input is
tied low and their scan enable is ``scan_en``. They join the scan chains in the first stitch and in the
relinking behind the tree, so the 11,288 flops of the logic and the 40 spares make 16 chains of exactly 708
flops. They are not ``dont_touch``, because the tree builder stops on a flop that is. A change that needs a
register takes a spare flop of a nearby group, moves its data input from the tie net to the new logic and
reads its ``QN``, which also drives the next flop's scan input. The chain is then unchanged.

Release 1.0's function, put onto these spares of the grade's routed layout in reverse, took 62 gates from
four groups, five gates deep, within 23 x 28 um. Setup at SS went from +40.6 ps to +30.3 ps and hold at FF
stayed at +8.5 ps (runs/2026-12-20-grade-spares.rst).

850 MHz releases
~~~~~~~~~~~~~~~~

The spares of releases 1.0 and 1.1 stand in 18 groups on a grid with a pitch of 33 um in both directions,
centred on the core. A grid point gets a group when the square of 7 um around it is clear of the macros,
their halos and the channel blockages. Nine groups lie in the strip south of the macros at y = 25 um, from
x = 16 um to 280 um, and three lie in the centre column at each of y = 58, 91 and 124 um, at x = 115, 148
and 181 um.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Cell (LVT)
     - In a group
     - In the block
   * - ``INVx1``, ``INVx2``, ``INVx4``
     - 2 each
     - 36 each
   * - ``BUFx2``, ``BUFx4``
     - 2 each
     - 36 each
   * - ``NAND2x1``, ``NOR2x1``
     - 4 each
     - 72 each
   * - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``
     - 2 each
     - 36 each
   * - ``AO22x1``
     - 2
     - 36
   * - ``TIELOx1``
     - 28
     - 504
   * - Total
     - 56
     - 1,008

In release 1.0 the spares are 504 gates, 0.77% of the 65,189 placed cells
(runs/2026-12-20-release-1.0.rst), and 504 tie cells, one for each gate. The gates and tie cells take
71.4 um2. Utilization, counted with them, was 51.0% of the core when they were added, against 50.9% in the
layout of the whole sign-off run with the hold entry, which has no spares
(runs/2026-12-20-hold-entry-signoff.rst). The area and the two utilization figures come from ``make layout``
and the sign-off command's placement check on the files of commit 3fbedac.

These releases have no spare flop, so a change that needs a new register, or any other state, cannot be made
in metal and needs new base layers. Release 1.1 needs no new register, since two registers of release 1.0
held constants and now hold its new lost bits. Its logic does not fit the spare gates at the block's clock,
however. Mapped onto the spare kinds it took 223 of the 504 gates, up to 100 um apart, about 13 gates deep,
and setup at SS fell from +83.5 ps to -762.0 ps. Release 1.1 therefore puts that logic on 151 new cells on
free sites and keeps every cell of release 1.0 in place, spares included (runs/2026-12-20-eco-1.1.rst).

Names
~~~~~

A spare is named ``spare_GROUP_CELL_N``. GROUP is the control group's name (``error``, ``issue0``) or, for a
grid group, its grid point in um as X_Y, CELL is the cell name in lower case without the library suffix
(``nand2x1``, ``sdfhx1``) and N counts from 0 within the group. Its tie cell is ``spare_GROUP_CELL_N_tie``
and the tie net ``spare_GROUP_CELL_N_low``. ``get_cells spare_*`` finds them in a timing session of the final
database, and the same prefix finds them in the DEF and the netlist. A spare gate is taken into use by moving
its inputs from the tie net to the new nets and connecting its output. The tie cell stays in place, so the
change touches metal and vias only.

ECO stage
---------

The flow runs an ECO stage on the routed database (``make eco``, which ``make layout`` includes) and the
final database is written from its result. The stage extracts the routed wires with the router's own
extraction and the kit's rules (``rcx_patterns.rules``) and times them with the layout constraints
(``constraints/embrasure_rf_flow.sdc``). These are the functional constraints with ``scan_en`` left free,
so the shift paths are timed together with the functional ones, at the functional period.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Repair
   * - Setup at SS below 0 ps
     - Setup repair without cell moves, aiming at 0 ps
   * - Hold at SS or FF below 5 ps
     - Hold repair at both corners, aiming at 5 ps

When a repair runs, the fill is removed first. The cells that repair did not add or resize are locked while
the new ones are legalized, the wires of every net whose pins changed or moved are deleted, and global and
detailed routing run incrementally on those nets. The rows are filled again. When nothing misses, the stage
changes nothing and says so. In both cases it then checks the placement, counts the router's violations and
the antenna violations, and stops with an error if either count is not zero. A repair adds and resizes
cells, so it changes the base layers.

In metal-only mode (``ECO_METAL_ONLY=1``, which the ECO of release 1.1 sets) the stage adds, removes, resizes
and moves no cell. It mends a hold miss with the nearest free spare buffer, or a pair of spare inverters,
within 66 um of the load, and it stops on a setup miss or a hold miss that no spare mends, naming it. In that
ECO the stage (``eco/1.1/eco.tcl``, the stage as released) reads the patched database (``ECO_INPUT=4_patch``).
In both modes the stage reads the constraints again once the wires are extracted, so that the register at the
mean clock arrival, from which the port budgets count, is chosen as sign-off chooses it. Its input port hold
at FF then lies within 1 ps of sign-off's, where it read 6 to 8 ps more before
(runs/2026-12-20-eco-repair.rst). ``make eco_repair`` runs the stage in metal-only mode on the rebuilt release
1.0 database (``make eco11_repair`` with the stage of ``eco/1.1``, in the ECO copy) with a hold margin of
9 ps, which five endpoints miss. It took five spare buffers, routed 15 nets again and left no router violation.

The stage writes ``4_eco.odb`` and ``4_eco.def`` and these reports in ``build/pnr/reports``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Report
     - Content
   * - ``4_eco_changes.rpt``
     - Parasitics and constraints read, margins, worst slacks before and after, counts of cells added,
       resized, moved and removed and of nets routed again, with their names
   * - ``4_eco.rpt``
     - Timing on the extracted wires after the stage, as for the other stages
   * - ``4_eco_drc.rpt``, ``4_eco_antenna.rpt``
     - Router violations and antenna violations of the result
   * - ``4_eco_route_drc.rpt``
     - Violations left by the incremental detailed routing, written only when a repair ran

On the layout of commit b237485, the one signed off in runs/2026-12-20-closure-signoff.rst, the stage found
nothing to fix and changed nothing::

    before: setup SS +83.5 ps, hold SS +28.3 ps, hold FF +7.7 ps
    nothing to fix: no cell changed, no net rerouted
    router violations 0, antenna violations 0

There, sign-off read setup at SS +107.4 ps, hold at SS +18.9 ps and hold at FF +7.6 ps. On the earlier
layout of commit 3fbedac the stage read the figures below, against the sign-off command's slack check run
alone on the same layout. The stage's extraction is pessimistic on setup and close on hold at FF, but on
the closure layout its hold at SS read 9.4 ps more than sign-off's. On the layout of the whole sign-off run with
the hold entry (runs/2026-12-20-hold-entry-signoff.rst) the same extraction read FF hold at +14.9 ps where
sign-off read +12.2 ps, and the hold margin of 5 ps covers that difference.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Slack, commit 3fbedac
     - ECO stage
     - Sign-off
   * - Setup at SS
     - +71.9 ps
     - +83.8 ps (func)
   * - Hold at SS
     - +35.1 ps
     - +34.8 ps (func and shift)
   * - Hold at FF
     - +15.1 ps
     - +15.1 ps (func and shift)

Timing views
------------

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Corner
     - Libraries
     - Use at the top
   * - SS
     - 0.63 V, 100 C
     - Setup and hold
   * - FF
     - 0.77 V, 0 C
     - Hold

Both models contain one cell, ``embrasure_rf``, with a pin capacitance for every port, setup and hold arcs
for every input other than ``clk`` and ``scan_en``, and clock-to-output arcs for every output. The arcs are
tables over the slew at the pin and at ``clk`` and over the load at each output. Each arc has an early and a
late table. The early times stand in the timing groups with an ``sdf_cond``. The setup and hold arcs
include the on-chip variation of the views constraints (5% on cells and wires, 10% on the macros). The
clock-to-output and clock tree arcs are written without it, so the top's own derates apply to them.

The register file macros have a typical view only. Every arc that passes through a macro is therefore an
estimate at both corners.

Checks
------

``scripts/check_abstract`` reads the abstract and the RTL top and fails when any of these rules is broken:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Rule
     - Requirement
   * - ``signal_pins``
     - Every bit of every port of the RTL top is a pin of the same direction
   * - ``extra_pins``
     - No pin other than the ports and the supplies
   * - ``pin_layers``
     - Every signal pin has shapes, on M1 to M7 only
   * - ``supply_pins``
     - ``VDD`` (power) and ``VSS`` (ground) are pins with shapes on M9 only
   * - ``reserved_tracks``
     - No M7 shape of the abstract, pin or obstruction, lies on a reserved track or closer to it than the
       spacing for that shape's width (or its design rule width)
   * - ``own_tracks``
     - M7 between each two channels is obstructed over the full height of the block

``make check_abstract_fails`` runs the check on a bad abstract in ``tests/cases/check_abstract``, which breaks
each rule once, and fails unless exactly those rules fail.

Models against the netlist
--------------------------

``make check_models`` times every port in the open timer twice, once with the block's Liberty model in a
top of the same ports and once with its netlist and the corner's SPEF, and compares the worst slack of
each port: setup at SS and hold at FF. Both runs read the corner's handed-off constraints and the same
surroundings. The ports are reported in groups, with each group's worst slacks and the port of its largest
difference.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Input driver
     - ``BUFx4_ASAP7_75t_R`` on every input but ``clk``
   * - Clock driver
     - ``BUFx12f_ASAP7_75t_L`` on ``clk``
   * - Output load
     - 10 fF on every output
   * - Clock arrival at the boundary
     - 200 ps of source latency on ``clk``, the top's tree delay up to the block's pin
   * - Groups
     - ``iss_*`` inputs, ``ls_wb_*`` inputs, ``alu_wb_*`` inputs, ``opr_*`` outputs, the three ready outputs,
       ``err_*``, ``scan_*``, and ``opr_ready`` and ``rst_n`` alone

The source latency delays the block's clock pin and the outside registers alike, so it cancels in flat
timing. The check shows that the model takes it the same way.

The tolerance is the sum of what the model leaves out or does differently from flat timing, each bounded
in the surroundings above. The check fails when the model's and the netlist's slack of any port differ by
more than it, in either direction. A comparison of the groups' worst slacks alone missed a 30 ps error in
an arc of a port that was not the worst of its group.

.. list-table::
   :header-rows: 1
   :widths: 58 21 21

   * - Source of difference
     - Setup at SS
     - Hold at FF
   * - Clock pin. The model gives ``clk`` the whole input net as lumped capacitance (14.1 to 15.2 fF) and
       keeps the wire to the root buffer inside its arcs, while flat timing drives the distributed net.
       Bound: the clock driver's delay into the lumped load, from the model runs
     - 8.2 ps
     - 4.4 ps
   * - Data pins. The same for the largest input pin (0.92 fF at SS, 1.03 fF at FF) and its driver
     - 2.0 ps
     - 0.9 ps
   * - Table interpolation. Slews and loads fall between the model's breakpoints, and the tables are close to
       linear between them
     - 1.0 ps
     - 1.0 ps
   * - Timers. The router's timer writes the models and the open timer times the netlist. On the hold path
       of ``opr_ready`` at FF they differ by 5.8 ps at one ``OA33x2_ASAP7_75t_L`` driving 0.64 fF
     - 6.0 ps
     - 6.0 ps
   * - On-chip variation. The setup and hold arcs carry the views' derates, and the clock-to-output arcs
       take the top's. With the top's derates equal to the block's, nothing is left over
     - 0
     - 0
   * - Tolerance, rounded up
     - 18 ps
     - 13 ps

A top whose derates differ from the block's shifts the setup and hold arcs against flat timing by the
difference times the path, which the tolerance does not cover.

On the views of the layout of commit b237485, ``make check_models`` passes. Slack is the worst of the group
in ps, and the difference is the largest of its ports, the model's slack less the netlist's, with the port
named where it is not the group's worst.

.. list-table::
   :header-rows: 1
   :widths: 24 12 12 16 12 12 12

   * - Group
     - Setup, model
     - Setup, netlist
     - Difference
     - Hold, model
     - Hold, netlist
     - Difference
   * - ``iss_*`` inputs
     - 194.5
     - 202.8
     - -15.4 (``iss_cfg``)
     - 12.1
     - 14.2
     - -2.2
   * - ``ls_wb_*`` inputs
     - 278.1
     - 274.8
     - +3.4
     - 8.5
     - 10.6
     - -2.2
   * - ``alu_wb_*`` inputs
     - 329.4
     - 326.2
     - +3.3
     - 4.5
     - 6.6
     - -2.1
   * - ``opr_*`` outputs
     - 432.6
     - 436.7
     - -4.1
     - 67.6
     - 65.7
     - +1.9
   * - Ready outputs
     - 322.9
     - 327.5
     - -4.6
     - 112.8
     - 111.0
     - +1.9
   * - ``err_*`` outputs
     - 440.1
     - 444.1
     - -4.0
     - 78.8
     - 77.0
     - +1.9
   * - ``scan_*``
     - 312.0
     - 316.5
     - -4.6
     - 6.1
     - 6.5
     - +2.7 (``scan_in[0]``)
   * - ``opr_ready``
     - 164.1
     - 160.9
     - +3.2
     - 16.6
     - 18.9
     - -2.3
   * - ``rst_n``
     - 362.5
     - 371.4
     - -8.9
     - 11.1
     - 13.1
     - -2.0

The largest difference is the setup of ``iss_cfg`` (-15.4 ps), whose path now ends at the issue port's ready
flop. The output groups' hold reads 1.9 ps better with the model than flat, so a top that times hold from the
models should keep that much at the block's outputs.

``make check_models_fails`` copies the SS model with the late clock-to-output arc of ``iss_ready`` made 30 ps
slower (``tests/cases/check_models/slow_arc.py``) and expects the ready outputs' setup to fail and nothing
else. On the views of commit b237485 the model's slack of ``iss_ready`` fell to 348.1 ps, 36.0 ps from the
netlist's 384.1 ps, and only that port failed. ``iss_ready`` is not the worst port of its group there
(``alu_wb_ready`` is, at 322.9 ps), so the comparison by group alone passed this case.

Routing over the abstract
-------------------------

``make check_route_over`` places the abstract in a small top (``tests/cases/route_over/top.tcl``) and routes
one straight M7 wire over the block on every reserved track with the open detailed router.
``scripts/check_route_over`` then reads the routed DEF and the router's DRC report.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Die
     - The block with 1.92 um (ten reserved pitches) on each side and 2 um at both ends, at an origin on
       the top's M7 tracks
   * - Nets
     - 1,544, one for each reserved track, with an M7 pin on the track at the north and the south edge of
       the die
   * - Layers
     - M6 and M7, with M6 closed by a blockage over the whole die and M7 closed beside the block from half
       a reserved pitch outside the outer tracks
   * - Guides
     - A straight M7 column of one reserved pitch for each net

The rules of the check are that every net is wired on M7 alone with no via (``layers``), runs at one x
(``straight``) on a reserved track (``on_track``) from the block's south edge to its north edge
(``coverage``), that each reserved track carries exactly one such wire (``tracks``), and that the DRC report
exists and lists no violation (``drc``).

The detailed router stops with M7 alone (DRT-0064), so it gets M6 too. Without the blockages it moved the
outer wires off the block: with free M6 and room beside the block, tracks 0 to 4 and 1538 to 1541 were routed
around it, and with M6 closed, a guide that held a free track beside the block still drew track 0 off it.
The global router was not used. It stops with M7 alone, and with M6 it counts the open channels as 38,122
units of M7 capacity against a demand of 419,514, detours around that congestion, and the first pass of the
detailed router then ended with 766,533 violations. The detailed router honours the design rule width of the
abstract's obstruction, so every wire runs 32 nm from it without a violation, but it flagged a wire 32 nm
from a blockage of the top as a spacing violation, since a blockage is a wide shape.

The detailed router gets two passes at most, since each takes about ten minutes on four threads and the
reserved tracks route clean in the first. On the abstract of the layout of commit e679987 the check passes:
1,544 straight wires on the 1,544 reserved tracks, from x = 1.920 to 298.218 um in the top, and an empty DRC
report after the first pass.

``make check_route_over_fails`` routes the same top over a copy of the abstract with an M7 obstruction of
the wire's width on reserved track 700 (``tests/cases/route_over/block_track.py``), and expects exactly the
rules in ``tests/cases/route_over/expected_failures`` to fail, with track 700 named. The router took the wire
of track 700 round the obstruction through M6 and the blockage there, and the check failed on ``layers``,
``straight``, ``tracks`` and ``drc`` (three shorts).

Known limitations
-----------------

doc/plan.rst (Known limitations) lists the weaknesses of the design. Those that concern the top are these.

- Macro timing, power and IR drop rest on the typical-only view of ``fakeram_256x128``, and DRC and LVS take
  the macro as its LEF, so those figures are estimates.
- The execution side must return exactly one write-back for each delivered component operation and none
  from before a reset. A stale write-back that arrives once its register component is pending again is
  taken as the pending write.
- Since release 1.1, a report on the error port waits for at most one report of each other source, but
  configuration and allocation events can now be lost (doc/interface.rst, Errors).
- The ready outputs, ``opr_valid`` and ``err_valid`` are cleared by ``rst_n`` at the first edge of a reset,
  and the first transfer after a reset can take place at the second edge after ``rst_n`` is high again.
- In releases 1.0 and 1.1 the spares are 504 gates, 0.77% of the placed cells, each with its own tie cell,
  and no flop (Spare cells). A fix of those releases that needs state therefore needs new base layers. The
  logic of release 1.1 did not meet the clock on these spares and is on new cells instead (Spare cells).
  Releases 2.0 to 2.2 carry 964 spare gates in groups beside the control logic and 40 spare scan flops on
  chains of equal length.

Not checked
-----------

- All releases: the models are compared with flat timing of the block alone, in one set of surroundings, and
  not inside a complete top. Other drivers, loads and derates are not checked, and the timers' difference
  rests on one path.
- All releases: the route-over check routes only the reserved tracks, with the global router replaced by
  straight guides and the routers kept off the rest of the die. A top that routes its own nets beside and
  over the block, or changes layer next to it, is not checked.
- Releases 1.0, 1.1 and 2.0: flat timing with the handed-off constraints is not compared with sign-off's port
  slack. Releases 2.1 and 2.2 compare it (``make check_port_slack``), in the functional mode only, setup at SS
  and hold at FF, not hold at SS.
- Releases 2.1 and 2.2: the drop-in comparison with release 1.1 (``make check_dropin``) judges each input
  group's worst port and ``max_clock_tree_path``. Single ports and the earliest sink (``min_clock_tree_path``,
  17 to 20 ps earlier at SS in release 2.1, 17.5 to 35.2 ps in release 2.2, where it is a macro's gate) are
  printed, not judged.
- Releases 1.1 and 2.2: the power on the workload rests on the testbench's macro model. With its read data
  held, as a real macro holds it, both parts draw less (Supply pins), but no model of a real macro's read
  data has been run.
- Release 3.0: no top floorplan has been made with the compact, so its pin places, its clock insertion delay
  and its IR share have been checked against the block's own rules only. Its input hold at FF is smaller
  than release 2.2's (Release 3.0, the compact part) and has not been checked against a top's clock tree.
- All releases: the GDS is not compared with the abstract. Its pins and outline come from the same database.
- All releases: the static IR drop of the block, and the rest of its sign-off, are not part of ``make views``.
- All releases: the top's share of the IR drop has not been checked with a grid of the top over the block.
- All releases: the shift mode has no model.
- Release 1.1: no functional change has been made with the spare cells. The repair path of the ECO stage has
  taken spares only in the ``make eco_repair`` case, not in a released layout, because nothing missed there.
  Releases 2.0 to 2.2: the N7 change has been mapped in reverse onto the spares on a copy of the layout
  (``make spare_trial``), not in a released layout.
- Release 1.1: the route and final stages read the constraints before extraction, so their port slacks in
  the stage reports are up to 8 ps more than sign-off's. Releases 2.0 to 2.2 read them again after
  extraction.
