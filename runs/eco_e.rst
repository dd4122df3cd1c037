ECO E, scan outputs held low outside test
=========================================

ECO E gates every ``scan_out`` port with ``test_mode`` on the ECO revision
(release 1.0, new cells in fill, ``make eco-e``) and on ECO C (release
1.2, spare cells in the metal layers, ``make g160e-eco``), flow commit
090de20. Both lines signed off at the first route of their final stage.

Fault before the change
-----------------------

``make reset-x-routed`` runs the four-state reset check on the routed
netlists that ship with ungated scan outputs. All four fail alike:

::

    reset released at 112.8 ns
    unknown: scan_out in 72 samples, first at 52.6 ns
    RESET X FAIL: base routed netlist, 1 of 13 outputs unknown from reset on, exit 1
    reset check failed on: base eco g160 g160c

The chains of the ECO revision end on ``u_reg_if.lines_active[6]``,
``g_lane[6].u_lane.product_line[2]``, ``u_recip.history[6][11]``,
``g_lane[3].u_lane.departing_product[14]``, two ``delay_sum`` registers of
the pair buffer, ``u_input.g_beat[2].word[19]`` and
``u_window.g_prefetch[1].even_word[5]``. ECO C's end on the register
block's ``status_clear[1]``, two lane registers, ``u_lag2.scale_weight[1]``,
``u_pair_buffer.energy_step[4]``, a ``delay_sum`` register, an input beat
word and a prefetch word. Each is found by the stage from the port buffer
of its ``scan_out``.

ECO revision: new cells
-----------------------

Nine cells were placed in fill beside the port buffers, the farthest 2.6 um
from its target, and 18 nets were routed with no antenna repair and no
router marker:

::

    eco: test_mode has 5 loads before the change
    eco: 9 cells placed, 9 fill cells taken out, largest move from the target 2.6 um
    eco: 18 nets to route
    eco: route 1, 0 antenna violations
    cells_added 9
    added sg13g2_and2_1 8
    added sg13g2_buf_2 1
    setup_wns_slow_ns 0.572
    hold_wns_fast_ns 0.038

The five loads of ``test_mode`` count the port and the antenna diode. The
layout comparison finds 9 cells added and none removed, resized or moved
(``make eco-e-masks``), and the power grid's 58,638 shapes are unchanged.

ECO C: spares
-------------

The first trial gave each gate the free buffer of its own group as its
``test_mode`` node, and let every gate drive its port buffer. The shift
report showed the gates far from the west edge driving 0.10 to 0.12 pF,
with output slews of 0.648 to 0.741 ns at the slow corner, over sign-off's
0.595 ns. The stage now buffers a gate farther than 700 um from its port
with the nearest free ``sg13g2_buf_2``, and a group whose buffer is taken
gives an inverter pair as the node. That second trial is the layout signed
off:

::

    eco: 35 free and2, 33 free buf_2 and 72 free inv_1 spares
    eco: spare_g33_and0         scan_out_held0               304.1 um from its port buffer
    eco: spare_g00_and0         scan_out_held1               936.4 um from its port buffer
    eco: spare_g00_buf0         scan_out_far1                948.9 um from its port buffer
    ...
    eco: spare_g12_buf0 take test_mode from root
    eco: spare_g33_buf0 take test_mode from root
    eco: spare_g14_inv0 and spare_g14_inv1 take test_mode from 5
    eco: 52 nets to route
    eco: route 1, 0 antenna violations
    cells_added 0

``make g160e-masks`` finds no cell added, removed, resized or moved, and
only the allowed layers changed against release 1.2's GDS:

::

    changed 0 of at most 0
    LAYOUT COMPARE PASS
    GDS LAYERS PASS: differing layers all allowed: Metal1.drawing, Metal2.drawing, Via1.drawing,
    Via2.drawing, Metal3.drawing, Via3.drawing, Metal4.drawing, Via4.drawing, Metal5.drawing

``make g160e-fixtures`` shows the pool rule at work. Offered ECO C's
``spare_g32_and0`` for chain 0, the stage stops with ``spare_g32_and0 is
not a free spare: A is on u_reg_if.truncate_write``, and the spare check
refuses the same spare listed for both changes. The spare check passes on
ECO C's and ECO E's lists merged.

Checks after
------------

Both lines pass their own checks (``make eco-e-checks``, ``make
g160e-checks``). The scan chains keep their lengths (31, 600, 600, 600,
601, 601, 600, 598 on the ECO revision, and 32, 600, 600, 601, 600, 600,
601, 600 on ECO C), and the gate moved to ``scan_en`` is refused:

