Clock trees and equal insertion delays
======================================

First clock trees, on the placement of :doc:`place_congestion`, with both
corners loaded and the constraints read again after the tree. Figures are on
placement estimates unless they say otherwise.

The tree builder's own slew aim of 84 ps at the registers gave core_clk 1,802
buffers in 11 levels and 2.14 to 2.28 ns of latency, with most leaves
driving three or four sinks. A slew aim of 0.25 ns with buffers up to
sg13g2_buf_16 gave 1,143 buffers and 1.91 to 2.07 ns. An aim of 0.2 ns with
the builder's own choice of cells gave 1,351 buffers and 1.56 to 1.75 ns,
and was kept; sign-off reads a clock slew of 129 ps at the typical corner,
under its 150 ps. reg_clk's 30 flops took 11 buffers and 0.49 to 0.51 ns.

::

    [INFO CTS-0901]  Latency 1559.1 - 1748.5 ps, skew 189.4 ps, largest slew at a register 199.9 ps, wire 161361 um
    [INFO CTS-0901]  Latency 492.2 - 514.2 ps, skew 21.9 ps, largest slew at a register 122.3 ps, wire 1218 um

Both trees must have one insertion delay, so reg_clk is delayed at its root.
A chain of sg13g2_buf_2 that matched the slow corner left reg_clk 126 ps
early at the fast corner, since buffers scale between corners faster than
core_clk's wire-heavy tree. Delay cells (sg13g2_dlygate4sd1_1 and
sg13g2_dlygate4sd3_1) and buffers placed 200 and 400 um apart scaled alike.
The stage now adds buffers while the larger of the two corners' gaps
shrinks: 12 buffers. The table's trials ran on one placement; on the
placement of the final layout, whose notch pins moved 0.24 um, the same 12
buffers leave reg_clk 56 ps late at the slow corner and 102 ps early at the
fast.

.. list-table::
   :header-rows: 1

   * - Delay at reg_clk's root
     - Gap, slow (ns)
     - Gap, fast (ns)
   * - none
     - -1.16
     - -0.61
   * - 11 x sg13g2_buf_2, slow corner matched
     - -0.03
     - -0.13
   * - 12 x sg13g2_buf_2, larger gap smallest (kept)
     - +0.07
     - -0.08
   * - 2 x sg13g2_dlygate4sd3_1
     - +0.18
     - -0.04

The gap is reg_clk's mean arrival at its flops less core_clk's. On routed
wires the flow's extraction read the kept chain as 146 ps late at the slow
corner and 7 ps at the fast, and a step after detailed routing that took
one buffer out was tried. Sign-off's extraction read that layout the other
way, with reg_clk 67, 92 and 84 ps early at the slow, typical and fast
corners, so the step was dropped and the count stays that of the tree
stage. The memories' clock pins arrive within the spread of core_clk's flops
(1.61 to 1.67 ns against a mean of 1.70 ns, estimated), and the status flags'
leaves drive 7 and 2 of their 8 sinks.
