Floorplans of the low-power derivative
======================================

The derivative's outline (die 2185.92 x 1457.40 um, notch 874.56 x
582.12 um) leaves the standard cells 1.92 mm2 beside the macros, a little
more than the area-reduced derivative's 1.88 mm2, since the single-port
banks are 178,000 um2 smaller. Three floorplans were laid out from the
derivative's RTL (39,022 cells synthesized, 4,819 registers) and judged at
global placement and global route, with scan flops, clock gates, spare
gates, OCV and uncertainty in (``make sp-trials``, settings
``flow/settings/sp.tcl``, commit 7c285b1). Each run to the report stage
takes under a minute on eight threads.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Plan
     - Macros
     - Reason
   * - 1
     - the area-reduced derivative's plan: three banks in the east column
       at x 960, four in the west column, ring 1 on top of the west column
       facing up, ring 0 along the arm's top edge
     - keeps a floorplan that routed clean, with a 344 um spine
   * - 2
     - as 1, with ring 1 over lane 0's channel in the east column, facing
       up into the spine's mouth
     - ring 1 is 188 um longer than the west column is wide, so on that
       column it closes the spine's mouth to 156 um; moved east, it opens
       the hub over the whole west column
   * - 3
     - as 1, with both bank columns moved east (west column at x 208, so
       that it ends under ring 1's east end; east column at x 1091, spine
       287 um)
     - keeps ring 1 on the west column without the overhang

Global route on the placed design, before the clock tree and repair
(``build/sp/trials.txt``, from the report stage of each ``build/sp/fp<n>/``).
Overflow counts tracks over the router's adjusted capacity; every such edge
still had free tracks. The worst square is the 100 um square with most
overflow, in core um.

::

    floorplan    util  placed_ns  global_ns  overflow    hub  worst square (tracks)
    fp1         52.1%      0.938     -2.647       858    536  x 800-900, y 900-1000 (306)
    fp2         52.2%      0.837      0.815         4      2  x 600-700, y 700-800 (3)
    fp3         52.1%      0.705      0.307      1115    250  x -100-0, y 800-900 (308)

Plan 1 overflows at ring 1's north-east corner, where the four west lanes'
operand wires leave the hub and turn down past the ring's end into the
spine, and its worst path at global route is lane 6's operand select
(-2.65 ns on a 0.30 pF net). Plan 3 moves that crowding to the strip west
of the shifted column and along the west pins. Plan 2 leaves 4 tracks of
overflow in the die.

Plans 1 and 2 were routed in full (``make sp-layout``, with
``SP_FLOORPLAN=1`` and 2). The route stage's first global route, after the
clock tree and repair, is the measure that the area-reduced derivative's
record gives for its chosen floorplan (547 tracks over the adjusted
capacity along the hub's floor, routed clean).

.. list-table::
   :header-rows: 1

   * - Routed
     - Plan 1
     - Plan 2
   * - route stage global route, tracks over adjusted capacity
     - 1,026 on 795 edges
     - 10 on 9 edges
   * - setup, slow corner (flow's extraction)
     - +0.375 ns
     - +0.469 ns
   * - hold, fast corner (flow's extraction)
     - +0.051 ns
     - +0.061 ns
   * - router violations
     - 0
     - 0
   * - utilization of the L core
     - 53.6%
     - 53.6%

Plan 1 was routed before it was measured against that gate; its 1,026
tracks are over the 547 of the area-reduced derivative, so it would not
have been routed. Plan 2 is the derivative's floorplan, and ``build/sp/flow``
builds it with the settings' default; its routed DEF equalled plan 2's trial
byte for byte, on six threads against eight.

The trials above placed the area-reduced derivative's 26 spare groups,
because the spare stage read that plan's settings file whatever the grade.
The stage now takes the grade's own plan (``spare_settings``), and the
derivative's 28 groups, seven of them by the lanes' bank logic, were placed
in plan 2 and routed again:

.. list-table::
   :header-rows: 1

   * - Plan 2, routed
     - 26 groups (trial)
     - 28 groups (derivative's plan)
   * - spare cells
     - 466
     - 500 (1.18% of 42,286 before the tree)
   * - route stage global route, tracks over adjusted capacity
     - 10 on 9 edges
     - 13 on 10 edges
   * - setup, slow corner (flow's extraction)
     - +0.469 ns
     - +0.688 ns
   * - hold, fast corner (flow's extraction)
     - +0.061 ns
     - +0.071 ns
   * - router violations
     - 0
     - 0
