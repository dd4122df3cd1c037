Results
=======

Every configuration of the block has its own sign-off configuration in
``signoff/``. Each configuration is delivered with ECO F, whose figures and
sign-off runs are in section ECO F, core reset taken in on core_clk edges.
The sections before it give each configuration's figures as released,
from the sign-off run named there, at the commits given there, unless a
row names an own check or report instead. Sign-off's main figures of each
run are recorded in ``runs/signoff.csv``, and the runs themselves in
``runs/``.

Base
----

.. image:: layout.png
   :width: 480

Figures of the base come from sign-off run ``build/signoff/final44`` of the
routed block in its frozen outline, RTL of commit 08fc238 and flow of commit
8e17f89, with configuration ``signoff/slsc.toml``. The run is recorded in
``runs/outline_44.rst``. The picture is the routed layout of that run
(``make doc/layout.png``).

.. list-table::
   :header-rows: 1
   :widths: 34 18 26 22

   * - Target
     - Limit
     - Measured
     - Source
   * - setup, slow corner, 5% OCV, 225 ps uncertainty, both modes
     - 7.518 ns period
     - slack +1.068 ns
     - sign-off ``slack``
   * - hold at the fast corner, 50 ps uncertainty
     - 0 ns
     - slack +0.032 ns
     - sign-off ``slack``
   * - pixel rate
     - 32 cycles a pixel
     - 32.000
     - bench run ``workload``
   * - pixel latency from the row's last beat
     - 64 cycles
     - 64 (47 on an idle engine)
     - bench run ``workload``
   * - die area, L of a 3:2 box less 40% by 40%
     - 4,210,000 um2 bounding box
     - 4,197,942 um2 (2509.44 x 1672.86 um)
     - sign-off ``goals``
   * - utilization of the L-shaped core
     - 44%
     - 44.02%
     - ``make check-floorplan FLOORPLAN_STAGE=final``, commit 3ef42d1, on
       the layout of ``final44``
   * - lag unit accumulate stage slack (second ECO)
     - 1.0 ns
     - +2.42 ns routed
     - ``make report-routed``, commit 1936f03
   * - lag unit align stage slack (first ECO)
     - 1.5 ns
     - +2.63 ns routed
     - ``make report-routed``, commit 1936f03
   * - static IR drop per rail
     - 3%
     - 0.12% at 95 mW
     - sign-off ``ir``
   * - routing on Metal1 to Metal5, DRC, LVS, antennas
     - none
     - 0 violations, clean
     - sign-off ``routing``, ``drc``, ``lvs``, ``antenna``
   * - clock insertion delay to the port registers, core_clk / reg_clk
     - equal trees
     - 1.876 / 1.828 ns slow, 1.225 / 1.137 typical, 0.845 / 0.759 fast
     - sign-off ``clocks``
   * - cells (planned about 31,000, corrected to 38,000)
     - 62,000 ceiling
     - 38,242 synthesized, 45,097 routed
     - sign-off ``size``, ``placement``
   * - mutants caught, all modules and control logic
     - 26 of 30, 14 of 20
     - 29 of 30, 19 of 20
     - sign-off ``mutants``
   * - line and branch coverage
     - 90%
     - 100% and 98.8%
     - sign-off ``coverage``
   * - routed netlist equal to the synthesized one
     - proved
     - proved in full
     - sign-off ``equiv``
   * - routed netlist equal to the RTL
     - proved
     - proved in full with scan_en at 0 by the equivalence check; sign-off's
       ``rtl`` proves all but 487 of 15,466 compare points and leaves those
       to 64 random runs of 20,000 cycles
     - ``make equiv EQUIV_STAGE=final`` (in ``make signoff``); sign-off
       ``rtl``

ECO revision
------------

Figures of the ECO revision come from sign-off run ``build/eco/flow/signoff``
of the layout of both ECOs (ECO scripts of commit 4fa5ed5, configuration
``signoff/slsc_eco.toml`` of commit a8819e6), recorded in
``runs/eco_b.rst``. ECO A alone is recorded in ``runs/eco_a.rst``.

