First placement on the designed floorplan
=========================================

Run on the RTL of commit 30539df (seven lanes) with the flow of commit
87d400d, ``make place`` in ``build/flow``. Synthesis gave 38,398 cells and
4,228 flops; with scan flops, port buffers and repair the placed design
holds 43,468 cells. Clocks are ideal, the corner is slow with 5% derates
and 225 ps setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Target
   * - worst setup slack, placed
     - +0.92 ns
     - -0.38 ns or better
   * - worst setup slack, global routes
     - +1.06 ns
     -
   * - accumulate stage, worst lag unit
     - +2.13 ns
     - at least 1.0 ns (R2)
   * - align stage, worst lag unit
     - +2.81 ns
     - at least 1.5 ns (ECO A)
   * - utilization of the L core
     - 40.4%
     - 44%
   * - global route overflow
     - 14,549 tracks, 1.9% of the die over capacity
     - none before detailed routing
   * - overflow in the hub
     - 149 tracks on 133 gcell edges
     -
   * - longest ring data nets
     - 663 um (ring 0 read data), 955 um (ring 1 read data)
     -

Timing closes with margin, so the RTL needs no restructuring for speed.
The lag units' reserves hold because the implementation constraints add
1.0 ns and 1.5 ns of uncertainty at those registers during synthesis and
placement.

Routing does not close. The hub itself is light (149 overflowing tracks);
the overflow sits where the spine meets the upper lane channels, near
(749, 691) um. Each lane's 32:1 operand selects lived inside the lane
module, whose placement region is its channel, so all 512 row bits ran
down the spine to every channel (7 x 512 nets). Other region shapes for the
lanes and a lower placement density moved the overflow between 11,300 and
14,900 tracks without removing it (see the flow's README).

Fix: the operand selects and operand registers moved into their own module
(commit 08fc238), so that the floorplan can keep them in the hub beside the
row registers and send 32 operand bits per lane down the spine in place of
512. The ring data nets stay under 1 mm, within one cycle at 133 MHz.
