Grade on the pins of release 1.1
================================

Release 2.0 let the placer's pin placement put the grade's pins within their edge groups, so 1,475 of its
1,509 signal pins lay up to 87 um from those of release 1.1 and a top floorplan could not take both parts.
The layout now reads the pins from the release 1.1 abstract (``flow/embrasure_rf/pin_map.tcl``, ``pin_map`` in
``flow/embrasure_rf/setup.tcl``). The floorplan finds each signal port of the netlist by name in
``releases/1.1/embrasure_rf.lef``, fixes its layer and rectangle, and stops on a port that the map lacks or a
map pin that the design lacks. The placement stage no longer places pins. ``make pin_map_fails`` removes
``iss_wmask[2]`` from a copy of the map and adds a pin ``iss_spare`` to another, and the floorplan stops on
each with the pin named::

    pin map: 1 ports of the design not in build/pin_map/missing.lef: {iss_wmask[2]}
    pin map: 1 pins of build/pin_map/extra.lef not in the design: iss_spare

From the first layout with the map on, the grade's built abstract is byte for byte the release 1.1 abstract
(``cmp`` after each layout below, and sign-off's ``rebuilt`` check of ``releases/1.1/embrasure_rf.lef``
against ``build/views/embrasure_rf.lef``).

Every layout below ran ``make layout THREADS=8`` in ``build/pnr`` and ``make views_files``, ``make
check_dropin`` and ``make path_classes`` on it, unless it is marked as a trace run.

.. list-table::
   :header-rows: 1
   :widths: 22 34 10 10 12 12

   * - Layout, commit
     - Change
     - Setup at SS (final stage)
     - Hold at FF (final stage)
     - ``max_clock_tree_path`` against release 1.1, SS and FF
     - Issue inputs (``make path_classes``)
   * - L1, ffe3fd4
     - pin map
     - +28.4
     - +6.7
     - +30.3, +19.6
     - not run
   * - L2, 18cc113
     - repeater on the clock pin's wire taken out
     - +47.9
     - +7.4
     - +2.0, +2.2
     - +62.1
   * - L3, 04e70a9
     - issue and sequencer spares in the registers' southern half
     - +24.2
     - +9.4
     - +16.5, +12.7
     - +30.5
   * - L4, 5a54469
     - input ports held during hold repair, BUFx16f in the tree
     - +35.3
     - +8.2
     - +4.7, +3.4
     - +74.8
   * - L5, 1d3cd99
     - BUFx24 root, input hold repaired to 25 ps
     - +46.8
     - +7.6
     - -2.8, -4.1
     - +61.5

The L1 to L4 figures of the last two columns rest on the router's own extraction; L5's on the hand-off
extraction, which equals sign-off's (below). With that extraction L4 read +5.6 and +5.7 ps of insertion
delay and issue inputs 4.5 ps below release 1.1's hold in one top, which L5 was made to cure. The same
placement with other clock and repair settings moved setup at SS by up to 24 ps, so single figures of
these columns carry that scatter.

Issue inputs and spares
-----------------------

Release 2.0 lost 87.5 ps on the issue inputs when its spares came in (+133.9 ps on its first layout, +46.4
ps at sign-off). Its worst path, ``iss_wmask[2]`` into ``u_issue.iss_ready``, held two hold delay cells
(sign-off report of the release run)::

    0.7878 v iss_wmask[2] (in)
    0.8219 v input10128/Y (BUFx2_ASAP7_75t_L)
    0.9177 v hold15298/Y (HB4xp67_ASAP7_75t_L)
    ...
    1.1131 ^ hold15544/Y (HB2xp67_ASAP7_75t_L)
    0.0464   slack (MET)

With the pins fixed, the same path of L2 held a HB4xp67 ahead of the port buffer and the buffer sized to a
HB1xp67, 133 ps at SS together, and a trace run without spares (a copy of ``place.tcl`` without the two spare
calls, ``make final THREADS=7``) held the same pair and a HB2xp67 at the register and read +31.8 ps. The
spares were therefore not the cause. At FF the port's hold comes from ``u_issue.next_entry[35]``, which takes
``iss_wmask[2]`` straight through (+29.4 ps hold with the padding). Hold repair put the delay on the port's
net ahead of its buffer, so it padded all five loads, the long branch through two AO332 and an OR4 into the
ready register too. The class moved between +30 and +80 ps from layout to layout with the ports that got
such padding.

The clock and route stages now hold the input ports' nets and the cells on them (``hold_input_ports`` in
``flow/lib/flow.tcl``) while hold is repaired, so the delay goes behind the buffer on the loads that need it.
On L3's placement that alone took the issue inputs from +30.5 to +81.3 ps (trace run, ``make final
THREADS=7``), and ``iss_wmask[2]``'s buffer then drives the two AO gates and one HB4xp67 that serves only
the direct loads. On L5 the worst issue path is ``iss_cfg`` into the ready register with its port buffer
sized to a HB1xp67 by setup repair, +61.5 ps.

The spare groups of release 2.0 stood at the centres of the halves of their registers. The issue and
sequencer groups now take the centres of their registers' southern half, away from the north pins. On L5 the
issue registers span y 63.2 to 136.1 um with their median at 100.2 um, and the four groups stand at y 82.2 to
93.3 um. The allocation class has +77.1 ps on L5 against +56.0 ps in release 2.0. The spare trial
(``make spare_trial``, the N7 change mapped in reverse onto the spares on a copy of L4) took 62 spares in the
error, issue and sequencer groups, rerouted 208 nets with no router violation, and left setup at SS at +35.3
ps and hold at +8.2 ps at FF and +28.8 ps at SS, as before it, the worst path not passing a spare.

