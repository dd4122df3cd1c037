Derivative sign-off
===================

The routed layout of the area-reduced derivative (floorplan 4 of
``runs/compact_floorplans.rst``, flow and settings of commit 30ca253,
configuration ``signoff/slsc_compact.toml``) was signed off whole in
``build/compact/signoff``, with ``--record``::

    SIGNOFF PASS slsc_compact: 31 passed; not applicable: levels, faults, record
    figures: ... die_area_um2=3.3538e+06 ... power_mw=93.257 period_ns=7.518 setup_slack_ns=0.52021 hold_slack_ns=0.056166 ...

``signoff run --release`` passed on the same layout in
``build/release/compact``. The whole flow from ECO C's netlist to the GDS
takes about six minutes on eight threads here, and a sign-off about eight.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Figure
   * - setup slack, slow / typical / fast, func
     - +0.520 / +1.728 / +2.167 ns
   * - worst setup path
     - ring 1's read data to ``u_window.g_prefetch[1].odd_word[34]``
   * - hold slack, fast / typical / slow, func
     - +0.057 / +0.120 / +0.222 ns
   * - hold slack, fast, shift
     - +0.056 ns (``s_chan_tdata[56]`` into ``u_input.g_beat[3]``)
   * - setup slack, shift, slow
     - +24.46 ns (``scan_en`` to a lag unit's clock gate)
   * - port register clock skew, core_clk / reg_clk, slow
     - 0.102 / 0.006 ns (limit 0.5)
   * - cells synthesized, routed (fill excluded), spares among them
     - 37,373, 45,213, 466
   * - standard-cell area, utilization of the L core (own check)
     - 658,834 um2, 55.42%
   * - power on the full-rate workload, typical corner
     - 93.3 mW (clock 7.5, sequential 25.3, combinational 17.0)
   * - static IR drop, worst rail
     - 0.13% (1.59 mV)
   * - router, DRC, LVS and antenna violations
     - 0
   * - equivalence with ECO C's RTL
     - sign-off ``rtl``: outputs, clocks, resets, macro inputs and all but
       477 of 15,484 compare points proved, those 477 on 64 random runs of
       20,000 cycles; ``make compact-checks``: proved in full with scan_en
       at 0

Own checks
----------

``make compact-checks`` on the same layout::

    PIN ORDER CHECK PASS
    SCAN SHIFT PASS: 8 chains, lengths 34 608 608 608 608 608 608 604
    RESET X PASS: rtl, 13 outputs known from reg_clk edge 4 of the reset to cycle 32 after release
    RESET X PASS: synthesized netlist, 13 outputs known from reg_clk edge 4 of the reset to cycle 32 after release
    CLOCK CHECK PASS
    RESET X PASS: derivative's routed netlist, 13 outputs known from reg_clk edge 4 of the reset to cycle 32 after release
    FLOORPLAN CHECK PASS
    Verdict: EQUIVALENT (exit 0)
    SPARES CHECK PASS

The clock check reads ``core_clk``'s skew at 0.213 ns (slow) and 0.114 ns
(fast), and ``reg_clk``'s mean insertion 0.081 and 0.118 ns ahead of
``core_clk``'s. The fixtures of the spare, scan, pin order and floorplan
checks fail on their bad inputs as they should: a tie net with a ninth
load and a spare flop at a chain's end, a scan output gate on ``scan_en``,
two exchanged west pins, and the derivative's layout under the released
settings (utilization 55.42% against a plan of 44.0% within 0.5).

Hold at the fast corner
-----------------------

Ten worst register endpoints on sign-off's extraction beside the flow's
own, which now extracts with the technology LEF's via resistance (``make
compact-hold``)::

    hold endpoint, fast corner (ns)                           signoff     flow
    u_input.g_beat\[3\].word\[56\]$_DFF_P_                      0.057    0.059
    u_reg_if.read_ready$_SDFF_PP0_                              0.067    0.064
    u_reg_if._212_                                              0.067    0.067
    u_reg_if.write_ready$_SDFF_PP0_                             0.067    0.067
    u_input.g_beat\[1\].word\[1\]$_DFF_P_                       0.071    0.079
    u_input.g_beat\[0\].word\[55\]$_DFF_P_                      0.072    0.078
    u_input.g_beat\[0\].word\[63\]$_DFF_P_                      0.074    0.078
    u_input.g_beat\[2\].word\[61\]$_DFF_P_                      0.074    0.079
    u_input.g_beat\[3\].word\[1\]$_DFF_P_                       0.074    0.081
    u_input.g_beat\[2\].word\[20\]$_DFF_P_                      0.075    0.084

The readings agree within 9 ps, and the flow reads no endpoint better than
sign-off by more than that, where the released flows read up to 44 ps
optimistic. The margins of 0.05 ns at repair and closure were kept, and the
worst endpoints sit just above them.

Spares
------

Every lag unit's align stage has an OR and an AND-OR spare within 3 to
11 um of its registers' mean; the registers farthest from a spare of each
kind are 68 to 109 um from one, mostly the stage's valid, first and last
flags, which placement puts apart from the sums (``doc/spare_cells_compact.rst``).
The align stages keep +0.994 to +1.560 ns of setup slack on sign-off's slow
extraction (``make compact-routed-report``).

Not checked here: the kit's full DRC deck, extra and density rules
included, which sign-off leaves out at this size, is run once on the GDS
and recorded in ``runs/drc_full.rst``.
