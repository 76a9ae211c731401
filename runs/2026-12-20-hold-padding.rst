Hold padding
============

Hold repair added 16,824 cells to the layout of commit 40f3816, 22% of its 77,400 placed cells, and almost
three quarters of them padded scan inputs. ``scripts/hold_cells`` follows each hold cell through repeaters to
the start and the sinks of its path and counts it in the first class that fits: port input (the path starts
at an input port), scan input (every sink is a scan flop's SI), macro input (every sink is a pin of
``fakeram_256x128``), other. On that layout::

    hold cells: 16824 of 77400 placed cells in build/pnr/final.v
    scan input     12257
    port input      1119
    macro input     2836
    other            612

The same layout missed hold at FF in sign-off, on the first links of chains 11 and 12::

    fail hold/func/FF: -0.001788 ns (at least 0), scan_in[11] to gen_collector[2].u_collector.gen_slot[0].
        gen_lane[7].lane_q[5]$_DFF_P_/SI; 2 of 23951 endpoints miss, by 0.002449 ns in all

Causes
------

The chains were stitched by location after the first global placement, before the clock tree existed. Of
the 11,288 links, 3,087 joined two flops of one leaf net, 2,815 two gates on one leaf of the tree and 5,261
two leaves. A link between flops of one leaf keeps 11 to 14 ps of hold slack at FF before repair, because
the common path credit takes back the whole tree above the leaf. From the router's extraction::

    launch  gen_collector[0].u_collector.gen_slot[0].gen_lane[0].lane_q[26]/CLK  131.19 early
    capture gen_collector[0].u_collector.gen_slot[0].gen_lane[0].lane_q[17]/CLK  153.83 late
    common path credit -21.76, clock to QN 29.50, SI hold 7.50, uncertainty 10.00
    slack 23.69 with hold19800 (12.54), 11.15 without it

The repair margins of 15 ps in the clock stage and 20 ps in the route stage lay above these 11 to 14 ps, so
1,848 links within one leaf were padded. Between two leaves the 5% OCV on the 40 to 80 ps of tree that the
flops do not share adds 4 to 8 ps, and the difference of their arrivals adds to it, so 86% of those links
were padded.

The margins came from a note that extraction after routing took about 10 ps of the estimated hold slack. On
the endpoints that a repair leaves near its margin the estimates differ from sign-off by far less (table
below), except on input ports. Their paths share no clock path with the registers, so the estimated tree
enters them whole. The route and ECO stages also read the constraints before they have parasitics, so the
register pin at the mean clock arrival, from which the input delays count, is chosen without wires, and
their port slacks read 7 to 11 ps more on average than sign-off's. The first link of a chain, from its scan
input's buffer at the port to a flop up to 100 um away, is such a path, and the long wire on that weak
buffer read up to 18 ps more in the estimates than in extraction. That is the link that missed.

Macro inputs need about 41 ps each for the 50 ps hold of the typical macro view (doc/plan.rst, Timing
budget). That cause remains.

Fix
---

The clock stage stitches the chains again once the tree is built and before hold repair (commits b337e69 and
254174e). The bands of the first stitch are kept, so chains 0 to 7 stay in the west half and every chain keeps
its ports and a length of 705 or 706 flops. Each leg of a band is cut into pieces, the flops of one tree leaf
within a 20 um column, and within a piece the flops behind one clock gate follow each other. Within each 4 um
stretch of a leg the later-clocked piece and gate come first. On each side the bands go to the chains in the
order of the heights of their scan inputs, and the input and output buffers of each chain move beside its
first and last flops (commit 7e5361f), so that the long wires to the ports hang on the port's driver and on
the output buffer. The first stitch stays, because the placed design checks trace all 16 chains in the placed
DEF and placement sees the scan nets. A first version that ran each leaf net through a whole leg made the
chains about half again as long as the first stitch. The columns hold the extra length to 17%.

Both repair margins are now 10 ps (commit b2615e1), and the clock stage repairs input ports to 20 ps by taking
their minimum input delays 10 ps earlier for its hold repair (commit 6cf49ed). The route and ECO stages keep
their own anchoring, which is listed as a limitation in doc/plan.rst.

The bad case ``functional`` of the scan shift check moved the SI pin of the middle flop of chain 7 to its own
D net. After the relinking that flop takes its D through an inverter from a flop of chain 0, so the check
failed with another problem than the listed one. The case now takes the flop nearest the middle whose D comes
from logic (commit 0debb45). ``make equiv`` of the routed netlist stopped before its proof, because repair
resizes every RVT clock gate of the RTL and the libraries were picked from the netlist alone. The RVT
libraries are now always read (commit b50ae70).