Clock insertion delay
---------------------

The top balances its tree to the ``max_clock_tree_path`` of the block's models. On L1 the grade's read 30.3
ps above release 1.1's at SS and 19.6 ps at FF. The tree builder had put a BUFx16f beside the clock pin as a
repeater of the wire of about 90 um to the first branch, while in release 1.1 the pin drives that wire
itself. The model writer times from an ideal edge at the pin, so the repeater's delay came on top (the pin
load of release 2.0 was 2.6 fF against 14.0 fF). The clock stage now takes single-fanout buffers between the pin and the first branch
out again. The grade's ``clk`` pin load is 13.5 fF in release 2.1.

The latest registers at SS are the bank lanes' registers behind their lane clock gates
(``gen_bank[3].u_bank.gen_lane[3].lane_q[*]``), reached through the root, four buffer levels and the gate. The
first level behind the root took 51 ps in a BUFx12f on the root's 51 ps slew, and the tree builder could
take only BUFx12f below the root. L4 lets it take BUFx16f too, and L5 roots the tree in a BUFx24.

``make check_dropin`` on L5's views::

    ss     max_clock_tree_path  rise   234.7 to 243.6   231.6 to 240.1    -3.5 at  50.0 ps    5.0
    ss     max_clock_tree_path  fall   237.5 to 249.2   235.2 to 246.4    -2.8 at  50.0 ps    5.0
    ff     max_clock_tree_path  rise   150.5 to 154.9   146.2 to 150.3    -4.6 at  50.0 ps    5.0
    ff     max_clock_tree_path  fall   158.8 to 166.7   155.2 to 162.6    -4.1 at  50.0 ps    5.0
    issue_inputs       inputs      +19.1    +21.4       +2.2   -3.0  -11.5 (iss_swz2[6])
    load_store_inputs  inputs      +15.3    +26.6      +11.3   -3.0  -14.8 (ls_wb_valid)
    alu_inputs         inputs      +11.4    +26.1      +14.7   -3.0  -12.8 (alu_wb_reg[7])
    scan               inputs      +13.2    +25.4      +12.3   -3.0  -5.0 (scan_in[1])
    operand_ready      inputs      +23.6    +34.8      +11.2   -3.0  +11.2 (opr_ready)
    PASS: the grade keeps the reference's clock insertion delay and its input hold at FF

``min_clock_tree_path``, the earliest sink, is printed beside it and not judged: the macros are clocked
about 40 ps ahead of the registers' mean (``macro_clock_lead`` in ``flow/embrasure_rf/setup.tcl``), and the grade's earliest sink is 17 to 20 ps earlier than release
1.1's at SS and 6 to 9 ps at FF. The hold rule judges the worst port of each group. Single ports lose more
against release 1.1 (up to 14.8 ps at ``ls_wb_valid``) while their group's worst port holds.

Hand-off parasitics
-------------------

``make check_port_slack`` compares flat timing of the views (netlist, SPEF, constraints, with sign-off's port
driver and load) with sign-off's port slack. On release 2.0, 1,500 port checks read more than 3 ps more slack
with the views, up to +17.4 ps. Two causes were found. The views stage measured the clock arrival that the
port budgets count from with no driver on ``clk``, 11.6 ps earlier at SS than sign-off measures it, and it
now measures it under the functional driver (commit 5d90847). The router's extraction gave other coupling
capacitance than sign-off's, 0.97 to 1.32 times net by net, and up to 7.4 ps more port slack. The hand-off
SPEF is now extracted by OpenROAD with the kit's rules and via resistances (``flow/lib/extract.tcl``), and on
L4 it equalled sign-off's SPEF but for the date line. On L4's views and the sign-off run ``build/so_21a``
below, no port reads more than 1.4 ps more slack with the views::

    issue_inputs       hold     103     14.5     16.0        none                                -1.4  iss_cfg_base[1]
    operand_outputs    hold     801     59.8     58.4        +1.4  opr_tag[5]                    none
    PASS: no port reads more than 3.0 ps more slack with the views than in sign-off

The remaining 1.4 ps is the difference of the registers nearest the mean, from which the views and sign-off
count the budgets.

Sign-off of L4
--------------

A whole sign-off of L4 (commit 5a54469, with the views of that layout copied into ``releases/2.1`` and the
grade's configuration comparing them, not yet committed; ``signoff run signoff/embrasure_rf-1000mhz.toml
--out build/so_21a``, 37 min 45 s) passed::

    PASS  rebuilt      6 of 6 items passed, 4 s
    PASS  slack        36 of 36 items passed, 802 s
    PASS  drc          3 of 3 items passed, 1066 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS embrasure_rf-1000mhz: 30 passed; not applicable: frozen, antenna, levels, faults

with setup +52.1 ps at SS and hold +4.2 ps, 79.3 mW. L5 then changed the clock tree for the drop-in, and
its sign-off is the record run of release 2.1 (runs/2026-12-21-release-2.1.rst).

Hold cells by the path they pad (``make hold_cells``): 4,629 on L5 against 4,914 in release 2.0.

.. list-table::
   :header-rows: 1

   * - Path
     - Release 2.0
     - L5
   * - Scan inputs
     - 2,143
     - 2,348
   * - Ports
     - 1,243
     - 1,355
   * - Macro inputs
     - 1,203
     - 702
   * - Other
     - 325
     - 224

Not run: a whole sign-off of L1 to L3, and DRC of any layout but L4 and L5.