.. list-table::
   :header-rows: 1
   :widths: 34 18 26 22

   * - Target
     - Limit
     - Measured
     - Source
   * - setup, slow corner, both modes
     - 7.518 ns period
     - slack +0.619 ns
     - sign-off ``slack``
   * - hold at the fast corner
     - 0 ns
     - slack +0.032 ns
     - sign-off ``slack``
   * - pixel rate, latency
     - 32 cycles, 64 cycles
     - 32.000, 64
     - bench run ``workload``
   * - cells added, removed, resized or moved, ECO A / ECO B
     - 300 each
     - 276 / 28 (none removed, resized or moved)
     - ``make eco-compare``; sign-off ``frozen`` for both: 304
   * - SRAM placement, pins, pin order, outline, clock tree, TopMetal1 grid
     - frozen
     - unchanged
     - sign-off ``frozen``
   * - die area, utilization of the L core
     - 4,210,000 um2, 44%
     - 4,197,942 um2, 44.13%
     - sign-off ``goals``, ``make check-floorplan-eco`` (commit dfbf601)
   * - align stage slack after rounding, accumulate stage after the flag
     - above 0 ns
     - +0.57 ns, +2.23 ns (flow's extraction)
     - ``runs/eco_a.rst``, ``runs/eco_b.rst``
   * - static IR drop, routing, DRC, LVS, antennas
     - 3%, none
     - 0.12% at 95 mW, 0 violations
     - sign-off ``ir``, ``routing``, ``drc``, ``lvs``, ``antenna``
   * - routed netlist equal to the synthesized patched RTL
     - proved
     - proved in full
     - sign-off ``equiv``
   * - routed netlist equal to the patched RTL
     - proved
     - proved in full with scan_en at 0 by the equivalence check, after
       each ECO; sign-off's ``rtl`` proves all but 486 of 15,472 compare
       points and leaves those to 64 random runs of 20,000 cycles
     - ``make eco-equiv``; sign-off ``rtl``
   * - mutants, coverage
     - 26 of 30, 14 of 20; 90%
     - 30 of 30, 19 of 20; 100% lines, 98.3% branches
     - sign-off ``mutants``, ``coverage``

160 MHz speed grade
-------------------

.. image:: layout_g160.png
   :width: 480

Figures of the speed grade come from sign-off run ``build/g160/flow/signoff``
of its routed layout (flow of commit 6656dbc, configuration
``signoff/slsc_160.toml`` of commit 92b42f7), recorded in
``runs/g160_signoff.rst``. The runs that led to it are in
``runs/g160_timing.rst``, and the timing plan is in the specification. The
picture is drawn from the same layout by ``make doc/layout_g160.png``.

.. list-table::
   :header-rows: 1
   :widths: 34 18 26 22

   * - Target
     - Limit
     - Measured
     - Source
   * - setup, slow corner, 5% OCV, 225 ps uncertainty, both modes
     - 6.25 ns period (reg_clk 12.5 ns)
     - slack +0.117 ns
     - sign-off ``slack``
   * - hold at the fast corner, 50 ps uncertainty
     - 0 ns
     - slack +0.074 ns
     - sign-off ``slack``
   * - scan shift, with scan_en timed as a scan input
     - 40 ns
     - slack +20.98 ns, scan_en tree at most 9.65 ns
     - sign-off ``slack``; ``make g160-scan-enable``
   * - pixel rate, latency
     - 32 cycles, 64 cycles
     - 32.000, 64 (5.0 Mpixel/s)
     - bench run ``workload``
   * - outline, pins, pin order
     - the ECO revision's
     - unchanged
     - sign-off ``frozen``; ``make g160-checks``
   * - die area, utilization of the L core
     - 4,210,000 um2, fixed outline
     - 4,197,942 um2, 44.53%
     - sign-off ``goals``; ``make g160-checks``
   * - static IR drop per rail
     - 3%
     - 0.11% at 115.9 mW
     - sign-off ``ir``, ``power``
   * - routing on Metal1 to Metal5, DRC, LVS, antennas
     - none
     - 0 violations, clean
     - sign-off ``routing``, ``drc``, ``lvs``, ``antenna``
   * - spare gates
     - about 1% of cells
     - 504 of 46,647 cells (1.08%), 36 groups
     - ``make g160-checks``; ``doc/spare_cells.rst``
   * - memory clock lead, slow / fast corner
     - 0.35 ns set
     - 0.29 to 0.45 / 0.10 to 0.18 ns
     - ``make g160-checks``
   * - routed netlist equal to the RTL
     - proved
     - proved in full with scan_en at 0 by the equivalence check; sign-off's
       ``rtl`` proves all but 477 of 15,475 compare points and leaves those
       to 64 random runs of 20,000 cycles
     - ``make g160-checks``; sign-off ``rtl``
   * - mutants, coverage
     - 26 of 30, 14 of 20; 90%
     - 30 of 30, 19 of 20; 100% lines, 98.3% branches
     - sign-off ``mutants``, ``coverage``

The speed grade's RTL is the ECO revision's, unchanged, so its function is
that revision's by construction, and the locked bench with the ECO
revision's cases passes on it.

ECO C on the speed grade
------------------------

.. image:: layout_g160c.png
   :width: 480

The map shows the change on the grade's outline. It marks the spares used
(green), the new rounding gates (red), the nets they join, drawn from each
net's first pin (blue), and the spares left (grey). It is drawn by ``make
doc/layout_g160c.png`` from the changed layout. Figures of ECO C come from
sign-off run ``build/g160c/signoff`` of that layout (ECO stage and
configuration ``signoff/slsc_160c.toml`` of commit ca8f672), recorded in
``runs/eco_c.rst``. The change plan is in the specification, section ECO C
on the speed grade.

.. list-table::
   :header-rows: 1
   :widths: 34 18 26 22

   * - Target
     - Limit
     - Measured
     - Source
   * - setup, slow corner, both modes
     - 6.25 ns period (reg_clk 12.5 ns)
     - slack +0.1225 ns (grade +0.117)
     - sign-off ``slack``
   * - hold at the fast corner
     - 0 ns
     - slack +0.0738 ns (grade +0.074)
     - sign-off ``slack``; ``make g160c-hold``
   * - scan shift
     - 40 ns
     - slack +20.98 ns
     - sign-off ``slack``
   * - pixel rate, latency
     - 32 cycles, 64 cycles
     - 32.000, 64
     - bench runs, 12 of 12
   * - change in the metal layers alone
     - every cell, fill and tie cell kept
     - missed: 7 new cells at the rounding nets, whose nearest spare OR
       gates stood 114 to 528 um away; Activ, GatPoly, Cont, pSD and NWell
       differ
     - ``make g160c-masks``, ``make g160c-spares-only``
   * - cells added, removed, resized or moved
     - at most 300
     - 7, none removed, resized or moved
     - sign-off ``frozen``, ``goals``
   * - outline, pins, pin order, placement, clock tree
     - the grade's
     - unchanged; three spare flops added as leaf sinks
     - sign-off ``frozen``; ``make g160c-checks``
   * - power grid's shapes, every layer
     - unchanged
     - 58,638 shapes unchanged; TopVia1 and TopMetal1 untouched
     - ``make g160c-checks``
   * - static IR drop per rail
     - 3%
     - 0.11% at 116.0 mW
     - sign-off ``ir``, ``power``
   * - routing, DRC, LVS, antennas
     - none
     - 0 violations, clean; 5 jumpers, no diode
     - sign-off ``routing``, ``drc``, ``lvs``, ``antenna``
   * - spare gates
     - from the grade's 504
     - 16 used, 488 left
     - ``make g160c-checks``; ``doc/spare_cells_eco_c.rst``
   * - memory clock lead, slow / fast corner
     - 0.35 ns set
     - 0.29 to 0.45 / 0.10 to 0.18 ns
     - ``make g160c-checks``
   * - routed netlist equal to the ECO C RTL
     - proved
     - proved in full with scan_en at 0 by the equivalence check; sign-off's
       ``equiv`` proves it against the resynthesized RTL, and ``rtl`` all
       but 476 of 15,484 compare points, left to 64 random runs
     - ``make g160c-equiv``; sign-off ``equiv``, ``rtl``
   * - mutants, coverage
     - 26 of 30, 14 of 20; 90%
     - 30 of 30, 19 of 20; 100% lines, 98.3% branches
     - sign-off ``mutants``, ``coverage``

Area-reduced derivative
-----------------------

.. image:: layout_compact.png
   :width: 480

Figures of the derivative come from sign-off run ``build/compact/signoff``
of its routed layout (flow and settings of commit 30ca253, configuration
``signoff/slsc_compact.toml``), recorded in ``runs/compact_signoff.rst``.
The floorplans judged before it are in ``runs/compact_floorplans.rst``, and
the plan is in the specification, section Area-reduced derivative. The
picture is drawn from the same layout by ``make doc/layout_compact.png``.

.. list-table::
   :header-rows: 1
   :widths: 34 18 26 22

   * - Target
     - Limit
     - Measured
     - Source
   * - die area, L of a 3:2 box less 40% by 40%
     - 3,368,000 um2 bounding box
     - 3,353,793 um2 (2243.04 x 1495.20 um), the largest on the row and
       site grid
     - sign-off ``goals``
   * - utilization of the L-shaped core
     - the outline's, planned 55.2% within a point
     - 55.42%
     - ``make compact-checks``
   * - setup, slow corner, 5% OCV, 225 ps uncertainty, both modes
     - 7.518 ns period
     - slack +0.520 ns
     - sign-off ``slack``
   * - hold at the fast corner, 50 ps uncertainty
     - 0 ns, on sign-off's extraction
     - slack +0.056 ns; the flow reads the ten worst endpoints within 8 ps
       of sign-off
     - sign-off ``slack``; ``make compact-hold``
   * - pixel rate, latency
     - 32 cycles, 64 cycles
     - 32.000, 64
     - bench run ``workload``
   * - memories
     - nine SRAMs of LANES 7
     - two 256x64 rings, seven 256x32 banks
     - sign-off ``macros``
   * - pins
     - release 1.0's edges and order
     - same order on every edge, positions in ``doc/pin_order_compact.rst``
     - sign-off ``frozen`` (pin order); ``make compact-checks``
   * - full scan, clock gating
     - every flop on a chain
     - 8 chains of 34, 608 x 6 and 604 flops, spare flops included
     - ``make compact-checks`` (scan shift, floorplan)
   * - scan_out after reset
     - known on the routed netlist
     - held low by ``test_mode``; the four-state reset check passes on the
       routed netlist
     - ``make compact-checks``
   * - spare gates
     - about 1% of cells, where changes enter
     - 466 of 45,213 cells (1.03%), 26 groups; an OR and an AND-OR spare
       within 11 um of each align stage's registers
     - ``make compact-checks``; ``doc/spare_cells_compact.rst``
   * - clock trees
     - reg_clk within 0.15 ns of core_clk
     - -0.081 / -0.118 ns slow / fast; core_clk skew 0.213 / 0.114 ns
     - ``make compact-checks``
   * - static IR drop per rail
     - 3%
     - 0.13% at 93.3 mW
     - sign-off ``ir``, ``power``
   * - routing on Metal1 to Metal5, DRC, LVS, antennas
     - none
     - 0 violations, clean
     - sign-off ``routing``, ``drc``, ``lvs``, ``antenna``
   * - routed netlist equal to ECO C's RTL
     - proved
     - proved in full with scan_en at 0 by the equivalence check; sign-off's
       ``equiv`` against the synthesized netlist
     - ``make compact-checks``; sign-off ``equiv``, ``rtl``

The derivative's RTL is ECO C's, unchanged, so its bench, mutants and
coverage are those of ECO C's configuration. Its lock, design and bench
checks run in CI on the derivative's configuration too.

ECO D on the derivative
-----------------------

.. image:: layout_compact_d.png
   :width: 480

Figures of ECO D come from sign-off run ``build/compact_d/signoff`` of the
changed layout (ECO stage of commit 24c6f19, configuration
``signoff/slsc_compact_d.toml``), recorded in ``runs/eco_d.rst``, and
``signoff run --release`` passes on it (``build/release/compact_d``). The
plan is in the specification, section ECO D on the derivative. The picture
(``make doc/layout_compact_d.png``) marks the spares used in green, the
spares left in grey, and each changed net as lines from its first pin.

.. list-table::
   :header-rows: 1
   :widths: 34 18 26 22

   * - Target
     - Limit
     - Measured
     - Source
   * - change in the metal layers alone
     - no cell added, removed, resized or moved; only Metal1 to Metal5 and
       Via1 to Via4 differ from release 1.3's GDS
     - 0, 0, 0 and 0 cells; Metal1 to Metal5 and Via1 to Via4 differ, every
       other layer is unchanged
     - sign-off figure ``eco_cells_changed``; ``make compact-d-masks``
   * - cells changed, the bar of every ECO
     - at most 300
     - 0
     - sign-off ``goals``
   * - pins, pin order, outline, placement, clock tree, TopMetal1, TopVia1
     - release 1.3's
     - unchanged
     - sign-off ``frozen``
   * - power grid
     - unchanged
     - 43,818 shapes of the two supply nets unchanged
     - ``make compact-d-checks``
   * - setup, slow corner, 5% OCV, both modes
     - 7.518 ns period
     - slack +0.520 ns (derivative +0.520 ns)
     - sign-off ``slack``
   * - hold at the fast corner
     - 0 ns
     - slack +0.056 ns (derivative +0.056 ns); the hop from the pair
       buffer's stage to the pixel unit's +0.337 ns
     - sign-off ``slack``; ``make compact-d-report``
   * - pixel rate, latency
     - 32 cycles, 64 cycles
     - 32.000, 64
     - bench run ``workload``
   * - bench, mutants, coverage of the ECO D RTL
     - every run passes; the other revisions' bars
     - 12 of 12 runs; 30 of 30 and 19 of 20 mutants, the ECO revision's
       control survivor; 100% of lines and 98.4% of branches
     - sign-off ``bench``, ``mutants``, ``coverage``; ``runs/mutants.rst``
   * - staging of the clamp
     - a pixel takes its own row's setting
     - the lines case fails on all three wrong RTL copies and passes on the
       ECO D RTL
     - ``make check-clamp-staging-fixture``
   * - spares
     - align groups whole, no net over 8 loads
     - 44 of 466 used from nine groups, 422 left; align groups g00 to g05
       whole; the busiest new loads reach 8
     - sign-off ``electrical``; ``doc/spare_cells_eco_d.rst``
   * - scan chains
     - lengths unchanged
     - 34, 608 x 6 and 604
     - ``make compact-d-checks`` (scan shift, floorplan)
   * - four-state reset, clock trees, floorplan, pin order
     - as the derivative
     - pass; reg_clk -0.079 / -0.117 ns from core_clk, core_clk skew 0.213 /
       0.114 ns; utilization 55.42%
     - ``make compact-d-checks``
   * - routed netlist equal to the ECO D RTL
     - proved
     - proved in full with scan_en at 0 by the equivalence check; sign-off's
       ``equiv`` against the synthesized netlist
     - ``make compact-d-checks``; sign-off ``equiv``, ``rtl``
   * - static IR drop per rail; power
     - 3%
     - 0.13% at 93.3 mW
     - sign-off ``ir``, ``power``
   * - routing, DRC, LVS, antennas
     - none
     - 0 violations, clean, no new diode
     - sign-off ``routing``, ``drc``, ``lvs``, ``antenna``

Low-power derivative
--------------------

.. image:: layout_sp.png
   :width: 480

Figures of the low-power derivative come from sign-off run
``build/sp/signoff`` of its revision B routed layout (flow and settings of
commit 785d51e, RTL patch of commit 2dd93c7, configuration
``signoff/slsc_sp.toml``), recorded in ``runs/sp_power_recovery.rst``.
Release 1.5's layout is recorded in ``runs/sp_signoff.rst`` and its
floorplans in ``runs/sp_floorplans.rst``; the plan is in the
specification, sections Low-power derivative and Revision B. The picture is drawn from the same layout by ``make
doc/layout_sp.png``.

.. list-table::
   :header-rows: 1
   :widths: 34 18 26 22

   * - Target
     - Limit
     - Measured
     - Source
   * - die area, L of a 3:2 box less 40% by 40%
     - 3,200,000 um2 bounding box
     - 3,185,760 um2 (2185.92 x 1457.40 um), the largest on the row and
       site grid
     - sign-off ``goals``
   * - power, full-rate workload, typical corner
     - 86 mW, sign-off's figure and charged cycle by cycle
     - 72.65 mW; 82.92 mW charged cycle by cycle
     - sign-off ``power``; ``make sp-power-table``
   * - utilization of the L-shaped core
     - the outline's, planned 50% within a point
     - 49.9%
     - ``make sp-checks``
   * - setup, slow corner, 5% OCV, 225 ps uncertainty, both modes
     - 7.518 ns period
     - slack +0.564 ns, on a bank's write data
     - sign-off ``slack``; ``make sp-bank-pins``
   * - hold at the fast corner, 50 ps uncertainty
     - 0 ns, on sign-off's extraction
     - slack +0.083 ns
     - sign-off ``slack``
   * - pixel rate, latency
     - 32 cycles, 64 cycles
     - 32.000, 64
     - bench run ``workload``
   * - memories
     - nine SRAMs of LANES 7
     - two 256x64 rings, seven single-port 256x48 banks
     - sign-off ``macros``
   * - bank port
     - one access a cycle, writes at most one cycle late
     - held on all twelve runs; the wrong lane copies fail
     - ``make check-sp-assertions``, ``make check-sp-assertions-fixture``
   * - pins
     - release 1.0's edges and order
     - same order on every edge, positions in ``doc/pin_order_sp.rst``
     - sign-off ``frozen`` (pin order); ``make sp-checks``
   * - full scan, clock gating
     - every flop on a chain
     - 8 chains of 35, 625 x 6 and 619 flops, spare flops included
     - ``make sp-checks`` (scan shift, floorplan)
   * - scan_out after reset
     - known on the routed netlist
     - held low by ``test_mode``; the four-state reset check passes on the
       routed netlist
     - ``make sp-checks``
   * - spare gates
     - about 1% of cells, where changes enter, and by each lane's bank
     - 500 of 39,583 cells (1.26%), 28 groups
     - ``make sp-checks``; ``doc/spare_cells_sp.rst``
   * - clock trees
     - reg_clk within 0.15 ns of core_clk
     - core_clk sink spread 0.188 ns (slow), register clock 0.082 ns
       early at the port registers
     - ``make sp-checks``; sign-off ``clocks``
   * - static IR drop per rail
     - 3%
     - 0.11% at 72.6 mW
     - sign-off ``ir``, ``power``
   * - routing on Metal1 to Metal5, DRC, LVS, antennas
     - none
     - 0 violations, clean
     - sign-off ``routing``, ``drc``, ``lvs``, ``antenna``
   * - routed netlist equal to the derivative's RTL
     - proved
     - proved in full with scan_en at 0 by the equivalence check; sign-off's
       ``equiv`` against the synthesized netlist
     - ``make sp-checks``; sign-off ``equiv``, ``rtl``
   * - power grid and macro placement
     - release 1.5's
     - the same shapes on every layer and the same nine macro places
     - ``make sp-checks`` (digest ``checks/sp_grid_release_1_5.txt``)
   * - mutants, coverage
     - 26 of 30 and 14 of 20; 90%
     - 28 of 30 with 3 proven equivalent, and 20 of 20; 100% lines, 98.5%
       branches
     - sign-off ``mutants``, ``coverage``


Low-power derivative in the smaller outline
-------------------------------------------

.. image:: layout_sp_small.png
   :width: 480

Figures of the low-power derivative in the smaller outline (level
``slsc_sp_small``) come from sign-off run ``build/sp_small/signoff`` of its
routed layout (flow and settings of commit 02affef, revision B's RTL,
configuration ``signoff/slsc_sp_small.toml``), recorded in
``runs/sp_small_signoff.rst``, and ``signoff run --release`` passes on it
(``build/release/sp_small``). Its floorplans are in
``runs/sp_small_floorplans.rst``; the plan is in the specification, section
Low-power derivative in a smaller outline. The picture is drawn from the
same layout by ``make doc/layout_sp_small.png``.

.. list-table::
   :header-rows: 1
   :widths: 34 18 26 22

   * - Target
     - Limit
     - Measured
     - Source
   * - die area, L of a 3:2 box less 40% by 40%
     - 2,900,000 um2 bounding box
     - 2,895,649 um2 (2084.16 x 1389.36 um), the largest on the row and
       site grid
     - sign-off ``goals``
   * - power, full-rate workload, typical corner
     - 86 mW, sign-off's figure and charged cycle by cycle
     - 72.73 mW; 83.01 mW charged cycle by cycle
     - sign-off ``power``; ``make sp-small-power-table``
   * - utilization of the L-shaped core
     - planned 55% within a point
     - 55.0%
     - ``make sp-small-checks``
   * - setup, slow corner, 5% OCV, 225 ps uncertainty, both modes
     - 7.518 ns period
     - slack +0.429 ns, on lane 0's bank write data
     - sign-off ``slack``; ``make sp-small-bank-pins``
   * - hold at the fast corner, 50 ps uncertainty
     - 0 ns, on sign-off's extraction
     - slack +0.059 ns
     - sign-off ``slack``
   * - bank pins, slow / fast corner
     - 0 ns
     - ``A_DIN`` setup +0.429 ns, hold +0.148 ns; ``A_WEN`` setup
       +1.593 ns, hold +0.137 ns
     - ``make sp-small-bank-pins``
   * - pixel rate, latency
     - 32 cycles, 64 cycles
     - 32.000, 64
     - bench run ``workload``
   * - pins
     - release 1.0's edges and order
     - same order on every edge, positions in ``doc/pin_order_sp_small.rst``
     - sign-off ``frozen`` (pin order); ``make sp-small-checks``
   * - ring 1's strip under the notch
     - at least 59.5 um
     - 59.92 um, 68 of ring 1's 140 working pins under the notch
     - ``make sp-small-checks`` (floorplan), in CI on the placed design
   * - full scan
     - every flop on a chain
     - 8 chains of 35, 625 x 6 and 619 flops, spare flops included
     - ``make sp-small-checks`` (scan shift, floorplan)
   * - four-state reset
     - no control output unknown after reset
     - passes on the RTL, synthesized and routed netlists
     - ``make sp-small-checks``
   * - spare gates
     - about 1% of cells, in revision B's groups
     - 500 of 39,668 cells (1.26%), 28 groups
     - ``make sp-small-checks``
   * - clock trees
     - reg_clk within 0.15 ns of core_clk
     - core_clk skew 0.135 ns (slow), register clock 0.008 ns early on
       average (slow), 0.082 ns early at the port registers
     - ``make sp-small-checks``; sign-off ``clocks``
   * - static IR drop per rail
     - 3%
     - 0.101% at 72.7 mW
     - sign-off ``ir``, ``power``
   * - power grid
     - the released widths, pitch and offsets
     - six strap classes as in release 1.6
     - ``make sp-small-checks`` (``checks/grid_straps.py``)
   * - routing on Metal1 to Metal5, DRC, LVS, antennas
     - none
     - 0 violations, clean
     - sign-off ``routing``, ``drc``, ``lvs``, ``antenna``
   * - routed netlist equal to revision B's RTL
     - proved
     - EQUIVALENT with scan_en at 0
     - ``make sp-small-checks``; sign-off ``equiv``, ``rtl``
   * - mutants, coverage
     - 85% and 70% of the control; 90%
     - 28 of 30 with 3 proven equivalent, and 20 of 20; 100% lines,
       98.5% branches
     - sign-off ``mutants``, ``coverage``

The RTL is revision B's as ``make eco-source`` writes it, so its bench runs,
locked checkers, mutants and coverage are revision B's, and sign-off ran
them again on this configuration.


ECO E, scan outputs held low outside test
-----------------------------------------

.. image:: layout_g160e.png
   :width: 480

Figures of ECO E come from sign-off runs ``build/eco_e/signoff`` (ECO
revision, configuration ``signoff/slsc_eco_e.toml``) and
``build/g160e/signoff`` (ECO C, ``signoff/slsc_160e.toml``) of the changed
layouts, ECO stage of commit 090de20, recorded in ``runs/eco_e.rst``, and
``signoff run --release`` passes on both (``build/release/eco_e``,
``build/release/g160e``). The plan is in the specification, section ECO E,
scan outputs held low outside test. The picture (``make
doc/layout_g160e.png``) marks ECO C's line: the spares of the change in
red, the spares left in grey, and each changed net as lines from its first
pin. ``doc/layout_eco_e.png`` is the same map of the ECO revision's line.

.. list-table::
   :header-rows: 1
   :widths: 26 18 20 20 16

   * - Target
     - Limit
     - ECO revision's line
     - ECO C's line
     - Source
   * - scan_out after reset
     - no output unknown
     - every ``scan_out`` held low by ``test_mode``; the check passes, and
       still refuses release 1.0's netlist
     - the same, against release 1.2's netlist
     - ``make eco-e-checks``, ``make g160e-checks``
   * - cells changed
     - at most 300; none on ECO C's line
     - 9 added (8 ``sg13g2_and2_1``, 1 ``sg13g2_buf_2``), none removed,
       resized or moved
     - 0, 0, 0 and 0
     - sign-off ``goals``; ``make eco-e-masks``, ``make g160e-masks``
   * - mask layers
     - Metal1 to Metal5 and Via1 to Via4 on ECO C's line
     - every layer (new cells)
     - Metal1 to Metal5 and Via1 to Via4 differ from release 1.2's GDS,
       every other layer is unchanged
     - ``make g160e-masks``
   * - pins, pin order, outline, placement, clock tree, TopMetal1, TopVia1
     - the starting release's
     - unchanged; pin order as release 1.0's page
     - unchanged; pin order as release 1.0's page
     - sign-off ``frozen``; ``checks/pin_order.py``
   * - power grid
     - unchanged
     - 58,638 shapes of the two supply nets unchanged
     - 58,638 shapes unchanged
     - ``checks/grid_unchanged.py``
   * - setup, slow corner, both modes
     - at least 0 ns, within 5 ps of the start
     - +0.6187 ns (start +0.6187)
     - +0.1225 ns (start +0.1225)
     - sign-off ``slack``
   * - hold, fast corner
     - at least 0 ns, within 5 ps of the start
     - +0.0313 ns (start +0.0315)
     - +0.0738 ns (start +0.0738)
     - sign-off ``slack``
   * - scan outputs in shift mode
     - at least 0 ns
     - setup +29.81 ns, hold +0.289 ns or more
     - setup +28.86 ns, hold +0.335 ns or more
     - ``make eco-e-shift``, ``make g160e-shift``
   * - pixel rate, latency
     - 32 cycles, 64 cycles
     - 32, 64
     - 32, 64
     - bench run ``workload``
   * - scan chains
     - the starting lengths
     - 31, 600 x 3, 601 x 2, 600, 598
     - 32, 600, 600, 601, 600, 600, 601, 600
     - scan shift and floorplan checks
   * - gate on ``scan_en`` in place of ``test_mode``
     - refused
     - refused by the scan shift check, the gate found by structure
     - refused
     - fixtures in ``make eco-e-checks``, ``make g160e-fixtures``
   * - spares
     - free spares only; none listed twice
     - none placed
     - 23 used (8 AND, 7 buffers, 8 inverters), 465 of 504 left; ECO C's
       ``spare_g32_and0`` refused by the stage
     - ``make g160e-checks``, ``make g160e-fixtures``;
       ``doc/spare_cells_eco_e.rst``
   * - clock trees
     - reg_clk within 0.15 ns of core_clk
     - +0.081 / -0.049 ns slow / fast; core_clk skew 0.222 / 0.141 ns
     - +0.056 / -0.059 ns; core_clk skew 0.146 / 0.140 ns
     - clock check
   * - utilization (plan)
     - as the start
     - 44.13% (44%)
     - 44.53% (44%)
     - floorplan check
   * - routed netlist equal to the RTL
     - proved
     - EQUIVALENT against the ECO revision's RTL, ``scan_out`` removed on
       both sides
     - EQUIVALENT against ECO C's RTL
     - ``make eco-e-equiv``, ``make g160e-equiv``; sign-off ``equiv``,
       ``rtl``
   * - static IR drop per rail; power
     - 3%
     - 0.12% at 95.22 mW (start 95.23)
     - 0.11% at 115.99 mW (start 115.98)
     - sign-off ``ir``, ``power``
   * - routing, DRC, LVS, antennas
     - none
     - 0 violations, clean
     - 0 violations, clean
     - sign-off ``routing``, ``drc``, ``lvs``, ``antenna``

Both RTL revisions are the released ones, so their bench runs, mutants and
coverage are those of the ECO revision and ECO C, and sign-off ran them
again on each configuration.


ECO F, core reset taken in on core_clk edges
--------------------------------------------

.. image:: layout_eco_f.png
   :width: 480

ECO F is the stage ``eco/eco_f.tcl`` (commit 231107c) on the released
layout of each configuration, with the patched RTL of ``eco/f_reset.patch``
or ``eco/f_reset_d.patch``, recorded in ``runs/eco_f.rst``. The plan is in
the specification, section ECO F, core reset taken in on core_clk edges.
Each run below is ``build/eco_f/LINE/signoff`` of the configuration file
named, made at commit 56f570d, and gives SIGNOFF PASS with 32 checks passed,
but for the smaller outline, which gives SIGNOFF OPEN because its equiv
leaves one register undecided (see Open items). The picture (``make
doc/layout_eco_f.png``) marks the base's 24 new cells in red and their nets
as lines from a first pin.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Configuration (file)
     - Setup slow, ns (released)
     - Hold fast, ns (released)
     - Power, mW (released)
     - Cells changed (goal)
     - ``tready`` gate path, ns
   * - base (``slsc``)
     - +0.651 (+1.068)
     - +0.032 (+0.032)
     - 95.09 (95.08)
     - 24 (300)
     - +0.544
   * - ECO revision (``slsc_eco``)
     - +0.621 (+0.619)
     - +0.032 (+0.032)
     - 95.23 (95.23)
     - 328 with ECOs A and B (600)
     - +0.543
   * - speed grade (``slsc_160``)
     - +0.117 (+0.117)
     - +0.074 (+0.074)
     - 115.95 (115.95)
     - 24
     - +0.396
   * - ECO C (``slsc_160c``)
     - +0.1225 (+0.1225)
     - +0.0738 (+0.0738)
     - 115.98 (115.98)
     - 31 with ECO C (300)
     - +0.395
   * - area-reduced derivative (``slsc_compact``)
     - +0.216 (+0.520)
     - +0.056 (+0.056)
     - 93.26 (93.26)
     - 24
     - +0.085
   * - ECO D (``slsc_compact_d``)
     - +0.216 (+0.520)
     - +0.056 (+0.056)
     - 93.27 (93.27)
     - 24 with ECO D (300)
     - +0.084
   * - low-power derivative (``slsc_sp``)
     - +0.564 (+0.564)
     - +0.083 (+0.083)
     - 72.65 (72.65)
     - 24
     - +1.681
   * - smaller outline (``slsc_sp_small``)
     - +0.429 (+0.429)
     - +0.059 (+0.059)
     - 72.73 (72.73)
     - 24
     - +1.466
   * - ECO E on the ECO revision (``slsc_eco_e``)
     - +0.621 (+0.619)
     - +0.031 (+0.031)
     - 95.22 (95.22)
     - 33 with ECO E (300)
     - +0.542
   * - ECO E on ECO C (``slsc_160e``)
     - +0.1225 (+0.1225)
     - +0.0738 (+0.0738)
     - 115.99 (115.99)
     - 24 with ECO E (300)
     - +0.393

The cells changed count against the frozen start of each configuration
file, so they add ECO F's 24 cells to the ECO before it where the file
already judged one; the speed grade and the derivatives compare pins with
another release and have no such count, and ``make eco-f-checks-LINE``
finds 24 added and none removed, resized or moved on every line. The
``tready`` gate path is the stage's own timing of the reset's path from the
second plain stage to ``s_chan_tready`` (slow corner), which sets the
base's and the derivative's setup figures. Pins, pin order, outline,
placement, clock trees and the power grid stay as released, and sign-off's
area, IR drop, routing, DRC, LVS and antenna figures are the released ones
to within the added cells.

Own checks of each line (``make eco-f-checks-LINE``), all passing on all
ten: the layout comparison, pin order, scan shift with the start's chain
lengths, the four-state reset check on the patched RTL and its synthesis
and on the routed netlist (on the six lines whose scan outputs are gated;
the other four stand in ``make reset-x-routed``), the reset hold check,
which also refuses every starting netlist, clock trees, floorplan, power
grid unchanged, spares and equivalence with the patched RTL (EQUIVALENT,
registers free). The stage's reset path report finds no clear arc to an
``m_pix`` port on any line. The bench's stream check and every other run
pass on the patched RTL of every revision, and each revision's mutants and
coverage pass sign-off.


Open items
----------

With ECO F nine configurations give SIGNOFF PASS and the smaller outline
SIGNOFF OPEN, with equiv its only open check; what stays open is listed
here by configuration, with its record.

Open on every configuration with ECO F (``runs/eco_f.rst``):

- From power-up the pixel outputs hold their start value until the third
  core edge of the first reset, since the pixel register resets
  synchronously, so the chip takes no pixel before that edge (integration
  notes, ECO F).
- A core reset takes effect only while ``core_clk`` runs.
- In the smaller outline sign-off's equiv leaves the next state of
  ``g_lane[6].u_lane.new_product[8]`` undecided at its SAT conflict limit,
  against the patched RTL's fresh synthesis, and proves every output and
  every other register. The row stands in ``signoff/pending`` as a tool
  limit (``slsc_sp_small:equiv:registers``); the own equivalence check
  proves the routed netlist EQUIVALENT to the patched RTL, and sign-off's
  rtl check passes.
- The clear arcs from the input unit's flops to ``s_chan_tready`` miss the
  port budget by up to 2.56 ns when timed; the reset hold check proves
  that they cannot move the port, and sign-off does not time clear arcs.
- The reset's path to ``s_chan_tready`` now sets the setup margin of the
  base (+0.651 ns, from +1.068) and of the area-reduced derivative and ECO
  D (+0.216 ns, from +0.520), and the port's clock-to-output time grows by
  0.50 to 0.61 ns on those lines (integration notes, ECO F).
- The release stages stay in every layout with their scan path and drive
  nothing else.
- The locked ``core_reset`` case of the low-power derivative meets no
  waiting write-back with ECO F's later reset, so its lane checkers run the
  project's own case (``tests/cases/sp_f``) in its place. That case's
  resets at each step of a row take effect at steps 2 to 35, not 0 and 1.
- ECO D's before and after tables of touched paths (``make
  compact-d-report``) and ECO C's (``make g160c-report-signoff``) read the
  released layouts' sign-off runs, which make signoff no longer writes, so
  their figures stay those of releases 1.4 and 1.2.

