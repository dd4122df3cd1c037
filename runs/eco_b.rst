ECO B: saturation flag, and sign-off of both ECOs
=================================================

ECO B adds the sticky ``saturated`` flag, STATUS bit 1, set by a clip of
any lag accumulator and cleared by a write of one, with ``frame_error``'s
rules (``eco/b_saturation_flag.patch``). It was taken as a script on ECO
A's layout (``make eco-ab``: ``eco/eco_b.tcl``, 28 s on four threads).

Method
------

``acc_clip`` is no net of the netlist: synthesis folded it into the
saturation muxes in front of ``acc_mean``. The net finder found, in every
unit, a net for the positive clip and one for the negative clip (the first
inverted in five units) by simulating the accumulate cone against the sum
leaving the 21-bit range, and the flag logic ANDs their OR with
``term_valid``. In the register block, the read word decode of STATUS, the
read handshake and the second clear strobe's data came from the same
search; the strobe copies the two cells in front of ``status_clear``, fed
from write data bit 1.

Three flops are added, not the one of the plan's estimate. The write data
of a clear exists only in the accepting ``reg_clk`` cycle, so bit 1's
clear needs its own strobe flop (``u_reg_if.status_clear[1]``); the rule
that a clip at the accepting edge or the edge after wins needs a registered
copy of the set (``u_status.saturated_seen``); and the flag itself
(``u_status.saturated``).

.. list-table::
   :header-rows: 1

   * - Flop
     - Clock leaf (sinks after)
     - Scan chain (length after)
   * - ``u_status.saturated``
     - ``u_status_gate`` output (2 of 8)
     - 5, before ``frame_error`` (601)
   * - ``u_status.saturated_seen``
     - ``clknet_leaf_189_core_clk`` (8 of 8)
     - 4, before ``set_seen`` (601)
   * - ``u_reg_if.status_clear[1]``
     - ``clknet_leaf_2_reg_clk`` (4 of 8)
     - 0, before ``status_clear`` (31)

No tree buffer was added. The scan shift check passes through all eight
chains of the ECO netlist with the spliced flops, and refuses revision A's
netlist against ECO B's splices (``make eco-scan-shift``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - After ECO A
     - After ECO B
   * - cells added, removed, resized, moved (``make eco-compare``)
     - 
     - 28, 0, 0, 0 (3 scan flops, 5 buf_4, 20 gates; fill: 70 placed, 55
       taken out)
   * - setup slack, slow, flow's extraction x 1.12 (ns)
     - +0.572
     - +0.572
   * - hold slack, fast, flow's extraction x 0.88 (ns)
     - +0.039
     - +0.037
   * - accumulate stage setup slack, slow, per unit (ns)
     - 2.480, 2.408, 2.393, 2.401, 2.539, 2.314
     - 2.438, 2.399, 2.383, 2.406, 2.533, 2.230
   * - new paths, slow setup / fast hold (ns)
     - 
     - flag +1.244, seen flop +1.360, gate enable +1.327 / at least +0.178

Sign-off of both ECOs
---------------------

``signoff run signoff/slsc_eco.toml --record`` on the layout of both ECOs
(``build/eco/flow/signoff``, commit a8819e6 with the ECO scripts of commit
4fa5ed5, 9 minutes):

::

    PASS  frozen       8 of 8 items passed, 189 s
            note: clock_tree: frozen.except allows 3 changes
    PASS  slack        36 of 36 items passed, 115 s
    PASS  equiv        6 of 6 items passed, 118 s
    PASS  gatesim      22 of 22 items passed, 148 s
    figures: ... setup_slack_ns=0.6187 hold_slack_ns=0.031505 ... eco_cells_changed=304
    SIGNOFF PASS slsc_eco: 31 passed; not applicable: levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (final44)
     - Both ECOs
   * - setup slack, slow (ns)
     - +1.068 (ring 1 read)
     - +0.619 (``u_lag5`` align)
   * - hold slack, fast (ns)
     - +0.032
     - +0.032
   * - cells added, removed, resized, moved (sign-off ``frozen``)
     -
     - 304, 0, 0, 0 (655 nets rerouted)
   * - pins, pin order, outline, placement, clock tree, TopMetal1 and
       TopVia1
     -
     - unchanged
   * - routed cell area (um2), utilization of the L core
     - 654,151, 44.02%
     - 657,990, 44.13%
   * - power on the workload, static IR drop
     - 95.1 mW, 0.12%
     - 95.2 mW, 0.12%
   * - mutants, all and control; coverage, lines and branches
     - 29/30, 19/20; 100%, 98.8%
     - 30/30, 19/20; 100%, 98.3%

The branch left in the ECO revision's coverage is the align stage's
saturation arm, which rows cannot reach (specification, section Numeric
formats); the case generator checks the model's rule there. The
``select_active`` survivor of the base remains, caught by the bound
checkers (``make check-assertions``).
