Floorplans of the area-reduced derivative
=========================================

The derivative's outline (die 2243.04 x 1495.20 um, notch 897.12 x
597.24 um) leaves the standard cells 1.88 mm2 beside the macros, against
2.58 mm2 in the released outline. The released floorplan cannot be scaled:
ring 1's slot on top of the east bank column would end 29 um under the
notch with its pins facing it. Four floorplans were laid out from ECO C's
RTL (37,373 cells synthesized) and judged at global placement and global
route, with scan flops, clock gates, spare gates, OCV and uncertainty in
(``make compact-trials``, settings ``flow/settings/compact.tcl``, eight
threads). Each run to the report stage takes about three minutes.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Plan
     - Macros
     - Reason
   * - 1
     - released bank slots, east column of three banks moved west to x 880
       (157 um spine); ring 1 in the arm's lower west corner facing up
     - widens the normalizer under the notch to 628 um and keeps the hub
       between the rings
   * - 2
     - ring 1 on top of the west column facing up, four banks in the east
       column at x 1010
     - gives the hub the whole arm
   * - 3
     - as 2 with 100 um lane channels, east column at x 973
     - frees an 89 um strip under the notch for the normalizer
   * - 4
     - as 1 with the released spine (east column at x 1010, 287 um)
     - keeps the spine's capacity for the operand wires

Global route on the placed design, before the clock tree and repair
(``build/compact/trials.txt``, from the report stage of each
``build/compact/fp<n>/``). Overflow counts tracks over the router's
adjusted capacity; every such edge still had free tracks. The worst square
is the 100 um square of the core with most overflow, in core um.

::

    floorplan    util  placed_ns  global_ns  overflow    hub  worst square (tracks)
    fp1         54.4%      0.978     -3.066       434    206  x 800-900, y 900-1000 (117)
    fp2         54.5%      0.794      0.632      2069    222  x 900-1000, y 700-800 (688)
    fp3         54.5%      0.842      0.764      4034    583  x 800-900, y 700-800 (1401)
    fp4         54.4%      0.878     -1.212      1713    304  x 1200-1300, y 900-1000 (406)

The router's tightest areas were at 116%, 96%, 121% and 115% of what
detailed routing can fill, with 1.1%, 0.0%, 0.8% and 1.7% of the die above
100%.

Plan 1 overflows least but reads -3.07 ns at global route: its 157 um
spine leaves the operand wires of four lanes to squeeze between both
columns' banks (an earlier run without spares had 482 tracks of overflow in
the spine at y 500 to 600), and they detour. Plans 2 and 3 put ring 1 on
top of the west column, which overhangs the spine by 81 um, so the spine's
mouth narrows to 206 um (plan 2) and 169 um (plan 3) between ring 1 and the
east column's top bank, and every lane's wires crowd through it (688 and
1,401 tracks in the worst square). Plan 4 keeps the released spine; its
overflow sits along the hub's floor east of ring 1, where the spine opens
into the hub and the channel stream enters from the notch edge.

Plans 4 and 2 were routed in full (``make compact-layout``, and with
``COMPACT_FLOORPLAN=2``). After the clock tree and repair the route stage's
global route had 547 and 2,406 tracks over the adjusted capacity, every
edge with free tracks, and setup met at +0.330 and +0.321 ns; detailed
routing ended with no violation in both.

.. list-table::
   :header-rows: 1

   * - Routed
     - Plan 4
     - Plan 2
   * - setup, slow corner (flow's extraction)
     - +0.617 ns
     - +0.308 ns
   * - hold, fast corner (flow's extraction)
     - +0.058 ns
     - +0.051 ns
   * - router violations
     - 0
     - 0
   * - utilization of the L core
     - 55.4%
     - 55.5%

Plan 4 is the derivative's floorplan. Its routed layout was then brought to
sign-off by three changes, each found on that layout: a full status flags
leaf had handed a register to a branch net, which clocked it 0.12 ns early
(the clock tree now hands sinks only to leaves); the gated branches' inverter
and single-strength leaves slowed on routed wires and took ``core_clk``'s
skew to 0.46 ns, against 0.29 ns with a tree of buffers of drive 2 and up;
(the trial against the tree builder's default cells, in
``build/compact/t2`` and ``build/compact/flow``, routed at +0.502 and
+0.650 ns with hold +0.060 and +0.072 ns, and only the buffer tree passed
the clock check; ``-balance_levels`` changed nothing); and the scan
enable's routed load exceeded the estimate by over 30% on
nets round the hub, so design repair keeps a 20% margin and repairs that
tree again on global routes. A Metal1 blockage of 0.5 um round the
memories mended three M1.e markers along the banks' top edges.

Not done: lowering the layer adjustments (Metal2 0.5, Metal3 0.35) cut the
route stage's overflow over the adjusted capacity only from 474 to 372
tracks in a trial without spares, so the released adjustments were kept.
