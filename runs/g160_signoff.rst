Speed grade sign-off
====================

The closing layout of the 160 MHz speed grade (run 8 of
``runs/g160_timing.rst``, flow of commit 6656dbc, configuration
``signoff/slsc_160.toml`` of commit 92b42f7) was signed off whole in
``build/g160/flow/signoff``::

    SIGNOFF PASS slsc_160: 31 passed; not applicable: levels, faults, record
    figures: ... power_mw=115.95 period_ns=6.25 setup_slack_ns=0.11733 hold_slack_ns=0.074027 ...

The run took 9 minutes 25 seconds on this machine (15 cores) beside other
jobs, and wrote the grade's rows of ``runs/signoff.csv`` (``--record``).

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Figure
   * - setup slack, slow / typical / fast, func
     - +0.117 / +1.305 / +1.923 ns
   * - hold slack, fast / typical / slow, func and shift
     - +0.074 / +0.171 / +0.300 ns
   * - setup slack, shift, slow
     - +20.98 ns
   * - mean clock arrival at the port registers, core_clk / reg_clk
     - 2.101 / 2.072 ns slow, 1.331 / 1.290 typical, 0.887 / 0.868 fast
   * - clock skew, largest clock slew at a register
     - 0.147 ns, 130 ps
   * - cells synthesized, placed (fill excluded), spares among them
     - 37,953, 46,647, 504
   * - standard-cell area, utilization of the L core (own check)
     - 671,624 um2, 44.53%
   * - power on the full-rate workload at 6.25 ns, typical corner
     - 115.9 mW (macros 52.2, sequential 30.4, combinational 21.3,
       clock 12.0)
   * - static IR drop, worst rail
     - 0.11% (1.37 mV)
   * - router, DRC and antenna violations
     - 0, 0, 0
   * - equivalence of the routed netlist with the RTL
     - sign-off ``rtl``: outputs, clocks, resets, macro inputs and all but
       477 of 15,475 compare points proved, those 477 on 64 random runs of
       20,000 cycles; ``make g160-checks``: proved in full with scan_en at 0
   * - bench, mutants, coverage on the ECO revision's RTL
     - 32 cycles a pixel, latency 64; 30 of 30 and 19 of 20; 100% lines,
       98.3% branches

Power rises from the ECO revision's 95.2 mW at 7.518 ns by 22%, about the
ratio of the clock rates (1.20), with 504 spare cells and 742 more
repair and clock cells on top.

Hold at the fast corner
-----------------------

Ten worst register endpoints at the fast corner on sign-off's own
extraction (``make g160-report-hold``); the worst of all endpoints,
+0.074 ns, is an output port of the register interface in shift mode:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ns)
   * - ``u_input.g_beat[2].word[28]``
     - 0.080
   * - ``u_rows.new_row[113]``
     - 0.086
   * - ``u_input.g_beat[2].word[25]``
     - 0.086
   * - ``u_rows.new_row[119]``
     - 0.087
   * - ``u_rows.new_row[111]``
     - 0.088
   * - ``u_input.g_beat[2].word[18]``
     - 0.088
   * - ``u_input.g_beat[2].word[12]``
     - 0.089
   * - ``u_input.g_beat[2].word[37]``
     - 0.090
   * - ``u_rows.new_row[121]``
     - 0.090
   * - ``u_rows.new_row[108]``
     - 0.090

The align sum registers keep 0.392 ns, the status flags 0.531 ns and the
register file 0.092 ns.

Scan enable
-----------

Shift mode times ``scan_en`` as an input on ``scan_clk`` (8.0 ns budget).
Its tree, repaired in the flow with the enable free, reaches 4,294 scan
mux and clock gate enables (``make g160-scan-enable``, sign-off's
extraction):

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion delay min / mean / max (ns)
     - Setup slack (ns)
     - Hold slack (ns)
     - Least slew margin (ns)
   * - slow
     - 0.807 / 4.285 / 9.646
     - +20.98
     - +0.728
     - 0.763
   * - typical
     - 0.497 / 2.575 / 5.640
     - +25.44
     - +0.452
     - 1.458
   * - fast
     - 0.318 / 1.608 / 3.387
     - +27.95
     - +0.252
     - 1.877

Against the 133 MHz base's tree (10.54 ns at most and 0.27 ns of slew
margin at the slow corner, ``runs/scan_enable.rst``) the latest sink comes
0.9 ns sooner and the slowest branch keeps nearly three times the slew
margin.

Own checks
----------

``make g160-checks`` on the same layout::

    PIN ORDER CHECK PASS
    SCAN SHIFT PASS: 8 chains, lengths 31 600 600 600 600 600 600 600
    RESET X PASS: rtl, 13 outputs known from reg_clk edge 4 of the reset to cycle 32 after release
    RESET X PASS: synthesized netlist, 13 outputs known from reg_clk edge 4 of the reset to cycle 32 after release
    pass: slow memory clock pins lead core_clk's registers by 0.292 to 0.445 ns (set 0.35, bounds 0.25 to 0.50)
    pass: fast memory clock pins lead core_clk's registers by 0.102 to 0.184 ns (set 0.35, bounds 0.00 to 0.50)
    CLOCK CHECK PASS
    pass: utilization 44.53% of the L core (plan 44.0% within 1.0; cells 671624 um2, macros 860227 um2)
    FLOORPLAN CHECK PASS
    SPARES CHECK PASS

The spares check refused its bad copy (one spare removed, one output
joined), as it must. The pin order check compares the grade's abstract
with release 1.0's committed pin order.

Not checked
-----------

The kit's extra DRC rules and density rules were not run, as for release
1.0. The floorplan check holds the grade's utilization within a point of
the plan's 44%, where the 133 MHz revisions are held within half a point,
because the spares and the repair at the shorter period take about 0.5
points in the fixed outline.
