Speed grade timing at 6.25 ns
=============================

The speed grade lays the ECO revision out afresh at a 6.25 ns core clock
in release 1.0's outline and pins. Eight layouts were taken to routing,
each changing what the one before showed to be the cause of its worst
paths. Every layout ran the whole flow (about seven minutes on eight
threads), and each was judged by sign-off's slack, clocks and electrical
checks (``signoff run signoff/slsc_160.toml --only slack,clocks,electrical``)
and by the path classes of ``flow/report_paths.tcl`` on sign-off's slow
extraction.

Starting point
--------------

``make g160-plan-paths`` times the ECO revision's routed layout at 6.25 ns
on sign-off's slow extraction of it (``build/eco/flow/signoff``). The
classes that miss and their causes are tabled in the specification (160
MHz speed grade, Timing plan). The worst are the align stage (-0.649 ns,
ECO A's added cells), ring read data (-0.204 ns, 144 endpoints) and the
lag weight (-0.198 ns)::

    ring read data    -0.204  -10.229  144  256  u_window.g_prefetch[0].odd_word[59]$_DFF_P_/D <- u_window.u_ring1.u_macro/A_DOUT[59]
    bank read data    -0.061   -0.858   25  168  g_lane[1].u_lane.old_sum[16]$_DFF_P_/D <- g_lane[1].u_lane.u_bank.u_macro/A_DOUT[16]

On that layout the ring's clock pin arrives 1.931 ns after the edge at the
port and the capturing flop 1.716 ns, so the tree gives the read path
0.215 ns less than the period, and the read arc (5.493 ns) with the scan
flop's setup (0.354 ns) leaves no room for the wire.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 6 40 18 18 18

   * - Run
     - Change
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Worst path
   * - 1
     - the ECO revision's RTL synthesized at 6.25 ns, no setup reserves,
       133 MHz floorplan and flow
     - -0.096
     - +0.065
     - bank read data (32 endpoints miss)
   * - 2
     - memory clock pins 0.35 ns ahead of the registers; design repair
       after setup repair on global routes; scan enable tree repaired with
       the enable free
     - +0.031
     - +0.003
     - ring 1 read data; hold from the row register to a lane's select
   * - 3
     - ring read data captured in strips along the rings' pin edges; hold
       on the chain hops repaired with the enable free
     - +0.088
     - -0.009
     - lag weight; hold at ``s_axil_rdata`` in shift mode
   * - 4
     - hold margin of repair 0.1 ns
     - -0.018
     - +0.007
     - lag weight; hold at ``s_axil_rdata`` in shift mode
   * - 5
     - closure on extracted wires (setup 0.1 ns, hold 0.05 ns above zero);
       0.1 ns hold reserve at the register interface's outputs
     - +0.073
     - +0.037
     - lag weight
   * - 6
     - 36 groups of spare gates (504 cells)
     - +0.011
     - +0.075
     - lag weight
   * - 7
     - closure aims 0.2 ns above zero setup
     - +0.097
     - +0.075
     - lag weight
   * - 8
     - 0.5 um Metal1 blockage round the memories
     - +0.117
     - +0.074
     - lag weight

Run 1 also failed sign-off's electrical check: setup repair on global
routes left 3.19 ns slews on the core reset's nets (limit 2.51 ns), and
with ``scan_en`` timed in shift mode two buffers of its tree drove 363 and
310 fF (limit 300 fF). Design repair after that setup repair, and a design
repair of the tree with the enable free, cleared both from run 2 on.

The memory clock lead (run 2) and the read strips (run 3) were the fixes
for the read data. By class on sign-off's slow extraction:

.. list-table::
   :header-rows: 1

   * - Class, worst slack (ns)
     - Run 2
     - Run 3
     - Run 5
     - Run 7
     - Run 8
   * - ring read data
     - +0.027
     - +0.124
     - +0.173
     - +0.154
     - +0.149
   * - bank read data
     - +0.212
     - +0.212
     - +0.220
     - +0.192
     - +0.189
   * - lag weight (reciprocal to weight multiply)
     - +0.091
     - +0.086
     - +0.072
     - +0.096
     - +0.116
   * - other registers
     - +0.195
     - +0.160
     - +0.154
     - +0.184
     - +0.177
   * - ports
     - +0.268
     - +0.172
     - +0.220
     - +0.208
     - +0.206
   * - lag align stage
     - above +0.5
     - +0.493
     - above +0.5
     - +0.366
     - +0.367

The strips moved ring 1's capture flops from as far as 500 um above the
macro (x 610 to 1788 um, y 843 to 1334 um in run 2) to its pin edge. The
memory clock check of run 8 gives leads of 0.29 to 0.45 ns at the slow
corner and 0.10 to 0.18 ns at the fast corner.

Hold
----

Sign-off reads hold at the fast corner on the minimum extraction (0.88
times the nominal capacitance), the flow on the nominal one, so sign-off
came 50 to 70 ps below the flow on short paths. In run 3 the outputs of
the register interface missed in shift mode, where they are timed against
``scan_clk``'s mean arrival, which the ``core_clk`` registers set, while
functional mode times them against ``reg_clk``'s::

    fail output_hold/shift/fast_1p32V_m40C: -0.009021 ns (at least 0), u_reg_if.read_value[3]$_SDFFE_PP0P_/Q to s_axil_rdata[3]

A repair margin of 0.1 ns everywhere (run 4) bought 16 ps there and cost
0.1 ns of setup. The flow times functional mode only (a shift mode read into its
timer beside it did not reproduce sign-off's references), so run 5
keeps a 0.1 ns hold reserve on those outputs in the flow's own constraints
(``constraints/reserve_g160.sdc``), which sign-off never reads, and closes
on extracted wires. Hold then stood at +0.037 ns and, from run 6 on, at
+0.075 ns.

Run 7 passed sign-off's timing but not its DRC: the closure's reroute
laid a 38 um Metal1 wire 0.2 um along bank 4's edge, where rule M1.e asks
0.22 um beside the memory's wide Metal1. A 0.5 um Metal1 blockage round
every memory (run 8) keeps the router off that strip, where no cell stands.

Not checked
-----------

Runs were judged after routing rather than at placement, because the
whole flow takes seven minutes. Runs 1 to 7 were not run through the whole
sign-off. The closing figures are in ``runs/g160_signoff.rst``.
