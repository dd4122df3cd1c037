ECO A: rounding in the lag units
================================

ECO A rounds each lag unit's aligned pair sum to nearest, ties up, and
holds it at +65535 at the top of the range (``eco/a_rounding.patch``). It
was taken as a script on the routed base of commit 8e17f89
(``make eco-a``: ``eco/eco_a.tcl`` on ``build/flow/final/slsc.odb``, in
24 s on four threads); nothing of the base was rebuilt.

Method
------

In each of the six units the existing shifter's outputs, which fed the 17
``align_sum`` registers, now feed an incrementer whose sum goes to the
registers. The rounding bit is ``read_sum[3 - shift]`` for a shift below 4.
The shift amount exists in the netlist only as the shifter's own select
nets, so ``eco/find_nets.py`` found them by simulating each candidate net
against the reference function (4,096 vectors, every exponent pair):
shift bits 0 and 1 in every unit, one of them only in inverted form in
``u_lag5``, and "shift of 4 or more" as the union of three or four nets.
A ``mux4`` picks the rounding bit; the incrementer carries in groups of
four (``nand4`` for each group, an ``a21oi`` or ``nor`` carry into each
group, ``xor2`` or ``xnor2`` per bit), and the saturation test holds the
increment off when the lower and upper halves are all ones with a clear
sign. New cells went into fill beside their loads, with every existing
cell locked; the touched nets were rerouted and the layout extracted.

The net finder was seen to fail on a bad input: given revision A's own
layout as the start, it stops because the align registers no longer take
the plain shift (``make eco-nets-fixture``).

Figures
-------

::

    added sg13g2_xnor2_1 48
    added sg13g2_xor2_1 48
    added sg13g2_and2_1 30
    added sg13g2_nand2_1 28
    ...
    changed 276 of at most 300
    LAYOUT COMPARE PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - After ECO A
   * - cells added, removed, resized, moved (``make eco-compare``)
     -
     - 276, 0, 0, 0 (fill: 589 placed, 466 taken out)
   * - setup slack, slow, flow's extraction x 1.12 (ns)
     - +1.003
     - +0.572
   * - hold slack, fast, flow's extraction x 0.88 (ns)
     - +0.039
     - +0.039
   * - align stage setup slack, slow, worst unit (ns)
     - +2.423 (``u_lag5``)
     - +0.572 (``u_lag5``)
   * - align stage setup slack, slow, per unit (ns)
     - 2.682, 2.785, 2.923, 2.771, 2.423, 2.840
     - 0.764, 0.683, 0.704, 0.807, 0.572, 0.822
   * - router, antenna violations
     - 0, 0
     - 0, 0
   * - equivalence with the patched RTL (``make eco-equiv``)
     -
     - proved; the base netlist against it is not equivalent

The rounding costs 1.85 to 2.10 ns of the align stage, more than the 1.5 ns
that the plan reserved for it. The worst path now runs from
``u_recip.current_exponent[1]`` through the shift select, the ``mux4``, the
group test and the saturation test to ``u_lag5.align_sum[3]``: five gates
of 0.3 to 0.55 ns each at the slow corner, with the shifter's weak output
cells loaded by the new gates. A saturation test built from ``read_sum``
and the low shift bits would save a level, but costs about 50 cells a unit
and breaks the 300-cell budget. The align stage keeps 0.57 ns, and the
block's setup slack in sign-off is +0.619 ns (run record of ECO B, which
signs off both ECOs together). The base's reserve check of
``make report-routed`` holds the base to the 1.5 ns and would fail on this
layout by design.
