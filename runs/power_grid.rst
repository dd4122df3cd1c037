Core straps on Metal5
=====================

The grid of the first placement had Metal1 rails joined by stacked vias to
TopMetal1 straps, and no core straps on Metal5: with them, pdngen had cut
the rails next to the straps off their stacks (PDN-0179). Run with the grid
stage alone on the floorplan of commit 08fc238.

Both layers run east-west, so a Metal5 strap cannot cross a rail, and the
rails reach TopMetal1 only through stacks that pass Metal5. Straps 2 um wide
centred on rails of their own net still failed: pdngen found bands about
19 um tall around each strap pair whose rails had no via (PDN-0178) and
could not repair them. Straps along the middle of a row, clear of the rails,
failed the same way at 1.6 um. From 0.8 to 1.4 um they passed; at 0.4 um
they were too narrow for a TopVia1 and were removed as floating (PDN-0200).

::

    [WARNING PDN-0178] Remaining channel (10.0800, 910.7600) - (1014.7200, 930.1000) on Metal1 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

Fix: Metal5 straps of 1.2 um along the middle of a row, a VDD and VSS pair
every 75.6 um, joined to TopMetal1. The grid stage now also checks that
every Metal4 supply shape of the memories carries a via to their Metal5
straps, since check_power_grid passes a pin joined by any one shape.

.. list-table::
   :header-rows: 1

   * - Metal5 straps
     - Result
   * - none
     - clean; no Metal5 mesh
   * - 2.0 um over rails of their own net
     - PDN-0179
   * - 1.6 um mid-row
     - PDN-0179
   * - 0.8 to 1.4 um mid-row
     - clean
   * - 0.4 um mid-row
     - straps removed as floating

Of 1,184 memory supply shapes, all have a via. Both nets pass
check_power_grid. On the routed layout the static drop, fed at the
TopMetal1 pins with the router's default activity at the slow corner, is
24.5 mV on VDD and 25.4 mV on VSS (2.3% of 1.08 V), worst midway between two
TopMetal1 straps in the lag units. Sign-off's drop at the workload's power
was not run here.
