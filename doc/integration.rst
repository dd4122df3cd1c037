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
   * - die bounding box
     - 2509.44 x 1672.86
   * - notch, upper right corner of the die
     - 1003.68 x 669.06 (inner corner at x 1505.76, y 1003.80 of the die)
   * - core to die margin
     - 10.08 in x, 10.50 in y, on every edge, notch edges included
   * - core bounding box
     - 2489.28 x 1651.86

The outline is frozen. Spans below are in core coordinates; add the
margins for the die's.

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
     - 1090 to 1640
     - Metal3
   * - ``s_chan_*``
     - inner vertical edge of the notch
     - 1000 to 1510
     - Metal3
   * - ``m_pix_*``
     - south
     - 1740 to 2460
     - Metal2

Within a group the pins are spread evenly in name order (dictionary order,
so ``s_chan_tdata[2]`` precedes ``s_chan_tdata[10]``), from the lower or
left end of the span.

The notch belongs to the beamformer's output stage, and the abstract
leaves it open on every layer. The channel stream pins lie on Metal3 at
the notch's inner vertical edge, but stop 0.24 um short of it, the Metal3
spacing, because the router treats the notch as an obstruction. The
neighbour's wires must therefore reach 0.24 um into the block's edge to
meet them, on Metal3, at the pin positions of the pin order. The block's
cells keep the core margin from the notch edges (10.08 um in x, 10.50 um
in y).

Clocks and resets
-----------------

``core_clk`` (7.518 ns) and ``reg_clk`` (15.036 ns) must reach the block's
ports with coincident rising edges, within the clock uncertainty, with
``reg_clk`` rising on every other ``core_clk`` rise. The block is signed off
with this phase relation and times every path between the two clocks as
synchronous, with no synchronizer. The block balances its two trees to
nearly the same insertion delay, so the chip must move both ports only
together: a skew between the ports is taken straight from the setup or
hold margin of the paths between the clocks.

.. list-table::
   :header-rows: 1

   * - Mean insertion delay to the port registers (ns)
     - slow
     - typical
     - fast
   * - ``core_clk``
     - 1.876
     - 1.225
     - 0.845
   * - ``reg_clk``
     - 1.828
     - 1.137
     - 0.759

These are sign-off's figures for the closing layout (run record of the
closing layout), taken over the registers at each clock's ports, against
which the chip's port budgets count. Over all registers the layout's own
extraction gives 1.737 and 0.819 ns for ``core_clk`` and 1.818 and 0.770
ns for ``reg_clk`` at the slow and fast corners. The two trees differ by at
most 88 ps at any corner, which the block's own timing covers.

Each reset port may be asserted and released at any time, and a two-stage
synchronizer of its own domain takes both edges in, so the block's outputs
change only just after a clock edge of their domain and a reset takes
effect only while its clock runs. A reset pulse must last at least two
cycles of its own clock. In test mode (``test_mode`` = 1) both
synchronizers are bypassed and the reset ports act directly.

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
measured 0.12% (1.39 mV) on VDD and 0.09% on VSS at the typical corner and
the full-rate workload's power of 95 mW, of which the SRAMs take 43 mW.

Test
----

Eight scan chains run from ``scan_in[k]`` to ``scan_out[k]``: chain 0 holds
the ``reg_clk`` flops, chains 1 to 7 the ``core_clk`` flops in chains of
about equal length. Shift uses one 40 ns test clock on both clock ports with
``test_mode`` and ``scan_en`` at 1. Every clock gate is held open while
``scan_en`` is 1.

In the base, the ECO revision, the speed grade and ECO C, each
``scan_out[k]`` is driven by its chain's last register. Six chains end on a
data register without reset, so those outputs are unknown from reset until
that register first loads a known value (``make reset-x-routed`` shows it
on all four). The chip should not sample ``scan_out`` outside test on
those layouts. The derivatives and ECO E hold every ``scan_out`` low while
``test_mode`` is 0 (sections Area-reduced derivative and ECO E).

Revisions
---------

The ECO revision differs from the base in function only where the two ECOs
say: the lag units round their aligned pair sums to nearest, so some pixel
values differ by one least significant bit or more, and STATUS bit 1 is the
``saturated`` flag (see the interface). Outline, pins, power grid, clock
trees and every base cell stay as they are.

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - ECO revision
   * - scan chain lengths, chains 0 to 7
     - 30, 600, 600, 600, 600, 600, 600, 598
     - 31, 600, 600, 600, 601, 601, 600, 598
   * - standard cells, routed (fill excluded)
     - 45,097
     - 45,401
   * - setup slack, slow corner (sign-off)
     - +1.068 ns
     - +0.619 ns
   * - port register insertion delay, core_clk and reg_clk, slow
     - 1.876, 1.828 ns
     - 1.878, 1.831 ns
   * - power on the full-rate workload
     - 95.1 mW
     - 95.2 mW

Speed grade
-----------

