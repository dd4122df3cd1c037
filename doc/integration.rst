Integration notes
=================

The SLSC engine is delivered as one hardened block, ``slsc``, for the chip
top. Its outline is an L: a 3:2 rectangle less its upper right corner,
which is left to the beamformer's output stage. This page lists what the
chip must provide and what it can rely on at the block's boundary.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value (um)
   * - core bounding box
     - 2560.32 x 1712.34
   * - notch, upper right corner of the core
     - 1020.00 x 680.40
   * - core to die margin
     - 10.08 in x, 11.34 in y, on every edge
   * - die bounding box
     - 2580.48 x 1735.02

These are the trial outline's figures. The outline that 44% utilization
gives is derived from the routed cell area when the RTL is frozen.

.. list-table::
   :header-rows: 1

   * - Port group
     - Edge
     - Span along the edge (core um)
     - Layer
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - west
     - 870 to 1010
     - Metal3
   * - ``core_clk``, ``core_rst_n``, ``reg_clk``, ``reg_rst_n``
     - west
     - 1030 to 1070
     - Metal3
   * - ``s_axil_*``
     - west
     - 1090 to 1700
     - Metal3
   * - ``s_chan_*``
     - inner vertical edge of the notch
     - 1050 to 1580
     - Metal3
   * - ``m_pix_*``
     - south
     - 1760 to 2520
     - Metal2

Within a group the pins are spread evenly in name order (dictionary order,
so ``s_chan_tdata[2]`` precedes ``s_chan_tdata[10]``), from the lower or
left end of the span.

Clocks and resets
-----------------

``core_clk`` (7.518 ns) and ``reg_clk`` (15.036 ns) must reach the block's
ports with coincident rising edges, within the clock uncertainty, with
``reg_clk`` rising on every other ``core_clk`` rise. The block is signed off
with this phase relation and times every path between the two clocks as
synchronous, with no synchronizer. The block balances its two trees to the
same insertion delay, so the chip must move both ports only together: a
skew between the ports is taken straight from the setup or hold margin of
the paths between the clocks.

.. list-table::
   :header-rows: 1

   * - Mean insertion delay to the registers (ns)
     - slow
     - typical
     - fast
   * - ``core_clk``
     - 1.651
     - 1.078
     - 0.745
   * - ``reg_clk``
     - 1.673
     - 1.042
     - 0.700

These are sign-off's figures for the routed block (run record of the first
route). The two trees differ by at most 45 ps at any corner, which the
block's own timing covers.

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain. A reset pulse must last at least two cycles
of its own clock. In test mode (``test_mode`` = 1) both synchronizers are
bypassed and the reset ports act directly.

Port timing
-----------

The block was signed off with these external delays, counted from the mean
clock arrival at the block's port registers, a ``sg13g2_buf_4`` driving
every input and 10 fF on every output.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (ns)
     - Output delay (ns)
   * - ``s_chan_*``
     - core_clk
     - 3.0
     - 3.0
   * - ``m_pix_*``
     - core_clk
     -
     - 3.8
   * - ``s_axil_*``
     - reg_clk
     - 7.5
     - 7.5

Power
-----

The block's supply pins are its TopMetal1 straps, which run north to south;
the chip joins them from TopMetal2. TopMetal2 belongs to the chip and the
block uses none of it. The block's own static IR drop is budgeted at 3% per
rail from its TopMetal1 pins, and the chip's grid drop adds to it. Sign-off
measured 0.10% (1.24 mV) at the typical corner and the full-rate workload's
power of 94 mW, of which the SRAMs take 43 mW.

Test
----

Eight scan chains run from ``scan_in[k]`` to ``scan_out[k]``: chain 0 holds
the ``reg_clk`` flops, chains 1 to 7 the ``core_clk`` flops in chains of
about equal length. Shift uses one 40 ns test clock on both clock ports with
``test_mode`` and ``scan_en`` at 1. Every clock gate is held open while
``scan_en`` is 1.
