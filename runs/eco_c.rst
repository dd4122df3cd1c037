ECO C on the speed grade
========================

ECO C (CTRL bit 4, rounding select) was made on release 1.1's routed layout
of the speed grade by the scripted stage ``make g160c-eco``, flow commit
ca8f672. The target was a change in the metal layers alone, from the
grade's 504 spare gates.

Net search
----------

The net search (``eco/find_nets.py --eco c``) simulates the grade's routed
netlist on 4,096 vectors per task. In lags 1, 2, 3, 4 and 6 one net carries
the inverted rounding bit, and forcing it high gives the base revision's
truncation on all 17 align bits. In lag 5 no single net does: synthesis
folded the bit into the shifter's last level, where one net carries it for
even shifts and another for odd ones, each also carrying bit 4 of the
shifted sum for the other parity. Forcing either net for all shifts left
align bit 0 wrong, and no other net of bit 0's cone, or pair of them,
forced to a constant beside the even-shift net gave truncation. Forcing
each net under its own parity does, on every vector.

Spares-only trial
-----------------

With spares at the rounding nets as well (``make g160c-spares-only``, all
16 other functions as in the final change), the stage placed nothing and
changed only Metal1 to Metal5, but the align stages missed:

::

    eco: spare_g10_or0          u_lag1.round_truncated          136.7 um from its target
    eco: spare_g04_or0          u_lag2.round_truncated          190.5 um from its target
    eco: spare_g29_or0          u_lag6.round_truncated          527.6 um from its target
    unit     stage    slow_ns   fast_ns
    u_lag2   align     -0.103     3.558
    u_lag5   align     -0.325     3.507
    u_lag6   align     -0.393     3.488

The rounding nets of lags 2, 5 and 6 lie along the south edge at x 1950 to
2010 um. The lag units' spare groups stand at the mean place of each unit,
around x 2200, and the nearest spare of any kind is g04's, 180 to 280 um
away. The rounding net's driver is a single-strength a22oi, and the detour
alone (0.06 to 0.07 pF a leg at 0.6 ns slew) costs 0.5 to 0.9 ns against
0.37 to 0.50 ns of stage slack. No assignment of the spares closes that, so
the metal-only target is missed, and the specification (section ECO C on
the speed grade, Limit of the spares) states what the next spare plan must
hold.

Change made
-----------

The register bit, its read, the two core stages and their buffers use 16
spares; the rounding gates are five new ``sg13g2_or2_1`` and two new
``sg13g2_a21o_1`` beside each net's driver, in 11 fill cells' place. Three
spare flops join chains 0, 6 and 3 through spare muxes on ``scan_en``:

::

    scan: spliced spare_g32_flop0 into chain 0 before u_reg_if.max_lag\[0\]$_SDFFE_PP0P_ through spare_g33_mux0
    scan: spliced spare_g13_flop0 into chain 6 before u_sched.row_max_lag\[0\]$_DFFE_PN0P_ through spare_g07_mux0
    scan: spliced spare_g23_flop0 into chain 3 before u_lag2.acc_mean\[4\]$_DFF_P_ through spare_g22_mux0
    eco: 7 cells placed, 11 fill cells taken out, largest move from the target 4.0 um
    eco: 70 nets to route
    eco: route 1, 0 antenna violations

Detailed routing ended with no violation. The incremental global route put
5 jumpers on 3 nets for antenna ratios, and no diode was added.

The stage routed 70 nets anew: the nets of the spares and new gates, the
loads moved off the rounding nets, and the tie nets that lost a load.
Sign-off's comparison with the grade counts 78 nets rerouted, the router
having moved a few neighbours as well. The wire grew by 8.1 mm, from
3,541,276 to 3,549,376 um, and the vias by 289 to 340,859.

Hold on sign-off's extraction
-----------------------------

The flow's RC script sets Via1 to Via4 to a tenth of the technology LEF's
resistance (2 against 20 ohm), and its extraction reads hold up to 44 ps
above sign-off's, which release 1.1 bridged with a flow-only reserve. The
ECO stage sets the LEF's values before it extracts, as sign-off's
extraction does, and its hold reading then meets sign-off's within 4 ps
(``make g160c-hold``):

::

    hold endpoint, fast corner (ns)                           signoff    stage     flow
    g_lane\[1\].u_lane.select_index\[0\]$_DFF_PN0_/SCD          0.074    0.073    0.112
    u_rows.departing_row\[222\]$_SDFF_PP0_/SCD                  0.076    0.075    0.097
    g_lane\[0\].u_lane.old_sum\[18\]$_DFF_P_/SCD                0.078    0.082    0.107
    u_rows.departing_row\[254\]$_SDFF_PP0_/SCD                  0.080    0.079    0.097
    g_lane\[2\].u_lane.product_first$_DFF_PN0_/SCD              0.080    0.078  > 0.124
    u_input.g_beat\[2\].word\[28\]$_DFF_P_/D                    0.081    0.080    0.091