Open on the released configurations:

- ECO A's rounding took 1.85 to 2.10 ns of the align stage against 1.5 ns
  planned, leaving 0.57 ns. ECO B needs three flops, not one
  (``runs/eco_b.rst``).
- Hold is the thin margin of the 133 MHz revisions (+32 ps).
- The speed grade's setup margin lies on the lag weight paths (reciprocal
  to weight multiply). Its utilization is held within a point of the plan,
  not half a point, because the spares and repair at the shorter period
  fill the fixed outline further.
- Case analysis holds ``scan_en`` in both modes of the 133 MHz revisions,
  so its tree is not timed. On the base it reaches its last sink in 10.5 ns
  with 0.27 ns of slew margin at the slow corner, within a 40 ns shift
  (``runs/scan_enable.rst``).
- Sign-off leaves out the kit's extra and density DRC rules, because they
  take over an hour on this die. Run once on every released GDS, both
  derivatives' and ECO D's, they find only density rules (the chip provides
  fill and TopMetal2) and markers inside the kit's memories
  (``runs/drc_full.rst``).
- Two mutants survive sign-off's draw on the base and one on the ECO
  revision and the speed grade, and ECO C keeps the ECO revision's control
  mutant. No port can see them, and bound testbench checkers outside
  sign-off catch both (``make check-assertions``, ``runs/mutants.rst``).
