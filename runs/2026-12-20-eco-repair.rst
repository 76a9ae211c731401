ECO repair on the release 1.0 layout
====================================

Release 1.1 is a metal-only change on the release 1.0 layout, so the ECO stage (``flow/embrasure_rf/eco.tcl``)
now has a metal-only mode, selected by ``ECO_METAL_ONLY=1``. In it every cell keeps its master, place and
orientation, and fill is left alone. Each hold miss gets the free spare buffer (``BUFx2`` or ``BUFx4``)
nearest its load pin, or else the two nearest free spare inverters, within 66 um. The spare's input moves
from its tie net to the load's net, and its output drives the load pin. The taken spares lose their
dont_touch mark. Only the load nets, the tie nets and the new nets lose their wires, and the global and
detailed routes run incrementally. A setup miss, a hold miss at a port or a miss with no spare within reach
is listed with its endpoint and slack and stops the stage before any edit. A miss left after routing stops
it too. In both modes the stage now reads the constraints again after the first extraction, and again after
the second.

``make eco_repair`` (in ``flow/eco_repair.mk``) copies ``4_route.odb`` of a routed layout into its own
folder and runs the stage in metal-only mode with a hold margin of 9 ps, which five endpoints of the
release 1.0 layout miss. ``tests/cases/eco_repair/check_record.py`` then fails the case unless the record
shows spares taken, nets rerouted, no miss left and no router or antenna violation.
``make eco_repair_normal`` does the same in the normal mode. This run used the release 1.0 routed database
of the release run (runs/2026-12-20-release-1.0.rst), whose ``4_route.def``, ``4_eco.def`` and
``final.def`` have the same SHA-256, on four threads, with the include named on the command line::

    make -f Makefile -f flow/eco_repair.mk eco_repair THREADS=4 \
      ECO_REPAIR_SOURCE=<release run>/pnr ECO_REPAIR_DIR=<own folder>

Metal-only repair
-----------------

The five misses were four scan links and one input port, all at FF. Each took a spare ``BUFx4`` or
``BUFx2`` 18 to 58 um from its load pin (along x and y), since the spare groups stand 33 um apart and lie
only in the south row and in the centre columns between the macros. The new wires and buffers add 33 to
71 ps of hold, far more than the few ps that were missing.

.. list-table::
   :header-rows: 1
   :widths: 52 22 13 13

   * - Endpoint
     - Spare (origin, um)
     - Hold FF before
     - Hold FF after
   * - ``gen_collector[4]...gen_lane[7].lane_q[22]/SI``
     - ``spare_214_25_bufx4_1`` (214.87, 25.38)
     - +7.7 ps
     - +59.2 ps
   * - ``gen_collector[4]...gen_lane[7].lane_q[20]/SI``
     - ``spare_214_25_bufx2_0`` (214.11, 25.92)
     - +8.1 ps
     - +60.9 ps
   * - ``gen_bank[2].u_bank.gen_lane[7].lane_q[9]/SI``
     - ``spare_181_58_bufx4_0`` (181.06, 58.86)
     - +8.8 ps
     - +80.1 ps
   * - ``gen_collector[2]...gen_lane[2].lane_q[12]/SI``
     - ``spare_49_25_bufx4_1`` (49.95, 25.65)
     - +8.9 ps
     - +49.4 ps
   * - ``u_alu_port.head_warp[1]/D``
     - ``spare_148_91_bufx4_0`` (148.23, 89.91)
     - +8.9 ps
     - +41.8 ps

Fifteen nets were routed again: the five load nets (``_004711_``, ``_004709_``, ``net13306``, ``_004555_``,
``net8579``), the five tie nets and the five new ``spare_*_out`` nets. From the record::

    before: setup SS +83.5 ps, hold SS +20.9 ps, hold FF +7.7 ps
    after: setup SS +83.5 ps, hold SS +20.9 ps, hold FF +9.1 ps
    router violations 0, antenna violations 0

The new worst FF hold is the next endpoint above the margin. The setup slack of the input port path fell
from +398.8 to +336.9 ps. A comparison of the DEF before and after, component by component and net by net,
found all 783,720 components unchanged, five nets added and eleven changed: the ten touched nets, and
``net312``, an untouched neighbour whose wires near (148, 61) um the router moved by a fraction of a um to
make way. ``check_wiring`` on the saved database found no fault, and the five taken spares are the only
ones without dont_touch. The stage took 26 s, of which the detailed route took 4 s, so the DRT-1231 stop
seen on other routed blocks did not come up and the stage has no handling for it.

