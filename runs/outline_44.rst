Closure in the 44% outline
==========================

The block was taken from the trial outline (41% utilization) into the
outline that the specification derives for 44%: die 2509.44 x 1672.86 um,
notch 1003.68 x 669.06 um, die bounding box 4,197,942 um2 against the
limit of 4,210,000 um2. Synthesis is that of the frozen RTL (commit
08fc238, 38,251 cells). Every stage ran on eight threads with
``make layout``; a whole run from the netlist to the GDS takes under three
minutes, and a full sign-off about eight.

Floorplan
---------

Scaling the trial floorplan would have left ring 1 (on top of the east bank
column, y 850 to 969) with its pin edge 14 um below the lowered notch over
306 um of its width, about 136 pins with no room to leave the macro. With
seven lanes the east column's top bank slot is free, so ring 1 moved into
it (y 711 to 830, mirrored, pins up). That opens a 153 um strip between the
ring and the notch, and brings the hub's floor down from y 969 to 832,
which gives back the height the smaller core takes from the hub. The lanes
fill the other seven slots, the south-west one included. Ring 0 moved to x
660 so that it stays 41 um clear of the notch edge. The pin spans were
moved into the smaller edges (channel stream y 1000 to 1510 on the notch
edge, AXI4-Lite up to y 1640, pixel stream x 1740 to 2460), and the
normalizer, register and hub regions follow the new edges.

The floorplan was judged at global placement (commit d3e5f76) before any
routing:

::

    utilization 0.434
    setup_worst_slack_ns 1.075
    setup_worst_slack_global_route_ns 1.125
    route_overflow_tracks 13
    hub_overflow_tracks 4
    [INFO GRT-9011] Tightest area (1008.0, 849.6) (1036.8, 878.4) um: 85% of what detailed routing can fill; 0.0% of the die is above 100%.

The tightest place is the top of the spine beside ring 1's west end, where
the operand wires enter the channels. Ring 0's data nets reach 729 and
736 um (read data median 315 um); ring 1's read data reach 1,107 um
(median 591 um), since its pins east of x 1485 lie under the notch, far
from the prefetch registers in the hub. They are timed: their slack is
reported below.

Clock skew
----------

The first routed layout met timing and passed sign-off in every check but
the record (``build/signoff/full44``: setup +1.017 ns, hold +0.055 ns), but
the project's clock check failed:

::

    fail: slow core_clk skew 0.342 ns (limit 0.30)
    slow core_clk registers  4198 pins  mean 1.687  min 1.541  max 1.883 ns

The late registers were all behind clock gates (the lanes' operand
selects, 1.85 to 1.88 ns), and the early ones on the ungated main tree
(1.54 ns). At the tree stage the same tree read 1.730 to 1.892 ns: the
builder had balanced on the platform's wire values, and once routed the
main tree, which is mostly wire and runs on Metal4 and Metal5, came out up
to 0.19 ns faster, while the gated branches, mostly cells, did not. A
clock wire value of its own had no effect, because the tree builder prices
trunks by their layers. Evening out the routed tree took the skew only to
0.295 ns and cost 86 ps of setup. With every stage's wire estimates taken
from the extraction rules (commit 8e17f89), the tree builder sees the
wires as extraction will, and the routed skew falls to 0.215 ns.

Closing run
-----------

Commit 8e17f89, ``make layout`` and then ``signoff run signoff/slsc.toml
--record`` into ``build/signoff/final44``:

::

    PASS  slack        36 of 36 items passed, 81 s
    PASS  clocks       13 of 13 items passed, 133 s
    PASS  ir           2 of 2 items passed, 246 s
    PASS  routing      6 of 6 items passed, 269 s
    PASS  drc          3 of 3 items passed, 454 s
    SIGNOFF PASS slsc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial outline (full2)
     - 44% outline, first route (full44)
     - 44% outline, closing (final44)
   * - die bounding box (um2)
     - 4,477,200
     - 4,197,942
     - 4,197,942
   * - utilization of the L core
     - 41.0%
     - 44.0%
     - 44.02%
   * - cells placed / routed
     - 43,468 / 45,619
     - 43,582 / 45,848
     - 43,059 / 45,097
   * - global-route overflow (tracks)
     - 19
     - 13
     - 2
   * - setup slack, slow (ns)
     - +1.064
     - +1.017
     - +1.068
   * - hold slack, fast (ns)
     - +0.060
     - +0.055
     - +0.032
   * - core_clk skew, slow / fast, own check (ns)
     - under 0.30
     - 0.342 / 0.121
     - 0.215 / 0.141
   * - reg_clk less core_clk, slow / fast, own check (ns)
     - +0.146 / +0.007
     - +0.115 / +0.042
     - +0.082 / -0.048
   * - router, DRC, LVS, antenna violations
     - 0
     - 0
     - 0
   * - static IR drop, VDD (sign-off)
     - 0.10%
     - 
     - 0.12% at 95 mW