The 160 MHz speed grade has the ECO revision's function, outline, pins and
pin order, so the chip can take it in that revision's place, but its
layout is new on all layers. What differs for the chip:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - ECO revision
     - Speed grade
   * - ``core_clk`` / ``reg_clk`` period
     - 7.518 / 15.036 ns
     - 6.25 / 12.5 ns
   * - pixel rate at 32 cycles a pixel
     - 4.16 Mpixel/s
     - 5.0 Mpixel/s
   * - port register insertion delay, core_clk and reg_clk, slow
     - 1.878, 1.831 ns
     - 2.101, 2.072 ns
   * - typical, fast
     - 1.227, 1.138 ns; 0.846, 0.760 ns
     - 1.331, 1.290 ns; 0.887, 0.868 ns
   * - power on the full-rate workload
     - 95.2 mW
     - 115.9 mW
   * - static IR drop, worst rail
     - 0.12%
     - 0.11%
   * - scan chain lengths, chains 0 to 7
     - 31, 600, 600, 600, 601, 601, 600, 598
     - 31, 600, 600, 600, 600, 600, 600, 600
   * - spare gates
     - none
     - 504 cells in 36 groups (``doc/spare_cells.rst``)

The port budgets are the same in nanoseconds (3.0 ns on the channel
stream, 3.8 ns on the pixel stream, 7.5 ns on the register interface), so
the chip keeps the same time outside each port and the block's side gets
3.25, 2.45 and 5.0 ns of the shorter cycles. The memories' clock pins
lead the block's registers by about 0.35 ns at the slow corner; this is
inside the block and does not show at the ports, but the timing views give ``core_clk`` a minimum
insertion delay of 1.513 ns (slow) against a maximum of 2.054 ns for that
reason. In shift mode ``scan_en`` is timed as a scan input on the test
clock (8.0 ns before the edge, 0 ns after), so the tester must hold it
steady across each shift edge like ``scan_in``.

Spare gates are tied low through tie cells of their own and their outputs
are open. A metal-only fix joins a spare's inputs and output to the nets
it needs and leaves the tie cell on the rest.

ECO C
-----

ECO C adds CTRL bit 4, ``truncate`` (read/write with ``wstrb[0]``, reset 0),
to the speed grade. Software that leaves the bit at 0 sees the speed
grade's pixels; at 1 the align stage truncates and the pixels are the base
revision's. A row takes the bit at its start (:doc:`specification`,
section ECO C revision). Outline, pins, pin order, clock tree and power
grid are the speed grade's. What the chip must change:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Speed grade (release 1.1)
     - ECO C
   * - CTRL bit 4
     - reserved, reads 0
     - ``truncate``
   * - mask layers that differ from release 1.1's GDS
     - none
     - Activ, GatPoly, Cont, pSD, NWell, Metal1 to Metal5, Via1 to Via4
   * - mask layers unchanged
     - all
     - TopVia1, TopMetal1, and every layer the block does not draw
   * - scan chain lengths, chains 0 to 7
     - 31, 600, 600, 600, 600, 600, 600, 600
     - 32, 600, 600, 601, 600, 600, 601, 600
   * - port register insertion delay, core_clk and reg_clk, slow
     - 2.101, 2.072 ns
     - 2.103, 2.067 ns
   * - typical, fast
     - 1.331, 1.290 ns; 0.887, 0.868 ns
     - 1.333, 1.287 ns; 0.888, 0.867 ns
   * - power on the full-rate workload
     - 115.9 mW
     - 116.0 mW
   * - spare gates left
     - 504
     - 488 (``doc/spare_cells_eco_c.rst``)

The base layers change because seven gates are new cells beside the lag
units' rounding nets, where no spare lay near enough. The scan chains take
the three new flops in the middle of chains 0, 3 and 6, so a tester's
patterns for the speed grade must be regenerated for those chains; the
chains' ends and their ports are unchanged.

ECO C's timing views are extracted with the technology LEF's via
resistance, as sign-off extracts. Release 1.2's views of the speed grade
took the flow's value, a tenth of it, so they read ``core_clk``'s insertion
about 0.08 ns early (minimum and maximum 1.438 and 1.980 ns at the slow
corner, against 1.515 and 2.055 ns in ECO C's views for the same tree).
Release 1.3 extracts the speed grade's views with the LEF's values as well,
and they give 1.513 and 2.054 ns (section Hand-off views).

Area-reduced derivative
-----------------------

The derivative is the ECO C revision's function (rounding to nearest, the
saturation flag and CTRL bit 4 ``truncate``) at the 133 MHz clocks of
release 1.0, in an outline of four fifths of the released area for the
chip's next stepping. Registers, ports and protocols are ECO C's. Against
release 1.2 the chip sees the following changes.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Releases 1.0 to 1.2
     - Derivative
   * - die bounding box (um)
     - 2509.44 x 1672.86
     - 2243.04 x 1495.20
   * - notch, upper right corner of the die (um)
     - 1003.68 x 669.06, inner corner at x 1505.76, y 1003.80
     - 897.12 x 597.24, inner corner at x 1345.92, y 897.96
   * - core to die margin (um)
     - 10.08 in x, 10.50 in y
     - the same
   * - core_clk / reg_clk
     - 7.518 / 15.036 ns (ECO C: 6.25 / 12.5 ns)
     - 7.518 / 15.036 ns
   * - pins
     - ``doc/pin_order.rst``
     - the same pins on the same edges in the same order, at the
       positions of ``doc/pin_order_compact.rst``
   * - scan chain lengths, chains 0 to 7
     - 30, 600, 600, 600, 600, 600, 600, 598 (base; ECO C 32, 600, 600,
       601, 600, 600, 601, 600)
     - 34, 608, 608, 608, 608, 608, 608, 604, spare flops included
   * - ``scan_out`` after reset
     - unknown until the chain's last register loads
     - low while ``test_mode`` is 0
   * - timing views
     - ``views/base/``, ``views/eco/``, ``views/g160/``, ``views/g160c/``
     - ``views/compact/``