- No test drives the align stage's saturation at +65535, because the ports
  cannot reach it (design review, E4).
- The flow's RC script times Via1 to Via4 at a tenth of the LEF's
  resistance, so the flows of releases 1.0 and 1.1 read hold up to 44 ps
  better than sign-off. ECO C's stage and views use the LEF's values, and
  the stage meets sign-off within 4 ps. Release 1.2's views of the other
  three configurations read ``core_clk``'s insertion 54 to 102 ps early,
  and release 1.3 re-extracts them (``runs/views_lef_vias.rst``).

ECO C misses two targets, which stand in ``signoff/pending`` as the
project's own rows with their figures. The list also holds the same reset
miss of the base, the ECO revision and the speed grade, each under its own
key, and the smaller outline's equiv row (above).

- Metal-only change (``eco_c_metal_only``). The lag units' spare groups
  stand at each unit's mean place, and the nearest spare OR gate stood 114
  to 528 um from each rounding net. A rounding gate there costs the align
  stage up to 0.9 ns of its 0.37 to 0.50 ns, so the seven rounding gates
  are new cells and the base layers change. The specification (section ECO
  C on the speed grade, Limit of the spares) sets the next spare plan.
- Reset on the routed netlist (``eco_c_reset_x_routed``). Six scan chains
  end on a data register without reset, whose value shows at ``scan_out``
  until it first loads, so the check fails on the routed netlists of
  release 1.1 and ECO C alike (``runs/eco_c.rst``). The base and the ECO
  revision have the same fault (``base_reset_x_routed``,
  ``eco_reset_x_routed``, and ``g160_reset_x_routed`` for the speed
  grade; ``make reset-x-routed``). The four ship as they are, and ECO E
  closes the fault on the latest stepping of each line
  (``runs/eco_e.rst``).