No endpoint missed hold on either reading, so no hold cell was added. The
layout is the same with either via resistance; the views of ECO C carry the
LEF's. The grade's own flow still times on the RC script's values, since
releases 1.0 and 1.1 stay as they are.

Setup and hold by class
-----------------------

Setup by path class on sign-off's slow extraction (``make g160c-paths``,
against ``make g160-paths`` for the grade):

.. list-table::
   :header-rows: 1
   :widths: 30 15 15 40

   * - Class
     - Grade
     - ECO C
     - Worst path after
   * - lag weight
     - +0.116
     - +0.121
     - ``u_recip.g_lag[1].mantissa_i[12]`` to ``u_lag1.weight[15]``
   * - ring read data
     - +0.149
     - +0.148
     - ring 1 ``A_DOUT[49]`` to ``g_prefetch[1].odd_word[49]``
   * - other registers
     - +0.177
     - +0.182
     - ``u_lag2.acc_mean[0]`` to ``u_pixel.lag_sum[14]``
   * - bank read data
     - +0.189
     - +0.189
     - lane 5's bank ``A_DOUT[22]`` to ``old_sum[22]``
   * - ports
     - +0.206
     - +0.206
     - ``s_chan_tlast`` to ``u_input.line_full[0]``
   * - lag align stage
     - +0.367
     - +0.250
     - ``u_recip.current_exponent[1]`` to ``u_lag5.align_sum[8]``

Sign-off's worst hold is +0.0738 ns (grade +0.0740), a scan hop from
``g_lane[1].u_lane.departing_product[1]`` to the scan input of
``g_lane[1].u_lane.select_index[0]`` in both modes at the fast corner. The
worst output hold in shift mode is at ``m_pix_tdata[8]``, +0.143 ns (grade
+0.142); the register interface's outputs are above it in both.

Sign-off
--------

``signoff run signoff/slsc_160c.toml`` (commit ca8f672):

::

    PASS  frozen       8 of 8 items passed, 224 s
            note: clock_tree: frozen.except allows 3 changes
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed, 494 s
            note: not a full proof: 476 of 15484 compare points rest on 20000 random cycles
    figures: ... power_mw=115.98 period_ns=6.25 setup_slack_ns=0.1225 hold_slack_ns=0.07375 ... eco_cells_changed=7
    SIGNOFF PASS slsc_160c: 31 passed; not applicable: levels, faults, record

The equivalence check (``make g160c-equiv``) proves the routed netlist equal
to the ECO C RTL in full: ``Verdict: EQUIVALENT (exit 0)``.

Own checks
----------

``make g160c-checks``: pin order against release 1.0's page (325 pin
shapes), scan shift through every chain (lengths 32, 600, 600, 601, 600,
600, 601, 600, no wrong bit), four-state reset on the ECO C RTL and its
synthesized netlist, clock trees with the memories' advance at both
corners, floorplan, spares (16 used, 488 left tied), the power grid
(58,638 shapes unchanged) and equivalence all pass. ``make g160c-fixtures``
shows the new and changed checks refusing their bad inputs.

The four-state reset check fails on the routed netlist (``make
g160c-reset-x-routed``): ``scan_out`` is unknown for 72 samples from the
reset on, because six chains end on a data register without reset, whose
value shows at its scan output until it first loads. It fails the same way
on release 1.1's routed netlist, and is listed as a miss; ``scan_out``
carries no function outside shift mode.

Mask layers
-----------

``make g160c-masks`` compares the GDS with release 1.1's layer by layer:

::

    1/0      Activ.drawing                33          63  not allowed
    5/0      GatPoly.drawing              11          49  not allowed
    6/0      Cont.drawing                128         278  not allowed
    8/0      Metal1.drawing              132         248
    14/0     pSD.drawing                  22          36  not allowed
    31/0     NWell.drawing                11          18  not allowed
    50/0     Metal4.drawing               35         344
    67/0     Metal5.drawing               24         184
    GDS LAYERS FAIL: not allowed to differ: Activ.drawing, GatPoly.drawing, Cont.drawing, pSD.drawing, NWell.drawing, ...

Metal1 to Metal5 and Via1 to Via4 differ as well (the full table is in the
check's output); TopVia1 and TopMetal1 do not. The base layers differ only
at the seven new gates and the fill around them (29 cell instances).