.. list-table:: Pin spans of the derivative
   :header-rows: 1

   * - Port group
     - Edge
     - Span along the edge (core um)
     - Layer
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - west
     - 985 to 1065
     - Metal3
   * - ``core_clk``, ``core_rst_n``, ``reg_clk``, ``reg_rst_n``
     - west
     - 1075 to 1105
     - Metal3
   * - ``s_axil_*``
     - west
     - 1115 to 1460
     - Metal3
   * - ``s_chan_*``
     - inner vertical edge of the notch
     - 895 to 1320
     - Metal3
   * - ``m_pix_*``
     - south
     - 1760 to 2200
     - Metal2

The channel pins stop 0.24 um short of the notch edge, as in the released
revisions. The supply pins are TopMetal1 straps at the released pitch
(a pair every 75.6 um), over the smaller core.

The timing views of the derivative (sign-off run ``build/compact/signoff``)
give these clock insertion delays, as the minimum and maximum clock tree
path at zero input slew:

.. list-table::
   :header-rows: 1

   * - Clock (ns)
     - Slow
     - Typical
     - Fast
   * - ``core_clk``
     - 1.793 to 2.083
     - 1.125 to 1.317
     - 0.751 to 0.886
   * - ``reg_clk``
     - 1.834 to 1.844
     - 1.142 to 1.150
     - 0.768 to 0.781

``core_clk``'s tree is about 0.2 ns longer than the base's at the slow
corner, because it is built of buffers of drive 2 and up, with no inverters
or single-strength cells at the ends of its gated branches. ``reg_clk``'s
root delay keeps its mean insertion within 0.15 ns of ``core_clk``'s at both
corners, as before. The chip balances its clocks to these views as it did
to the released ones.

ECO D
-----

ECO D adds CTRL bit 5, ``clamp`` (read/write with ``wstrb[0]``, reset 0), to
the derivative. With the bit at 0 the pixels are the derivative's; at 1 a
negative pixel is sent as 0, and the line tag, ``m_pix_tvalid``, the pixel
rate and the latency are unchanged. A row takes the bit at its start
(:doc:`specification`, section ECO D revision).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Derivative
     - ECO D
   * - CTRL bit 5
     - reserved, reads 0, ignores writes
     - ``clamp``
   * - mask layers that differ from release 1.3's GDS
     - none
     - Metal1 to Metal5, Via1 to Via4
   * - mask layers unchanged
     - all
     - Activ, GatPoly, Cont, pSD, NWell and every other base layer,
       TopVia1, TopMetal1, and every layer the block does not draw
   * - outline, pins, pin order, placement, clock tree, power grid
     - release 1.3's
     - the same
   * - scan chain lengths, chains 0 to 7
     - 34, 608, 608, 608, 608, 608, 608, 604
     - the same; four spare flops on them now carry the bit and its row
       stages
   * - port register insertion delay, core_clk and reg_clk, slow
     - 1.793 to 2.083, 1.834 to 1.844 ns
     - 1.794 to 2.084, 1.836 to 1.848 ns
   * - typical, fast
     - 1.125 to 1.317, 1.142 to 1.150 ns; 0.751 to 0.886, 0.768 to 0.781 ns
     - 1.125 to 1.317, 1.145 to 1.151 ns; 0.751 to 0.886, 0.769 to 0.782 ns
   * - power on the full-rate workload
     - 93.3 mW
     - 93.3 mW
   * - spare cells left
     - 466
     - 422 (``doc/spare_cells_eco_d.rst``)
   * - timing views
     - ``views/compact/``
     - ``views/compact_d/``

ECO D is made in Metal1 to Metal5 alone, so the chip changes the masks of
those five metals and of Via1 to Via4 and keeps every other mask of
release 1.3. The scan chains keep their order and lengths, so a tester's
patterns for the derivative still shift, though the four spare flops now
capture the clamp bit and its stages where they captured 0. The views of
ECO D (sign-off run ``build/compact_d/signoff``) are written into
``build/handoff/compact_d/`` by ``make handoff-compact_d``; their insertion
delays move by at most 4 ps from the derivative's.

The bit was reserved, so a write of 1 to it changed nothing before. Software
that writes CTRL's low byte with bit 5 set, for example as 0xFF or as all
ones, now sets ``clamp`` and must clear bit 5 to keep the derivative's
pixels. ``truncate``, ``max_lag``, STATUS and every other field keep their
meaning.

Low-power derivative
--------------------