Gap between estimates and sign-off
----------------------------------

Every timing endpoint of the flow's constraints, timed by the router at FF on the final netlist of this run
with each estimate, against the endpoint's hold slack in the sign-off run's ``sta.tsv`` (func, FF). The gap is
the estimated slack less the sign-off slack, in ps.

.. list-table::
   :header-rows: 1

   * - Estimate, endpoints
     - Endpoints
     - Mean
     - 99.9%
     - Largest
   * - Placement, register paths estimated 10 to 15 ps
     - 3,973
     - 0.1
     - 2.9
     - 3.6
   * - Global routes, register paths estimated 10 to 15 ps
     - 3,774
     - 0.2
     - 3.8
     - 5.3
   * - Placement, input ports estimated 20 to 25 ps, delays anchored after the estimate
     - 214
     - 1.1
     - 15.0
     - 15.0
   * - Global routes, input ports estimated 10 to 30 ps, delays anchored before it
     - 27
     - 11.2
     - 21.2
     - 21.2
   * - Router's extraction, register paths
     - 23,195
     - 0.4
     - 5.2
     - 11.5
   * - Router's extraction, input ports, delays anchored before it
     - 756
     - 7.5
     - 10.1
     - 10.1
   * - Router's extraction, input ports, delays anchored after it
     - 756
     - 0.8
     - 3.4
     - 3.4

Results
-------

The layout before is ``make layout THREADS=4`` of commit 40f3816 in a copy of the repository. Both were timed
with ``signoff run signoff/embrasure_rf.toml --only slack``. From this run's report::

    PASS  slack        36 of 36 items passed, 543 s
    figures: period_ns=1.176 setup_slack_ns=0.10744 hold_slack_ns=0.007636

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit 40f3816
     - This run
   * - Hold cells
     - 16,824
     - 4,652
   * - on scan inputs
     - 12,257
     - 1,787
   * - on port inputs
     - 1,119
     - 1,184
   * - on macro inputs
     - 2,836
     - 1,518
   * - on other paths
     - 612
     - 163
   * - added in the clock, route and ECO stages
     - 10,175, 6,649, 0
     - 3,560, 1,092, 0
   * - Chain links within one leaf net, of 11,288
     - 3,087
     - 8,475
   * - Chain wire from flop to flop
     - 31.3 mm
     - 36.6 mm
   * - Placed cells, utilization
     - 77,400, 51.2%
     - 65,189, 49.4%
   * - Hold slack at FF, func and shift
     - -1.8 ps, 2 endpoints miss
     - +7.6 ps
   * - Setup slack at SS, func and shift
     - +91.6 ps, +6,561 ps
     - +107.4 ps, +6,508 ps
   * - Routed wire
     - 742.6 mm
     - 754.9 mm
   * - Global-route edges over their adjusted capacity
     - 2, by one track
     - 0

Of the 1,787 hold cells on scan inputs, 917 pad the 820 links between tree leaves, 841 the 1,511 links
between gates on one leaf and 29 the 466 links between leaves behind one gate. No link within one leaf net
is padded. The worst hold path at FF is now such a link between two leaves, at +7.6 ps. The worst setup path
at SS runs from a collector's slot bank register to another collector's state, as in the hold-entry sign-off.

``make layout THREADS=4``, ``make scan_shift`` (16 chains of 705 to 706 flops, SCAN SHIFT PASS), ``make
scan_shift_fails``, ``make hold_cells_fails``, ``make equiv`` on the placed netlist and ``make equiv
EQUIV_NETLIST=build/pnr/final.v`` (EQUIVALENT, exit 0) passed on commit 6cf49ed.

Not run and not checked
-----------------------

Only the slack group of the sign-off command was run. DRC, LVS, IR drop, power, clocks, electrical rules and
the function checks were not run on this layout, nor ``make ci``. The gap figures were taken with short
scripts for the router that are not in the repository.

Before commit 4373102 relaxed the route-stage congestion gate, 25 of 28 trial layouts with other groupings,
column widths and stretches stopped there with 1 to 13 gcell edges one track over their adjusted capacity,
and the flow of commit d6cd33e itself stopped in two of three trials with one of its margins moved by 1 ps.
After it, one trial on commit 4373102 stopped with 11 such edges. The final layout had none, but the gate
remains close on this block. The route and ECO stages still anchor the input delays before they have
parasitics.
