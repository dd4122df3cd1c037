Operand selects in the hub
==========================

Run on the RTL of commit 08fc238, where each lane's four 32:1 operand
selects and operand registers sit in their own module
(``g_lane[*].u_lane.u_select``), with ``make place`` in ``build/flow``.
Clocks are ideal and the corner is slow.

With the selects still in their lanes' regions, global routing overflowed by
12,715 tracks, nearly all of it in a band where the spine meets the upper
lane channels, about x 650 to 1140 um and y 560 to 760 um of the die. Every
channel took all 512 row bits.

Fix: the hub region names ``g_lane*.u_lane.u_select.*`` ahead of the lanes,
so that the selects are placed beside the row registers and only the 32
operand bits and the select controls of each lane run down the spine. The
hub region grew from 2,439 to 9,338 cells, and each upper channel's region
fell from about 3,760 to 1,800.

The remaining 148 tracks lay in a strip of rows 20 um tall between lane 3's
bank and the bottom edge of the core, where repair had strung 217 buffers of
the scan enable tree and others. Strips of under 30 um between a memory and
the edge of the core or the notch are now closed to cells, as gaps between
memories already were. The last overflow sits at the west end of ring 1,
where the spine enters the hub. The core's Metal5 straps (see
:doc:`power_grid`) took 4% of Metal5's capacity and added 5 tracks.

::

    [INFO GRT-9011] Tightest area (1699.2, 0.0) (1728.0, 28.8) um: 100% of what detailed routing can fill
    [INFO GRT-9011] Tightest area (979.2, 1267.2) (1008.0, 1296.0) um: 90% of what detailed routing can fill

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow (tracks)
     - Hub overflow
     - WNS placed (ns)
     - WNS global routes (ns)
   * - selects in their lanes
     - 12,715
     - 176
     - +0.59
     - +0.92
   * - selects in the hub
     - 148
     - 6
     - +1.10
     - +1.12
   * - and edge strips closed
     - 9
     - 3
     - +1.05
     - +1.05
   * - and core Metal5 straps
     - 14
     - 6
     - +1.06
     - +1.08

With the notch pins of :doc:`first_route`, the same flow places 43,411
cells with +1.06 ns placed and 19 tracks of overflow, 13 of them in the hub.

The operand register to multiplier path now crosses the spine. On the routed
layout its worst slack is +1.43 ns (lane 2) at the slow corner, against
+1.10 ns for the block. Overflow here counts the tracks over the adjusted
capacity of each layer; on the routed design none exceeded the real
capacity, and detailed routing closed (see :doc:`first_route`).
