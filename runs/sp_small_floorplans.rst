Floorplans of the low-power derivative in the smaller outline
=============================================================

Revision B's RTL (``make eco-source``, no further patch) was laid out in the
362-row L of 2,895,649 um2 with the two floorplans of the specification's
section Low-power derivative in a smaller outline. Both lower ring 1 to
y 634 for a 59.92 um strip under the notch and start ring 0 at x 410; they
differ in the spine alone: plan 1 puts the east bank column and ring 1 at
x 865 (spine 248.5 um), plan 2 at x 838 (spine 221.5 um). Each was built
to GDS (``make sp-small-layout SP_SMALL_FLOORPLAN=<n>``, settings
``flow/settings/sp_small.tcl``, seven threads, about a minute each) and
judged at the route stage's first global route, after the clock tree and
repair (``make sp-small-trials`` prints the table, from
``build/sp_small/fp<n>/``).

Placement, global route on the placed design:

::

    floorplan    util  placed_ns  global_ns  overflow    hub  worst square (tracks)
    fp1         53.6%      1.036      0.978         0      0  none (0)
    fp2         53.6%      0.962      0.827         0      0  none (0)

Route stage, first global route, with the demand in ring 1's strip
(x 1230.24 to the ring's east end, y 752.78 to 812.70) after the router's
adjustments. Overflow is the total of the router's final congestion
report, in tracks over the adjusted capacity; the last iteration's figure
stands beside it:

::

    floorplan   overflow  last_it  setup_ns  hold_ns  strip_M3  strip_M5  hub_M2-M5_um
    fp1                1        1     0.242    0.022     57.6%     33.7%        804928
    fp2                0        4     0.284    0.041     57.3%     32.1%        926842

Both plans are far below the record nearest in fill, the area-reduced
derivative's 547 tracks over the adjusted capacity at the route stage
(54.4% placed, routed clean), and at revision B's, which ends at none (1
at its last iteration, on the same report read from a rerun of its route
stage with the guides kept, ``build/tmp/sp_revb``). The
strip under the notch carries about what release 1.6's did at placement
(49.9% of the adjusted Metal3 tracks and 32.2% of Metal5, in the strip of
x 1291.2 to 1744.48, y 794.78 to 854.28, ``build/sp/flow/report/route.guide``),
with 76 of ring 1's 140 working pins under the notch in plan 1 and 68 in
plan 2, against 81 in release 1.6. The spine's mouth (x 616.48 to the east
column, y 656 to 800) reads 103% and 98% of Metal2's adjusted tracks at
placement and 45% and 44% of Metal4's, without overflow.

Both plans routed with no router violation:

.. list-table::
   :header-rows: 1

   * - Routed (flow's extraction)
     - Release 1.6 (revision B)
     - Plan 1
     - Plan 2
   * - cells, cell area
     - 39,583, 615,200 um2
     - 39,553, 615,835 um2
     - 39,668, 616,499 um2
   * - utilization of the L core
     - 49.9%
     - 55.0%
     - 55.0%
   * - wire length
     - 2,328,934 um
     - 2,143,062 um
     - 2,243,570 um
   * - setup, slow corner
     - +0.621 ns
     - +0.542 ns
     - +0.511 ns
   * - hold, fast corner
     - +0.088 ns
     - +0.054 ns
     - +0.060 ns
   * - core clock spread, slow corner
     - 0.188 ns
     - 0.244 ns
     - 0.135 ns
   * - register clock's mean insertion from the core clock's, slow
     - -0.024 ns
     - +0.046 ns
     - -0.007 ns

Plan 2 was chosen and signed off as a trial (``signoff run
signoff/slsc_sp_small.toml -D flow=fp2``, 7 min 47 s), which passed every
check but the two that need committed views and a recorded row: 72.73 mW,
setup +0.429 ns, hold +0.059 ns, IR drop 0.101%. Plan 2 keeps the
normalizer's region at 456,432 um2 (65.3% with revision B's cells, against
68.6% in plan 1) and spreads the core clock's insertion by 0.135 ns against
0.244 ns, which leaves its hold above the flow's 0.05 ns margin. Plan 1 has
4.5% less wire and 0.03 ns more setup slack; it was not signed off. The
settings' default is plan 2, and ``build/sp_small/flow`` equals the trial's
routed DEF byte for byte, on four threads against seven.

The floorplan check first failed plan 2's routed layout with chain 6 cut
after 120 flops and 505 flops on no chain. Its chain walk follows buffers
to a depth of 8, and repair had put ``u_sched.row_slot[2]``'s scan input
ten buffers down the tree of ``u_input.row_departing``, a wide net. The
walk now goes 16 deep. The scan shift simulation, which shifts through
every chain, passed on the same netlist.