Open on the derivative:

- The setup margin lies on ring 1's read data, and the hold margin at the
  channel stream's beat registers, just above the flow's hold margin of
  0.05 ns.
- Global routing leaves 547 tracks over the router's adjusted capacity
  along the hub's floor, every such edge with free tracks, and lower layer
  adjustments did not remove them. Detailed routing ends clean. The
  floorplan was chosen on routed results as well, because global-route
  figures move by hundreds of tracks between runs with small changes
  (``runs/compact_floorplans.rst``).
- The align stages' valid, first and last flags are placed 68 to 109 um
  from the nearest spare OR and AND-OR, which stand within 11 um of the
  stage registers' mean.
- ``core_clk``'s tree, of buffers of drive 2 and up, is about 0.2 ns longer
  than the released ones.

Open on the low-power derivative (revision B, release 1.6; run record
``runs/sp_power_recovery.rst``):

- Closed since release 1.5: charged cycle by cycle the derivative takes
  82.92 mW, under 86 mW (92.37 mW before), and sign-off reads 72.65 mW
  (``make sp-power-table``, which now fails above 86 mW on either reading).
  Hold at sign-off is +0.083 ns, above the flow's 0.05 ns margin.
- The pair ring saved 2.5 mW of the 4.0 mW estimated: all five entries'
  data pins follow the adder's sums every cycle, which the Liberty charges
  whether or not an entry is clocked. Gating each entry's data was not
  tried.