The inverter pair path ran once from a copy of the script in which buffers were never chosen, not
committed: ten inverters, 25 nets rerouted, no violation, and hold at the five endpoints from +26.5 to
+74.6 ps.

Normal mode
-----------

At the same margin, ``make eco_repair_normal`` added 1,035 hold buffers, resized 21 cells and routed 2,034
nets again, for the same five misses. Hold at FF went to +11.6 ps and at SS to +35.3 ps, setup stayed at
+83.5 ps, and the router and antenna checks found no violation. The stage took 35 s.

Bad cases
---------

``make eco_repair_fails`` runs the metal-only stage at its default margins (setup 0 ps, hold 5 ps) on the
same layout, where nothing misses, and the record check must fail on its record. It failed with
``FAIL changes: nothing to fix, so no cell changed and no net was rerouted``. The target then runs the
metal-only stage with a setup margin of 90 ps, which must stop and name its setup misses. It stopped
before any edit::

    gen_collector[5].u_collector.state[7]$_SDFFE_PP0P_/D +83.5 ps at SS, setup, which no rewiring mends
    gen_collector[5].u_collector.state[0]$_SDFFE_PP0P_/D +84.4 ps at SS, setup, which no rewiring mends
    gen_collector[5].u_collector.state[1]$_SDFFE_PP0P_/D +85.8 ps at SS, setup, which no rewiring mends

Port hold after extraction
--------------------------

The input delays count from the register at the mean clock arrival, which the stage chose without wires
when it loaded the database (``gen_bank[3].u_bank.gen_lane[7].lane_q[0]``). Once the wires are extracted
the choice is ``u_dispatch.gen_lane[4].entry1_q[11]``. Sign-off chooses one register at each corner and
chose ``gen_collector[3]...gen_lane[4].lane_q[22]`` at FF. The table gives the worst input hold of each
port group as the stage read it before and after reading the constraints again, against the release 1.0
sign-off run. The sign-off figures are read from ``timing/func/FF/sta.tsv`` and ``timing/func/SS/sta.tsv``
of that run, because its report gives only the worst endpoint of each corner (hold at SS +18.9 ps on
``alu_wb_reg[6]``, and at FF +7.6 ps on a scan link). The worst port of every group is the same in all
three columns.

.. list-table::
   :header-rows: 1
   :widths: 16 8 13 13 13 13 12 12

   * - Group
     - Inputs
     - FF, as read
     - FF, again
     - FF, sign-off
     - SS, as read
     - SS, again
     - SS, sign-off
   * - ``iss_``
     - 103
     - +23.3
     - +16.6
     - +15.9
     - +75.6
     - +57.4
     - +57.5
   * - ``alu_wb_``
     - 279
     - +15.7
     - +8.9
     - +8.0
     - +39.0
     - +20.9
     - +18.9
   * - ``ls_wb_``
     - 279
     - +19.7
     - +12.9
     - +13.4
     - +49.3
     - +31.1
     - +33.6
   * - ``opr_``
     - 1
     - +27.8
     - +21.0
     - +20.1
     - +67.9
     - +49.7
     - +49.7
   * - ``scan_``
     - 17
     - +15.6
     - +8.8
     - +8.4
     - +45.0
     - +26.8
     - +27.4
   * - ``rst_``
     - 1
     - +22.3
     - +15.5
     - +14.6
     - +68.7
     - +50.5
     - +50.1

As read, the port slacks were 6.2 to 7.7 ps above sign-off's at FF and 15.7 to 20.1 ps at SS. Read again,
they lie within 1.0 ps of sign-off's at FF and 2.5 ps at SS. The stage's hold at SS fell from +28.3 to
+20.9 ps, against sign-off's +18.9 ps, which accounts for most of the 9.4 ps gap at SS that the release
run's ECO record showed. The worst input port at FF has +8.0 ps in sign-off, below the 20 ps to which the
clock stage repairs the ports on estimates.

Not run
-------

Sign-off was not run on the repaired layouts, and the final stage, the GDS and an equivalence check of the
repaired netlist were not run. The repair served only hold misses made by a raised margin, not the
functional change of release 1.1. The route and final stages still read the constraints only before they
have parasitics. A hold miss at an output port is reported and not repaired.