::

    RESET X PASS: ECO E on ECO C routed netlist, 13 outputs known from reg_clk edge 4 of the reset to cycle 32 after release
    RESET X FAIL: ECO E on ECO C's starting netlist, 1 of 13 outputs unknown from reset on, exit 1
    SCAN SHIFT PASS: 8 chains, lengths 32 600 600 601 600 600 601 600
    fail: chain 0: sg13g2_and2_1 spare_g33_and0 before scan_out[0] ands sg13g2_sdfrbpq_1
    u_reg_if.status_clear[1]$_SDFF_PP1_, scan_en, not the chain with test_mode
    Verdict: EQUIVALENT (both lines, scan_out removed on both sides)

Pin order, clock trees, floorplan and grid pass on both. Sign-off:

::

    SIGNOFF PASS slsc_eco_e: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS slsc_160e: 31 passed; not applicable: levels, faults, record

Excerpts of both reports (``report.json``, ECO revision's line first):

::

    frozen      pins, pin_order, outline, placement, clock_tree, layer/TopMetal1, layer/TopVia1: 0 changes
    goals       eco_cells_changed 9 (at most 300); 0 (at most 300)
    electrical  port_buffers: 0 ports meet logic with no buffer or pad between
    slack       setup/func/slow_1p08V_125C 0.61869 ns, u_recip.current_exponent[1]$_DFF_P_/Q to u_lag5.align_sum[3]$_DFF_P_/D
                setup/func/slow_1p08V_125C 0.1225 ns, u_recip.g_lag[1].mantissa_i[12]$_DFF_P_/Q to u_lag1.weight[15]$_DFF_P_/D
                hold/func/fast_1p32V_m40C 0.031343 ns, u_input.g_beat[1].word[59]$_DFF_P_/Q to u_sched.lane_step[0][1]$_DFF_PN0_/SCD
                hold/func/fast_1p32V_m40C 0.073764 ns, g_lane[1].u_lane.departing_product[1]$_DFF_P_/Q to g_lane[1].u_lane.select_index[0]
    rtl         compared only with scan_en = 0, test_mode = 0; outputs not compared: scan_out[0] to scan_out[7]

The first sign-off of the ECO revision's line failed on ``rebuilt`` and
``record``, because its views were not yet written to ``views/eco_e`` and
the sign-off table had no row for it. Both were added and the run repeated
with ``--record``.

Before and after
----------------

Sign-off's figures, with the scan outputs' shift slack from ``make
eco-e-shift`` and ``make g160e-shift``:

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - Figure
     - ECO revision
     - ECO E on it
     - ECO C
     - ECO E on it
   * - four-state reset, routed netlist
     - fails (72 samples)
     - passes
     - fails (72 samples)
     - passes
   * - cells added, removed, resized, moved
     - 304, 0, 0, 0 (ECO A and B)
     - 9, 0, 0, 0
     - 7, 0, 0, 0
     - 0, 0, 0, 0
   * - mask layers changed
     - all
     - all
     - all
     - Metal1 to Metal5, Via1 to Via4
   * - setup, slow corner (ns)
     - +0.6187
     - +0.6187
     - +0.1225
     - +0.1225
   * - hold, fast corner (ns)
     - +0.0315
     - +0.0313
     - +0.0738
     - +0.0738
   * - scan output setup in shift, slow (ns)
     - +29.90 to +30.42
     - +29.81 to +30.30
     - +29.32 to +30.52
     - +28.86 to +30.13
   * - scan output hold in shift, fast (ns)
     - +0.264 to +0.441
     - +0.289 to +0.464
     - +0.174 to +0.590
     - +0.335 to +0.708
   * - power (mW)
     - 95.227
     - 95.223
     - 115.981
     - 115.986
   * - wire length (um)
     - 3,706,430
     - 3,706,628
     - 3,549,376
     - 3,553,926
   * - IR drop
     - 0.116%
     - 0.116%
     - 0.1145%
     - 0.1145%
   * - spares left
     - none placed
     - none placed
     - 488 of 504
     - 465 of 504

Hold on the ECO revision's line moves by 0.16 ps, within the 5 ps allowed.
Power falls by 3 uW there, since the scan outputs are constant in
functional mode, and rises by 5 uW on ECO C with the longer wires. The
timed endpoints fall by 8 on each line, the eight scan outputs that
functional mode now holds at 0.

Not checked
-----------

Functional timing does not reach the change, so shift mode is the only
timing of the gates. Sign-off holds ``test_mode`` constant in both modes
and does not time the ``test_mode`` tree; its slews (worst 0.511 ns at
the slow corner) come from the stage's report with the case analysis
lifted. The kit's whole DRC deck on both GDS is recorded in the full DRC
record.