- Power recovery after setup repair raised the power by 0.25 mW on this
  design and is not used.
- ``A_DIN`` follows the adder between writes (1.9 mW of sign-off's figure);
  holding it would move writes and was left out (design review, P2).
- Sign-off's mutant draw leaves two survivors outside the new logic that
  change no output: lane 2's ``next_active`` stuck at 1, as in release 1.5,
  and the scheduler's ``sum_valid`` without its reset, which the reset
  pipeline clears at the first edge of every reset (``runs/mutants.rst``).

Open on ECO D:

- Two nets that gained a load stand at the fanout limit of 8 after the
  change: the pair buffer's row tag enable and the core reset branch of
  the pixel unit's stage. A later change that needs either must take
  another branch.
- The pair buffer's stage takes its core reset from a branch 231 um away,
  the nearest with a free load.
- Two tie-low nets of groups g10 and g11 are left with no load, since every
  input they held now carries a pixel gate.
- The ECO D RTL keeps the ECO revision's surviving control mutant. One
  hand-written mutant of the new logic (the gate reading bit 14 for the
  sign) passed the first cases and is caught now that the truncation case
  sends pixels of 0x4000 and more with ``clamp`` set
  (``runs/mutants.rst``).

Open on the low-power derivative in the smaller outline (release 1.7; run
records ``runs/sp_small_floorplans.rst`` and ``runs/sp_small_signoff.rst``):

- Revision B's open items hold here too, since the RTL is revision B's:
  the pair ring's data pins, ``A_DIN`` between writes and the two mutant
  survivors.
- Setup is +0.429 ns and hold +0.059 ns at sign-off, against +0.564 ns
  and +0.083 ns in release 1.6. The worst setup path ends on lane 0's
  ``A_DIN``, behind 1.39 ns of hold delay cells.
- Plan 1, with a spine 27 um wider, has 4.5% less wire and was not signed
  off.
- The strap check leaves out of the pitch a TopMetal1 line made of
  abutting pieces, which the grid script adds beside the memories (VDD at
  x 15.32 and 1226 um), so a moved strap built that way would pass it.
  Vias and the Metal1 rails are not checked.
- The floorplan check walks a chain through at most 16 buffers or
  inverters between two scan flops; it read a real chain of plan 2 as cut
  at its earlier limit of 8.


Own checks
----------

``make signoff`` runs, for each configuration in turn, ECO F's stage, the
patched RTL's synthesis, the views, sign-off, the own checks of the
released layout and then those of the ECO F layout (``make
eco-f-signoff-LINE``). Every own check passes but the reset check on four
routed netlists. The release rebuilds' output is in ``runs/release.rst``.

CI runs sign-off's early checks (``signoff run --early``) on every level
whose limits are locked, and a FAIL or ERROR fails the check that runs them.
The base (``ci-flow``), the low-power derivative (``ci-early-sp``) and the
smaller outline (``ci-flow-sp-small``) are judged on the placed DEFs that CI
builds. The speed grade (``ci-early-g160``) and the area-reduced derivative
(``ci-early-compact``) are not placed in CI, so they are judged on their
synthesized netlists, before the scan chains are stitched. Every level gives
SIGNOFF PARTIAL with its sdc, constrained and exceptions checks passed.
``.ci/run`` from a clean clone of commit 6d31462 passed all 22 checks in 19
minutes 45 seconds beside the release 1.8 rebuild and two full DRC decks,
at a load of about 28 on 15 cores. The new targets took 52 s (speed grade,
synthesis included), 41 s (area-reduced derivative, synthesis included) and
29 s (low-power derivative, after its placement). On the idle machine,
``.ci/run`` from a clean clone of commit f463fde passed the same 22 checks
in 12 minutes 12 seconds, and from commit a4326e7, with ECO F's sources and
the low-power derivative's own reset case, in 14 minutes 35 seconds. An
earlier run under load (commit 4a8a846) failed two: the ECO D function
check, whose mutant run could not start a script ("Text file busy"), and
the lane checkers, which still ran the locked reset case.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Check
     - Scope
   * - scan shift
     - all eight chains of each routed netlist
   * - four-state reset
     - the RTL and the synthesized netlist of each configuration, and the
       routed netlists of both derivatives, ECO D and both ECO E lines. It
       fails on the routed netlists of the base, the ECO revision, the speed
       grade and ECO C (``make reset-x-routed``), because six scan chains
       end on a data register without reset (``runs/eco_c.rst``), and each
       is listed in ``signoff/pending``.
   * - reset hold
     - each ECO F netlist by three-valued logic in the core reset: the
       plain stages at 0, every other register unknown, and
       ``s_chan_tready``, the pixel and status D pins and the status gate's
       enable at their reset values; each starting netlist must fail it
   * - reset paths
     - the ECO F stage of each line times the reset's paths to
       ``s_chan_tready`` and the pixel D pins, and finds no clear arc to an
       ``m_pix`` port
   * - floorplan and scan targets
     - each routed design
   * - clock trees
     - reg_clk within 0.15 ns of core_clk at both corners, and the speed
       grade's memory clock lead
   * - ECO cell counts
     - ECO A, ECO B, ECO C, ECO D and ECO F on every configuration
   * - equivalence
     - each routed netlist against its RTL
   * - pin order
     - every abstract
   * - hand-off SDC
     - stand-alone, for each configuration
   * - spare gates
     - the speed grade, ECO C, both derivatives and ECO D (used and left)
   * - power grid unchanged
     - ECO C and ECO D
   * - mask layers against the layout before the change
     - ECO C and ECO D
   * - clamp staging
     - the ECO D lines case on three wrong RTL copies
   * - bank port
     - the low-power derivative's own bank checker on its twelve runs, and
       on two wrong lane copies, which it must refuse
   * - bank pins
     - setup and hold of every bank pin group of the low-power derivative
       on sign-off's extraction
   * - power readings
     - sign-off's macro rule reproduced on both derivatives, and the
       cycle-accurate reading
   * - supply straps
     - the low-power derivative in the smaller outline against release
       1.6's widths, pitch and offsets
   * - strip under the notch
     - the low-power derivative in the smaller outline, on the placed and
       routed design

Release rebuilds
----------------

Every release was rebuilt by ``make signoff`` from a clean clone, on a
machine of 15 cores and 48 GiB with the flow's default of eight threads.
The runs are recorded in ``runs/release.rst``.

.. list-table::
   :header-rows: 1
   :widths: 9 10 10 11 36 24

   * - Release
     - Commit
     - Rebuilt from
     - Time
     - Result
     - Changed after the rebuild
   * - 1.0
     - 09255f2
     - 1870df9
     - 24 min 39 s
     - both 133 MHz revisions signed off with every own check, no other load
     - documents, run records
   * - 1.1
     - a0ecc1a
     - 21221b4
     - 33 min 42 s
     - all three configurations signed off with every own check, release
       1.0's two layouts and timing views byte for byte, ``signoff run
       --release`` passes on the speed grade
     - documents, run records, the make rule of the speed grade's picture
   * - 1.2
     - e9ac910
     - ca8f672
     - 53 min 40 s
     - all four signed off with every own check, beside two runs of the full
       DRC deck, the layouts and timing views of releases 1.0 and 1.1 byte
       for byte, ``signoff run --release`` passes on ECO C
     - documents, run records, reports, the picture of the change, the full
       DRC target
   * - 1.3
     - 590051c
     - 9f2430b
     - 58 min 28 s
     - all five signed off with every own check, beside the kit's whole DRC
       deck on the derivative, the layouts of releases 1.0 to 1.2 byte for
       byte, ``signoff run --release`` passes on the derivative
     - documents, run records, the tools page
   * - 1.4
     - 2208da1
     - 6262a1f
     - 58 min 30 s
     - all six signed off with every own check, beside the end of the
       kit's whole DRC deck on ECO D and a CI run, the layouts of releases
       1.0 to 1.3 byte for byte, ``signoff run --release`` passes on ECO D
     - documents, run records
   * - 1.5
     - 4eb1bb2
     - a07d272
     - 72 min 6 s
     - all seven signed off with every own check, beside the full DRC deck
       on the low-power derivative and a CI run, the layouts of releases
       1.0 to 1.4 byte for byte, ``signoff run --release`` passes on the
       low-power derivative
     - documents, run records
   * - 1.6
     - 0330255
     - 4ca861a
     - 92 min 30 s
     - all seven signed off with every own check, beside the full DRC deck
       on revision B, a CI run and ``--release``, the layouts of releases
       1.0 to 1.4 byte for byte, ``signoff run --release`` passes on the
       low-power derivative's revision B
     - documents, run records
   * - 1.7
     - 9eebb1c
     - 1a658e6
     - 104 min 31 s
     - all eight signed off with every own check, beside a CI run and the
       end of the full DRC deck on the smaller outline, the layouts of
       releases 1.0 to 1.4 and 1.6 byte for byte, ``signoff run --release``
       passes on the smaller outline
     - documents, run records, the tools page
   * - 1.8
     - 1c7dda3
     - bcae221
     - 130 min 5 s
     - all ten signed off with every own check, beside a CI run and the end
       of the full DRC deck on both ECO E layouts, the layouts of releases
       1.0 to 1.4, 1.6 and 1.7 byte for byte, ``signoff run --release``
       passes on both ECO E lines
     - documents, run records, the full DRC record

Release 1.0's design, flow and views are those that the rebuild of commit
1870df9 and the release runs signed off.

A clean ``make signoff`` of commit aca5cd7 on another 15-core machine
repeated every figure of the base and the ECO revision in 44 minutes.
Sign-off's checks take the machine's cores as they find them, so the time
follows the machine's load as well as the thread count.

Make targets
------------

``make signoff`` rebuilds every configuration with ECO F, signs each off and
runs its own checks, in the order of the table. The targets of a single configuration are
these (times on eight threads):

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Configuration
     - Layout
     - Own checks and reports
   * - base
     - ``make layout`` (about three minutes), ``make place`` (through
       placement alone)
     - ``make check-floorplan``
   * - ECO revision
     - ``make eco-ab`` (both ECOs as scripts), ``make eco-source`` (patched
       sources)
     - ``make eco-compare``, ``make eco-equiv``
   * - 160 MHz speed grade
     - ``make g160-layout`` (about eight minutes)
     - ``make g160-checks``, ``make g160-plan-paths`` and ``make
       g160-paths`` (the ECO layout and the grade's by path class at
       6.25 ns)
   * - ECO C on the speed grade
     - ``make g160c-eco`` (about a minute), ``make g160c-spares-only``
       (spares-only trial)
     - ``make g160c-checks``, ``make g160c-report-signoff``, ``make
       g160c-hold`` and ``make g160c-paths`` (timing before and after),
       ``make g160c-masks`` (changed mask layers)
   * - area-reduced derivative
     - ``make compact-layout`` (about six minutes), ``make compact-trials``
       (four floorplans to global route)
     - ``make compact-signoff`` (views, sign-off and ``make
       compact-checks``), ``make compact-hold``, ``make
       compact-spare-list``, ``make compact-pin-order``
   * - ECO D on the derivative
     - ``make compact-d-eco`` (about half a minute)
     - ``make compact-d-signoff`` (views, sign-off, ``make
       compact-d-checks`` and ``make compact-d-report``), ``make
       compact-d-masks`` (cells and mask layers), ``make
       compact-d-spare-list``
   * - low-power derivative
     - ``make sp-layout`` (about seven minutes), ``make sp-trials`` (three
       floorplans to global route)
     - ``make sp-signoff`` (views, sign-off, ``make sp-checks``, ``make
       sp-bank-pins`` and ``make sp-power-table``), ``make
       sp-spare-list``, ``make sp-pin-order``, ``make
       check-sp-assertions``
   * - low-power derivative in the smaller outline
     - ``make sp-small-layout`` (about a minute), ``make sp-small-trials``
       (two floorplans to the route stage, with their table)
     - ``make sp-small-signoff`` (views, sign-off, ``make sp-small-checks``,
       ``make sp-small-bank-pins`` and ``make sp-small-power-table``),
       ``make sp-small-pin-order``, ``make ci-flow-sp-small``
   * - ECO E on the ECO revision
     - ``make eco-e`` (about ten seconds)
     - ``make eco-e-signoff`` (views, sign-off and ``make eco-e-checks``),
       ``make eco-e-masks`` (cells changed), ``make eco-e-shift`` (shift
       mode before and after), ``make doc/layout_eco_e.png``
   * - ECO E on ECO C
     - ``make g160e-eco`` (about ten seconds)
     - ``make g160e-signoff`` (views, sign-off, ``make g160e-checks`` and
       ``make g160e-fixtures``), ``make g160e-masks`` (cells and mask
       layers), ``make g160e-shift``, ``make g160e-spare-list``, ``make
       doc/layout_g160e.png``
   * - ECO F on every configuration
     - ``make eco-f`` (all ten, about 15 seconds each), ``make eco-f-LINE``
       (LINE one of ``base``, ``eco``, ``g160``, ``g160c``, ``compact``,
       ``compact_d``, ``sp``, ``sp_small``, ``eco_e``, ``g160e``), ``make
       eco-f-synth-LINE`` (the patched RTL, for sign-off)
     - ``make eco-f-signoff-LINE`` (views, sign-off, the released layout's
       checks and ``make eco-f-checks-LINE``), ``make
       doc/layout_eco_f.png``

``make handoff`` builds the views of both 133 MHz revisions for the chip
top (GDS, LEF, Liberty and SPEF at each corner, netlist, SDC), and ``make
handoff-g160``, ``make handoff-g160c``, ``make handoff-compact`` and
``make handoff-compact_d``, ``make handoff-sp`` and ``make
handoff-sp_small``, ``make handoff-eco_e`` and ``make handoff-g160e``
those of the other configurations. ``make views`` copies their timing views into
``views/``, and ``make views-compare`` compares the committed timing views
with those of release 1.2 (commit e9ac910). ``make drc-full-base``, ``make
drc-full-eco``, ``make drc-full-g160``, ``make drc-full-g160c``, ``make
drc-full-compact``, ``make drc-full-compact_d``, ``make drc-full-sp``,
``make drc-full-sp_small``, ``make drc-full-eco_e`` and ``make
drc-full-g160e`` run the kit's whole DRC deck, extra and density rules
included, outside sign-off. ``make reset-x-routed`` runs the four-state
reset check on the four routed netlists that ship with ungated scan
outputs, and fails. ``python3 model/gen_cases.py`` (with
``--revision eco``, ``eco_c``, ``eco_d`` or ``sp`` for the later
revisions)
regenerates the bench's cases from the reference model.

RTL freeze
----------

The RTL is frozen at commit 08fc238. The last RTL changes before the
freeze, each with its reason:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Commit
     - Change
     - Reason
   * - 2bc26b0
     - LANES set to 7
     - first synthesis, 37,692 cells against 41,352 at 8 lanes
       (``runs/first_synthesis.rst``)
   * - 231b14e
     - ``frame_error`` stays set when a framing error meets a
       write-one-to-clear at the accepting edge or the edge after
     - bench run ``framing`` failed on that race
   * - 08fc238
     - each lane's operand selects moved into ``slsc_operand_select``
     - global-route overflow of 14,549 tracks at the lane channel mouths
       (``runs/first_placement.rst``)