The low-power derivative is the ECO D revision's function (rounding to
nearest, the saturation flag, CTRL bits 4 ``truncate`` and 5 ``clamp``) at
the 133 MHz clocks, with single-port pair-sum banks inside the block and a
smaller outline of the released shape. Registers, ports, protocols, pixels,
the pixel rate and the latency are ECO D's. Against release 1.4 the chip
sees the following changes.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Release 1.4 (ECO D)
     - Low-power derivative
   * - die bounding box (um)
     - 2243.04 x 1495.20
     - 2185.92 x 1457.40
   * - notch, upper right corner of the die (um)
     - 897.12 x 597.24, inner corner at x 1345.92, y 897.96
     - 874.56 x 582.12, inner corner at x 1311.36, y 875.28
   * - core to die margin (um)
     - 10.08 in x, 10.50 in y
     - the same
   * - memories inside the block
     - seven RM_IHPSG13_2P_256x32_c2_bm_bist banks, two
       RM_IHPSG13_1P_256x64_c2_bm_bist rings
     - seven RM_IHPSG13_1P_256x48_c2_bm_bist banks, the same rings
   * - pins
     - ``doc/pin_order_compact.rst``
     - the same pins on the same edges in release 1.0's order, at the
       positions of ``doc/pin_order_sp.rst``
   * - scan chain lengths, chains 0 to 7
     - 34, 608, 608, 608, 608, 608, 608, 604
     - 35, 692, 692, 692, 692, 692, 692, 688, spare flops included
   * - power on the full-rate workload, typical corner
     - 93.3 mW
     - 82.1 mW (sign-off's reading)
   * - timing views
     - ``views/compact_d/``
     - ``views/sp/``

.. list-table:: Pin spans of the low-power derivative
   :header-rows: 1

   * - Port group
     - Edge
     - Span along the edge (core um)
     - Layer
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - west
     - 950 to 1030
     - Metal3
   * - ``core_clk``, ``core_rst_n``, ``reg_clk``, ``reg_rst_n``
     - west
     - 1040 to 1070
     - Metal3
   * - ``s_axil_*``
     - west
     - 1080 to 1422
     - Metal3
   * - ``s_chan_*``
     - inner vertical edge of the notch
     - 872 to 1282
     - Metal3
   * - ``m_pix_*``
     - south
     - 1720 to 2150
     - Metal2

The supply pins are TopMetal1 straps at the released pitch (a pair every
75.6 um) over the smaller core. The chains are longer by the lanes' read
words and write-back registers, so a tester's patterns are generated
afresh for the derivative; ``scan_out`` is low after reset while
``test_mode`` is 0, as on the area-reduced derivative.

The timing views of the derivative (sign-off run ``build/sp/signoff``) give
these clock insertion delays, as the minimum and maximum clock tree path at
zero input slew:

.. list-table::
   :header-rows: 1

   * - Clock (ns)
     - Slow
     - Typical
     - Fast
   * - ``core_clk``
     - 1.627 to 1.858
     - 1.026 to 1.185
     - 0.683 to 0.823
   * - ``reg_clk``
     - 1.806 to 1.817
     - 1.125 to 1.132
     - 0.755 to 0.770

Each view is written in a session with only its corner's libraries and
extraction loaded. ``m_pix_tvalid``'s clock to output is 2.312, 1.446 and
0.961 ns at the slow, typical and fast corners. The chip balances its
clocks to these views as it did to the released ones.

The power figure is sign-off's, which weights each memory state by the
product of its pins' duties. Charged by the cycles in which each memory
really reads, writes or idles, the derivative takes about 10 mW more
(:doc:`specification`, section Power plan); the supply network of the chip
should be sized for that figure.

Low-power derivative, revision B
--------------------------------

Release 1.6 replaces the low-power derivative's layout with revision B,
which takes the logic's waste out of release 1.5: the lanes share their
operand selects and step pipeline, the pair buffer waits in a gated ring,
and the lag units read the reciprocal history in place. Function,
registers, ports, protocols, pixels, the pixel rate and the latency are
release 1.5's, and so are the outline, the pins and their positions, the
macros and their places, and the power grid. Against release 1.5 the chip
sees the following changes.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Release 1.5
     - Release 1.6 (revision B)
   * - power on the full-rate workload, typical corner, sign-off's reading
     - 82.1 mW
     - 72.6 mW
   * - the same, memories charged cycle by cycle
     - 92.4 mW
     - 82.9 mW
   * - scan chain lengths, chains 0 to 7
     - 35, 692, 692, 692, 692, 692, 692, 688
     - 35, 625, 625, 625, 625, 625, 625, 619, spare flops included
   * - ``core_clk`` insertion, slow / typical / fast (ns)
     - 1.627 to 1.858 / 1.026 to 1.185 / 0.683 to 0.823
     - 1.552 to 1.784 / 0.995 to 1.145 / 0.674 to 0.793
   * - ``reg_clk`` insertion, slow / typical / fast (ns)
     - 1.806 to 1.817 / 1.125 to 1.132 / 0.755 to 0.770
     - 1.616 to 1.629 / 1.011 to 1.015 / 0.679 to 0.688
   * - ``m_pix_tvalid`` clock to output, slow / typical / fast (ns)
     - 2.312 / 1.446 / 0.961
     - 2.415 / 1.504 / 0.983
   * - timing views
     - ``views/sp/`` of release 1.5
     - ``views/sp/``, rebuilt
   * - pins, outline, supply straps, memories
     - ``doc/pin_order_sp.rst``
     - unchanged

Its chains are shorter by the lanes' operand and step registers, so a
tester's patterns are generated afresh. The supply network can be sized
for the cycle-accurate figure of 82.9 mW, 9.5 mW below release 1.5's. The
insertion delays and clock-to-output delay are those of the committed
views.

Low-power derivative in the smaller outline
-------------------------------------------

Release 1.7 adds level ``slsc_sp_small``: revision B's RTL, unchanged, in
the largest L of the same shape within 2,900,000 um2, 9.1% less die than
release 1.6. Function, registers, ports, protocols, pixels, the pixel rate,
the latency, the scan chains and the clocks' budgets are revision B's, and
release 1.0's pins keep their order on each edge. Release 1.6's layout and
views stay as they are. Against release 1.6 the chip sees the following
changes.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Release 1.6 (``slsc_sp``)
     - Release 1.7 (``slsc_sp_small``)
   * - die, W x H
     - 2185.92 x 1457.40 um, 3,185,760 um2
     - 2084.16 x 1389.36 um, 2,895,649 um2
   * - notch, upper right
     - 874.56 x 582.12 um
     - 833.76 x 555.66 um
   * - pin positions
     - ``doc/pin_order_sp.rst``
     - ``doc/pin_order_sp_small.rst``: west pins 68.04 um lower, pixel
       pins 101.76 um further west, channel pins on the notch edge within
       y 835.5 to 1245.5 of the die
   * - abstract and timing views
     - ``views/sp/``
     - ``views/sp_small/``
   * - supply straps (the chip's join pins)
     - TopMetal1, 2.2 um on a 75.6 um pitch
     - the same widths, pitch and offsets from the core's corner, sited by
       the new outline
   * - power on the full-rate workload, typical corner, sign-off's reading
     - 72.6 mW
     - 72.7 mW
   * - the same, memories charged cycle by cycle
     - 82.9 mW
     - 83.0 mW
   * - static IR drop at sign-off
     - 0.106%
     - 0.101%
   * - scan chain lengths, chains 0 to 7
     - 35, 625, 625, 625, 625, 625, 625, 619
     - unchanged
   * - ``core_clk`` insertion, slow / typical / fast (ns)
     - 1.552 to 1.784 / 0.995 to 1.145 / 0.674 to 0.793
     - 1.662 to 1.806 / 1.056 to 1.169 / 0.719 to 0.812
   * - ``reg_clk`` insertion, slow / typical / fast (ns)
     - 1.616 to 1.629 / 1.011 to 1.015 / 0.679 to 0.688
     - 1.695 to 1.710 / 1.055 to 1.071 / 0.710 to 0.728
   * - ``m_pix_tvalid`` clock to output, slow / typical / fast (ns)
     - 2.415 / 1.504 / 0.983
     - 2.317 / 1.467 / 0.992

The chip's clock balancing moves by the new insertion delays, about
0.06 ns later on ``core_clk`` and 0.08 ns on ``reg_clk`` at the slow corner.
The chains keep revision B's lengths, but stitching follows placement, so
a tester's patterns are generated afresh from the new netlist.

Hand-off views
--------------

The block is handed off in two revisions and a speed grade with its ECO:
the base layout, the ECO revision (rounding and saturation flag), which
keeps the outline, pins, power grid and clock structure of the base, the
160 MHz speed grade of the ECO revision, and ECO C on the speed grade. The
views of each are written from its routed database into
``build/handoff/base/``, ``build/handoff/eco/``, ``build/handoff/g160/`` or
``build/handoff/g160c/`` by ``make handoff-base``, ``make handoff-eco``,
``make handoff-g160`` or ``make handoff-g160c``, and ``make handoff`` builds
the two revisions.
``make handoff-eco`` stops with a message while the ECO revision has no
routed database. The speed grade's SDC sets the 6.25 ns period.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``slsc.gds``
     - layout of the block, with the kit's cells and memories merged in
   * - ``slsc.lef``
     - abstract; SIZE is the bounding box and the L is drawn on the OVERLAP
       layer, with no obstruction in the notch
   * - ``slsc.v``
     - netlist without supply pins
   * - ``slsc.sdc``
     - functional constraints as the timer writes them, with no file sourced;
       port delays count from the clock ports
   * - ``slsc_slow_1p08V_125C.lib``, ``slsc_typ_1p20V_25C.lib``,
       ``slsc_fast_1p32V_m40C.lib``
     - timing views, each written with only its own corner's libraries and
       without the port drivers of the constraints
   * - ``slsc_slow_1p08V_125C.spef``, ``slsc_typ_1p20V_25C.spef``,
       ``slsc_fast_1p32V_m40C.spef``
     - parasitics, the slow and fast ones at 1.12 and 0.88 times the nominal
       capacitance

The timing views are also committed in ``views/base/``, ``views/eco/``,
``views/g160/``, ``views/g160c/``, ``views/compact/`` and
``views/compact_d/``, which ``make views`` regenerates. The derivative's views are written in the same way
into ``build/handoff/compact/`` by ``make handoff-compact``.

The pins of the routed layout are listed edge by edge in
``doc/pin_order.rst``, with their direction, layer and position in die
coordinates. ``make pin-order`` generates that page, and ``make
check-pin-order`` compares it with the routed layout and with the abstract
of each revision. Pins are frozen for the ECOs, so both revisions have the
same pin order, and the abstracts of the speed grade and of ECO C are
checked against the same page (``make g160-checks``, ``make
g160c-checks``).

Each hand-off session sets the cut layers to the technology LEF's
resistance as soon as it has read the routed database, before extraction,
and prints the values in its log:

.. list-table::
   :header-rows: 1

   * - Cut layer
     - Resistance (ohm a cut)
   * - Cont
     - 22
   * - Via1 to Via4
     - 20
   * - TopVia1
     - 4.0
   * - TopVia2
     - 2.2

The platform's RC script, which every stage of the layout flow sources,
sets Via1 to Via4, TopVia1 and TopVia2 to a tenth of these values, and the
routed databases keep them. Release 1.3 re-extracts the views of the base,
the ECO revision and the speed grade from their released layouts with the
LEF's values. Only the hand-off step changed. The layouts, their DEFs and
their GDS are release 1.2's, and the abstracts, netlists and SDC come out
byte for byte as before. ECO C's database was saved after its ECO stage had
set the LEF's values, so ECO C's timing views are unchanged byte for byte.
A chip top that was timed with release 1.2's views of the other three
should be timed again with release 1.3's.

The tables below give how the views moved from release 1.2 to release 1.3,
as old value to new value with the change in parentheses. ``make
views-compare`` produced them from the views committed at release 1.2's
commit e9ac910 and those of release 1.3. Every figure is read at zero input
slew and the smallest load. Insertion is the rising delay of the view's
minimum and maximum clock tree path. For a port group the figure is its
largest setup or hold constraint on an input, or its largest late
clock-to-output delay, the larger of rise and fall in either case. The
longer ``core_clk`` tree moves the channel and pixel streams and the scan
outputs of the ``core_clk`` chains, while ``reg_clk`` and the register
interface move by 13 ps at most.

.. list-table:: Base
   :header-rows: 1
   :widths: 31 23 23 23

   * - Figure (ns)
     - Slow
     - Typical
     - Fast
   * - ``core_clk`` insertion, minimum
     - 1.587 to 1.641 (+0.054)
     - 0.999 to 1.060 (+0.061)
     - 0.666 to 0.725 (+0.059)
   * - ``core_clk`` insertion, maximum
     - 1.803 to 1.893 (+0.090)
     - 1.167 to 1.269 (+0.102)
     - 0.803 to 0.899 (+0.096)
   * - ``reg_clk`` insertion, minimum
     - 1.776 to 1.782 (+0.006)
     - 1.107 to 1.112 (+0.005)
     - 0.737 to 0.743 (+0.006)
   * - ``reg_clk`` insertion, maximum
     - 1.796 to 1.801 (+0.005)
     - 1.113 to 1.118 (+0.005)
     - 0.745 to 0.751 (+0.006)
   * - ``s_chan_*`` setup on inputs
     - 1.220 to 1.150 (-0.070)
     - 0.676 to 0.595 (-0.081)
     - 0.399 to 0.324 (-0.075)
   * - ``s_chan_*`` hold on inputs
     - 1.283 to 1.369 (+0.086)
     - 0.836 to 0.931 (+0.095)
     - 0.579 to 0.670 (+0.091)
   * - ``s_chan_*`` clock to output
     - 4.617 to 4.743 (+0.126)
     - 2.852 to 2.985 (+0.133)
     - 1.860 to 1.985 (+0.125)
   * - ``m_pix_*`` clock to output
     - 2.477 to 2.553 (+0.076)
     - 1.553 to 1.635 (+0.082)
     - 1.028 to 1.106 (+0.078)
   * - ``s_axil_*`` setup on inputs
     - 1.174 to 1.171 (-0.003)
     - 0.690 to 0.687 (-0.003)
     - 0.404 to 0.401 (-0.003)
   * - ``s_axil_*`` hold on inputs
     - 1.394 to 1.400 (+0.006)
     - 0.859 to 0.865 (+0.006)
     - 0.581 to 0.587 (+0.006)
   * - ``s_axil_*`` clock to output
     - 3.712 to 3.723 (+0.011)
     - 2.256 to 2.267 (+0.011)
     - 1.447 to 1.458 (+0.011)
   * - ``scan_*`` setup on inputs
     - -0.212 to -0.271 (-0.059)
     - -0.197 to -0.262 (-0.065)
     - -0.173 to -0.233 (-0.060)
   * - ``scan_*`` hold on inputs
     - 1.561 to 1.568 (+0.007)
     - 0.966 to 0.973 (+0.007)
     - 0.644 to 0.650 (+0.006)
   * - ``scan_*`` clock to output
     - 3.325 to 3.408 (+0.083)
     - 2.054 to 2.171 (+0.117)
     - 1.338 to 1.450 (+0.112)

.. list-table:: ECO revision
   :header-rows: 1
   :widths: 31 23 23 23

   * - Figure (ns)
     - Slow
     - Typical
     - Fast
   * - ``core_clk`` insertion, minimum
     - 1.588 to 1.642 (+0.054)
     - 1.000 to 1.061 (+0.061)
     - 0.667 to 0.726 (+0.059)
   * - ``core_clk`` insertion, maximum
     - 1.815 to 1.900 (+0.085)
     - 1.171 to 1.271 (+0.100)
     - 0.805 to 0.900 (+0.095)
   * - ``reg_clk`` insertion, minimum
     - 1.776 to 1.782 (+0.006)
     - 1.107 to 1.112 (+0.005)
     - 0.738 to 0.744 (+0.006)
   * - ``reg_clk`` insertion, maximum
     - 1.797 to 1.803 (+0.006)
     - 1.114 to 1.120 (+0.006)
     - 0.745 to 0.751 (+0.006)
   * - ``s_chan_*`` setup on inputs
     - 1.219 to 1.149 (-0.070)
     - 0.675 to 0.594 (-0.081)
     - 0.399 to 0.323 (-0.076)
   * - ``s_chan_*`` hold on inputs
     - 1.284 to 1.370 (+0.086)
     - 0.837 to 0.931 (+0.094)
     - 0.579 to 0.671 (+0.092)
   * - ``s_chan_*`` clock to output
     - 4.619 to 4.745 (+0.126)
     - 2.854 to 2.987 (+0.133)
     - 1.861 to 1.986 (+0.125)
   * - ``m_pix_*`` clock to output
     - 2.479 to 2.554 (+0.075)
     - 1.554 to 1.636 (+0.082)
     - 1.029 to 1.107 (+0.078)
   * - ``s_axil_*`` setup on inputs
     - 1.359 to 1.356 (-0.003)
     - 0.812 to 0.809 (-0.003)
     - 0.479 to 0.476 (-0.003)
   * - ``s_axil_*`` hold on inputs
     - 1.394 to 1.401 (+0.007)
     - 0.860 to 0.866 (+0.006)
     - 0.581 to 0.587 (+0.006)
   * - ``s_axil_*`` clock to output
     - 3.770 to 3.782 (+0.012)
     - 2.293 to 2.304 (+0.011)
     - 1.471 to 1.482 (+0.011)
   * - ``scan_*`` setup on inputs
     - -0.214 to -0.273 (-0.059)
     - -0.197 to -0.263 (-0.066)
     - -0.173 to -0.233 (-0.060)
   * - ``scan_*`` hold on inputs
     - 1.568 to 1.575 (+0.007)
     - 0.970 to 0.976 (+0.006)
     - 0.646 to 0.653 (+0.007)
   * - ``scan_*`` clock to output
     - 3.325 to 3.411 (+0.086)
     - 2.056 to 2.173 (+0.117)
     - 1.339 to 1.451 (+0.112)

.. list-table:: Speed grade
   :header-rows: 1
   :widths: 31 23 23 23

   * - Figure (ns)
     - Slow
     - Typical
     - Fast
   * - ``core_clk`` insertion, minimum
     - 1.438 to 1.513 (+0.075)
     - 0.896 to 0.975 (+0.079)
     - 0.584 to 0.669 (+0.085)
   * - ``core_clk`` insertion, maximum
     - 1.980 to 2.054 (+0.074)
     - 1.226 to 1.327 (+0.101)
     - 0.816 to 0.917 (+0.101)
   * - ``reg_clk`` insertion, minimum
     - 2.011 to 2.019 (+0.008)
     - 1.254 to 1.259 (+0.005)
     - 0.840 to 0.845 (+0.005)
   * - ``reg_clk`` insertion, maximum
     - 2.036 to 2.043 (+0.007)
     - 1.262 to 1.270 (+0.008)
     - 0.854 to 0.867 (+0.013)
   * - ``s_chan_*`` setup on inputs
     - 0.819 to 0.739 (-0.080)
     - 0.463 to 0.388 (-0.075)
     - 0.266 to 0.189 (-0.077)
   * - ``s_chan_*`` hold on inputs
     - 1.401 to 1.469 (+0.068)
     - 0.884 to 0.963 (+0.079)
     - 0.590 to 0.677 (+0.087)
   * - ``s_chan_*`` clock to output
     - 4.303 to 4.392 (+0.089)
     - 2.569 to 2.670 (+0.101)
     - 1.625 to 1.727 (+0.102)
   * - ``m_pix_*`` clock to output
     - 2.704 to 2.763 (+0.059)
     - 1.653 to 1.708 (+0.055)
     - 1.056 to 1.113 (+0.057)
   * - ``s_axil_*`` setup on inputs
     - -0.009 to -0.014 (-0.005)
     - -0.037 to -0.041 (-0.004)
     - -0.071 to -0.075 (-0.004)
   * - ``s_axil_*`` hold on inputs
     - 1.576 to 1.583 (+0.007)
     - 0.973 to 0.979 (+0.006)
     - 0.665 to 0.678 (+0.013)
   * - ``s_axil_*`` clock to output
     - 3.558 to 3.566 (+0.008)
     - 2.172 to 2.179 (+0.007)
     - 1.416 to 1.423 (+0.007)
   * - ``scan_*`` setup on inputs
     - -0.213 to -0.254 (-0.041)
     - -0.189 to -0.232 (-0.043)
     - -0.162 to -0.173 (-0.011)
   * - ``scan_*`` hold on inputs
     - 1.541 to 1.546 (+0.005)
     - 0.964 to 0.969 (+0.005)
     - 0.661 to 0.666 (+0.005)
   * - ``scan_*`` clock to output
     - 4.045 to 4.118 (+0.073)
     - 2.453 to 2.525 (+0.072)
     - 1.541 to 1.619 (+0.078)

ECO E
-----

ECO E gates each ``scan_out[k]`` with ``test_mode`` on the ECO revision
(configuration ``slsc_eco_e``, against release 1.0) and on ECO C
(``slsc_160e``, against release 1.2). Function, pins, pin order, outline,
clock trees, power grid and port budgets are those of the starting
releases, and ECO C's line changes only the masks of Metal1 to Metal5 and
Via1 to Via4. The ECO revision's line adds nine cells in fill and changes
every mask.

In functional operation (``test_mode`` at 0) every scan output reads 0
from reset on. The timing views (sign-off runs ``build/eco_e/signoff`` and
``build/g160e/signoff``) mark each ``scan_out`` pin as the constant 0 and
give it no timing arc. The released views give it a clock-to-output arc
from ``reg_clk`` (chain 0) or ``core_clk`` (chains 1 to 7), 2.88 to 3.41 ns
on the ECO revision and 2.95 to 4.13 ns on ECO C at the slow corner with
the smallest load, which the chip's timing no longer sees. In test (``test_mode`` at
1) the outputs follow their chains, with the shift protocol and chain
lengths of the starting releases, and each keeps more than 28 ns of setup
slack and 0.289 ns of hold slack against the 40 ns scan clock and its 8 ns
output budget.

Against the committed views of releases 1.0 and 1.2, every other figure of
the views compare tool (clock insertion and the worst arc of each port
group, at three corners) moves by at most 24 ps:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure, slow corner
     - ECO revision to ECO E
     - ECO C to ECO E
   * - ``core_clk`` insertion, max (ns)
     - 1.900 to 1.898
     - 2.055 to 2.058
   * - ``reg_clk`` insertion, min (ns)
     - 1.782, unchanged
     - 2.018 to 2.024
   * - ``s_axil_*`` clock to output (ns)
     - 3.782, unchanged
     - 3.594 to 3.618
   * - ``scan_in`` setup (ns)
     - -0.273, unchanged
     - -0.255 to -0.252
   * - ``scan_out`` clock to output (ns)
     - 2.88 to 3.41, removed
     - 2.95 to 4.13, removed

On ECO C the new wires along the west edge run beside the register block,
whose ``reg_clk`` leaves and AXI4-Lite outputs gain up to 6 ps and 24 ps
from their coupling. Power is 95.22 mW and 115.99 mW, within 5 uW of the
starting releases, and the static IR drop stays at 0.12% and 0.11%.


ECO F
-----

ECO F takes the core reset in on ``core_clk`` edges in every configuration,
under the configuration names of the sign-off files. Function in
operation, pins, pin order, outline, clock trees, power grid and port
budgets stay as released, and each layout gains 24 cells in fill.

A core reset now takes effect only while ``core_clk`` runs.
``s_chan_tready`` falls just after the second core edge after the
assertion, and the pixel outputs clear at the third, so the chip's logic
on ``core_clk`` can sample both streams through a reset as at any other
edge. The register domain behaves as before.

The timing views move only at the stream ports. ``s_chan_tready`` is gated
with the core reset, whose path now starts at the synchronizer's second
plain stage, and that path sets the port's clock-to-output time where the
stage lies farther from the gate than the release stage did:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - ``s_chan_tready`` clock to output, slow corner
     - Before (ns)
     - With ECO F (ns)
   * - base, ECO revision, ECO E on the ECO revision
     - 4.743 to 4.747
     - 5.247 to 5.250
   * - speed grade, ECO C, ECO E on ECO C
     - 4.392 to 4.443
     - unchanged
   * - area-reduced derivative, ECO D
     - 5.252
     - 5.864 to 5.865
   * - low-power derivative
     - 3.901
     - 4.018
   * - low-power derivative in the smaller outline
     - 4.175
     - 4.281

Each meets the port's 3.0 ns output delay, counted from the mean clock
arrival at the port registers as in section Port timing. The pixel outputs'
clock-to-output times move by at most 23 ps (the area-reduced derivative),
and every other figure of the views compare tool by at most 3 ps
(``make views-compare VIEWS_BEFORE=1c7dda3 VIEWS_REVISIONS=...`` against
release 1.8's views).

From power-up the pixel outputs hold their start value until the third
core edge of the first reset, since the pixel register no longer has a
clear pin, so the chip must take no pixel before that edge.