The worst setup path is ring 1's read data (``u_window.u_ring1.u_macro``
to ``g_prefetch[0].odd_word[59]``, +1.068 ns). On the flow's own
extraction (``make report-routed``) the memory reads keep +1.135 to
+1.371 ns, the lag units' align stages at least +2.63 ns (reserve 1.5) and
their accumulate stages at least +2.42 ns (reserve 1.0). The status flags'
gated leaf drives 1 of its 8 sinks and the core_clk leaves of the status
flags 1 and 7.

Hold
----

Sign-off's five worst hold endpoints at the fast corner are 32 to 38 ps
(``u_sched.lane_step[0][1]`` from the input's beat buffer, then the pair
buffer's delay line); the register file's worst is 77 ps. The flow's own
fast-corner extraction reads the block 16 ps more kindly:

::

    ten worst hold endpoints, fast                         slack_ns
    u_pair_buffer.delay_sum[3][23]                            0.048
    u_pair_buffer.delay_sum[4][31]                            0.050
    u_pair_buffer.delay_sum[3][9]                             0.053
    u_pair_buffer.delay_sum[1][3]                             0.055
    u_pair_buffer.delay_sum[2][2]                             0.055
    u_pair_buffer.delay_sum[2][19]                            0.056
    u_pair_buffer.delay_sum[2][0]                             0.058
    u_pair_buffer.delay_sum[3][17]                            0.058
    u_pair_buffer.delay_sum[2][16]                            0.058
    u_pair_buffer.delay_sum[3][15]                            0.058

    worst hold by group, fast                              slack_ns
    align_sum                                                 0.305
    status_flags                                              0.529
    register_file                                             0.086

A hold margin of 0.08 ns in place of 0.05 at the repair stage was tried and
dropped: the repair works on placement estimates, where these endpoints
already met 0.08 ns, so the routed figures did not move (fast hold +0.038
in the flow) and the layout only changed. The margin that the ECOs can
spend is stated in the specification.

Sign-off reads the two trees' port registers 48 ps (slow), 88 ps (typical)
and 86 ps (fast) apart, with reg_clk the earlier, where the trial outline
gave 22 to 45 ps. The project's check, over all registers and on the
flow's extraction, holds them within 0.15 ns; the specification now states
both figures.

The project's own checks pass on this layout: floorplan and scan targets on
the routed design (utilization 44.02%, die within 0.15 um of 3:2), scan
shift through all eight chains of the routed netlist, the four-state reset
check and the clock check. The floorplan check first failed on two chains
of the routed design, whose hold delay cells it did not follow; it now
does (commit 1936f03).

Not run here: the kit's extra DRC rules and the density rules, as in every
sign-off of this block.

The floorplan check's utilization band was seen to fail on the trial
outline's routed layout (commit 87cdbf3, built in a separate checkout),
once the check took the core from the layout's own die rather than from
the settings:

::

    fail: die 2580.48 x 1735.02 um with a 1020.00 x 680.40 um notch (3:2 less 40% by 40%)
    fail: utilization 40.97% of the L core (plan 44.0% within 0.5; cells 653529 um2, macros 860227 um2)

``make signoff`` from a clean clone of commit 2abab32, with an empty build
folder, rebuilt the layout and gave the same verdict in 9 minutes 36
seconds: SIGNOFF PASS (29 checks, the lock not applicable outside the
project's home), SCAN SHIFT PASS on all eight chains, RESET X PASS on the
RTL and the netlist, CLOCK CHECK PASS (and the fixture's expected failure)
and FLOORPLAN CHECK PASS on the routed design.
