Trial floorplan and placement at six collectors
===============================================

The outline was sized from the synthesized netlist at six collectors after every flop became its SDFH
scan twin, at 46% starting utilization and a 2:1 aspect ratio (``make place``). This is the run that
review finding R9 asks for.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 296.298 x 149.310 um
   * - Core
     - 294.138 x 147.150 um, 43,282 um2
   * - Cells after the scan swap, with macros
     - 19,897 um2 (macros 11,236 um2 by LEF)
   * - Starting utilization
     - 46.0%
   * - Utilization after placement
     - 48% (timing repair added 7,300 buffers and inverters, 493 um2)
   * - Worst setup slack, SS, ideal clock
     - +134.3 ps, TNS 0
   * - Worst hold slack, FF, ideal clock
     - -13.0 ps, TNS -5,540 ps (left to the clock tree stage)

From the floorplan log::

    [INFO IFP-0102] Core area:                        43282.407 um^2
    [INFO IFP-0103] Total instances area:             19896.827 um^2
    [INFO IFP-0104] Effective utilization:                0.460

The die is larger than the plan's estimate of 280 by 140 um because the scan flops and the higher flop
count (11,277 against about 9,700) add about 1,900 um2 of cells. The worst setup path runs from a
collector's slot row through the allocation stall into another collector's state (983.6 ps arrival).

.. image:: pictures/2026-12-19-trial-placement.png

The picture shows the low macros against the west edge and the high macros against the east edge, the
west and east lane halves of the datapath south of them, and the control units in the centre column.
Hold, the clock tree and routing were not run in this record.
