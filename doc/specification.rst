SLSC engine specification
=========================

The engine computes a short-lag spatial coherence (SLSC) image from focused
channel data, between the receive beamformer and the scan converter of an
ultrasound scanner ASIC. A row is one depth sample of one receive line
across 32 channels. For every row the engine updates windowed sums over the
last N rows of that line (N is 8 or 16) and sends one pixel.

.. math::

   \mathrm{pixel} = \sum_{m=1}^{M} R(m), \qquad
   R(m) = \frac{1}{32-m} \sum_{i=0}^{31-m}
          \frac{S(i,i+m)}{\sqrt{E(i)\,E(i+m)}}

S(i,j) is the windowed sum of x(i) x(j), E(i) the windowed sum of x(i)^2,
and x a signed 8-bit sample. M is the maximum lag, 1 to 6. Lags 1 to 6 hold
171 pairs, so each line keeps 203 sums (171 pair sums and 32 energies). A
pair with a zero energy contributes zero.

The engine is one flat block in IHP SG13G2 (level ``slsc``, top module
``slsc``) with ten SRAM macros, clocked at 133 MHz. Each row takes 32 core
cycles, so the engine sends one pixel every 32 cycles (4.2 Mpixel/s). The
ports and registers are specified in :doc:`interface`.

Data flow
---------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Module
     - Function
   * - ``slsc_input``
     - Channel stream slave, beat buffer (4 x 64 bits), row framing, line
       state (restart flag, slot pointer, fill count, window length, active
       bit) and the row hand-over to the sequencer.
   * - ``slsc_window``
     - Ring control, two ``slsc_sram_1p`` (window ring) and the departing-row
       prefetch buffer (4 x 64 bits).
   * - ``slsc_rows``
     - Row registers: the new row and the departing row, 2 x 256 bits,
       loaded together at row start.
   * - ``slsc_sched``
     - Row start, step counter, the lane schedule and the row's tags.
   * - ``slsc_lane`` (LANES)
     - Two signed 8 x 8 multipliers and the read-modify-write of its own
       bank through ``slsc_sram_2p``.
   * - ``slsc_operand_select`` (one a lane)
     - The lane's four 32:1 operand selects from the row registers and the
       operand registers, placed beside the row registers.
   * - ``slsc_pair_buffer``
     - Takes the lanes' results, routes each to its lag or to the energy
       stream, and delays the pair sums until their reciprocals are ready.
   * - ``slsc_rsqrt``
     - Reciprocal square root of one energy per cycle.
   * - ``slsc_recip``
     - History of the row's last six reciprocals and the lag units' read
       registers.
   * - ``slsc_lag_unit`` (6)
     - Align, weight and accumulate one lag's mean coherence.
   * - ``slsc_status``
     - Core-domain status flags (``frame_error``).
   * - ``slsc_pixel``
     - Lag sum and the pixel stream's output register.
   * - ``slsc_reg_if``
     - AXI4-Lite slave and registers, register clock domain.
   * - ``slsc_sram_1p``, ``slsc_sram_2p``, ``slsc_clock_gate``,
       ``slsc_reset_sync``
     - Wrappers of the SRAM macros, the clock gate cell and the reset
       synchronizers.

Row pipeline
~~~~~~~~~~~~

#. The beats of a row fill the beat buffer. When the first beat is taken,
   the input decides whether the row is its line's first, whether the line
   is active, the ring slot and whether the departing row exists, and the
   window ring reads the departing row into the prefetch buffer.
#. At row start the row registers load the new row and the departing row
   (all zeros while the window is not yet full) in one cycle, and the row
   takes ``max_lag``. The beat buffer and prefetch buffer are then free for
   the next row. The new row is written into the ring slot whose old row
   was just read.
#. In steps 0 to 31 the lanes run the schedule below. Each update reads the
   old sum on bank port A, adds the new row's product, subtracts the
   departing row's, writes the result on port B and forwards it. At the
   first row of a line the old sum reads as zero.
#. The reciprocal unit takes E(s) in the cycle after step s's results
   arrive, one energy per cycle.
#. Lag unit m takes pair (s-m, s) in the cycle in which the reciprocal of
   channel s arrives, one pair per cycle, for s = m to 31. The reciprocal
   of channel s-m arrived m cycles earlier and is read from a six-deep
   history, because the schedule issues steps one a cycle within a row.
   No table of all 32 reciprocals is needed.
#. The means of lags 1 to M are summed and sent.

Lane schedule
~~~~~~~~~~~~~

Every sum is updated at the step of its larger channel index: at step s
the engine updates E(s) and the pairs (s-m, s) for m = 1 to min(6, s).
That is one energy and at most six pairs, seven updates a step. Each sum
therefore leaves the lanes in the order in which its reciprocals become
ready, and no pair waits longer than the reciprocal unit's latency.

A step's updates are dealt to the lanes by position. Position 0 is the
energy and position m is the pair of lag m. Lane l at step s takes position

.. math::

   p = (l - s \cdot (\mathrm{LANES} - 7)) \bmod \mathrm{LANES}

and is idle when p > min(6, s) (p = 7 exists only with 8 lanes). With
7 lanes lane 0 updates the energies and lane m the pairs of lag m; with 8
lanes the positions rotate by one lane a step, so that each lane makes 25
or 26 of the 203 updates. A lane at position p picks channels i = s - p and
j = s from both row registers. A sum keeps its lane and its bank word in
every row, at bank address {line, s}, so ports A and B of a bank are 32
cycles apart on any one word.

Seven lanes are the least that hold 203 updates in 32 steps with one
energy a step (7 x 32 = 224). LANES is 7, chosen at the first synthesis
as the count nearer the planned size (see Sizes and margins). An eighth
lane would only rotate the positions.

Numeric formats
---------------

Every quantity below is an integer; the reference model computes exactly
these integers. ``>>`` is an arithmetic shift right, which rounds towards
minus infinity.

Window sums
~~~~~~~~~~~

Products are 16-bit signed and sums 24-bit signed, both exact. With at most
16 rows, 0 <= E <= 2^18 and \|S\| <= 2^18. The banks keep the 24 bits in
bits 23:0; bits 31:24 are written as 0 and never read. The lanes forward
energies as 19-bit unsigned and pair sums as 20-bit signed values.

Reciprocal square root
~~~~~~~~~~~~~~~~~~~~~~

For E = 0 the reciprocal is zero: mantissa 0 and exponent 0. Otherwise the
energy is normalized by an even shift: p is the largest value in 0 to 9 for
which ``F = E << 2p`` is below 2^20, so F has bit 19 or bit 18 set. The
reciprocal is then

.. math::

   \frac{1}{\sqrt{E}} \approx \mathrm{M} \cdot 2^{-16} \cdot 2^{p-9}

with a 16-bit mantissa M from a 96-entry table and linear interpolation:

* index k = F[19:13] (32 to 127) and fraction f = F[12:4] (9 bits);
* B(k) = min(65535, (isqrt(2^39 div k) + 1) div 2) for k = 32 to 127, that
  is 2^16 * sqrt(32 / k) rounded to nearest, and B(128) = 32768;
* D(k) = B(k) - B(k+1), which lies in 0 to 1023;
* M = B(k) - ((D(k) * f) >> 9).

The relative error of M against 2^16 / sqrt(F / 2^18) is below 1.2e-4
(reference model, all 2^18 energies), well under the pixel's resolution of
2^-12 on a mean of at most 1. The mantissa width of 16 bits sets the two
weighting multipliers of each lag unit.

Align, weight and accumulate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Lag unit m takes pairs (i, j) = (s-m, s) for s = m to 31, with the pair sum
S (20-bit signed) and the reciprocals (M_i, p_i) and (M_j, p_j).

#. Align: sh = p_i + p_j - 4, from -4 to 14. A = S << sh for sh >= 0 and
   A = S >> -sh otherwise. Because \|S\| <= sqrt(E_i E_j) and E < 2^(20-2p),
   \|A\| < 2^16, so A is 17-bit signed. The bits shifted out are dropped.
   The ECO revision rounds to nearest instead: for sh < 0,
   A = min(65535, (S + 2^(-sh-1)) >> -sh), so a tie (dropped bits of exactly
   one half) rounds up, towards plus infinity, and the top of the range holds
   at 65535 instead of wrapping to -65536. Rows never reach that limit,
   because S 2^(p_i+p_j) <= sqrt(E_i 4^p_i E_j 4^p_j) and E 4^p is at most
   2^20 - 16 for energies of up to 16 rows (E = 65535, p = 2). The largest
   rounded value of the bench's rows is 65472, from 15 rows of -128 and one
   of 127.
#. Weight: W = (M_i * M_j + 2^15) >> 16, 16-bit unsigned. W2 = (W * K_m +
   2^15) >> 16 with K_m = round(2^20 / (32-m)): 33825, 34953, 36158, 37449,
   38836 and 40330 for m = 1 to 6. W2 is below 2^16.
#. Term: T = (A * W2 + 2^13) >> 14, 19-bit signed with 20 fraction bits.
#. Accumulate: the accumulator is 21-bit signed with 20 fraction bits and
   holds the lag's mean in [-1, 1). For s = m it loads sat(T); for later s
   it takes sat(acc + T), where sat clips to -2^20 and 2^20 - 1. A clip is
   a cycle in which sat changed its argument.

The weights are rounded to nearest, so the mean carries no bias from them.
A fully coherent row gives a mean of 1 within the mantissa's error and
clips in most cases (489 of 508 coherent test rows in the reference
model); the bench uses one that clips.

R(m) is the accumulator after s = 31.

Pixel
~~~~~

With M the effective maximum lag (``max_lag`` with 0 taken as 1 and 7 as
6), pixel = (R(1) + ... + R(M)) >> 8, signed with 12 fraction bits. Six
means of at most 2^20 in magnitude shift to at most 6 * 2^12, so the pixel
always fits its 16 bits and needs no saturation.

Pipeline and latency
--------------------

Cycles count from the core clock edge that accepts a row's last beat
(cycle 0). Steps run at one per cycle from row start.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Event
     - Cycle
   * - Row registers loaded (row start), step 0 selects operands
     - 1
   * - Step s: operands registered, bank port A address taken
     - 2 + s
   * - Step s: products and old sum registered
     - 3 + s
   * - Step s: new sum registered, written on port B and forwarded
     - 4 + s
   * - Step s's results registered at the normalizer input
     - 5 + s
   * - Reciprocal of channel s at the rsqrt output (latency 4)
     - 9 + s
   * - Lag units register pair (s-m, s) and both reciprocals
     - 10 + s
   * - Align and first weight multiply
     - 11 + s
   * - Constant weight multiply
     - 12 + s
   * - Term multiply
     - 13 + s
   * - Accumulate
     - 14 + s
   * - Last accumulate, s = 31
     - 45
   * - Lag sum registered
     - 46
   * - Pixel leaves (``m_pix_tvalid``)
     - 47
   * - Limit
     - 64

The pair buffer holds each lag's pair sums from cycle 5 + s to 10 + s, a
delay of five entries of 20 bits per lag. A pair never waits longer, so no
entry can be overwritten before it is read; the lag unit checks the step
tag of every entry it reads, and an assertion covers it.

On an idle engine a row starts one cycle after its last beat. A row whose
last beat is accepted while the engine is busy waits for the next row start.
To keep the pixel within 64 cycles of the last beat, the last beat of a row
is accepted only when the row will start at most 64 - 47 = 17 cycles later
than on an idle engine. That holds while the engine is idle and from step 13
of the running row on: a last beat accepted at the end of step 13 waits
until the row start after step 31, 18 cycles later. The RTL's figure
replaces 47 in this rule if its pipeline differs, and the bench measures
the latency.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 34 20 28

   * - Instance
     - Macro
     - Use
     - Address
   * - ring 0 and 1
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - window ring
     - {line, slot, w[1]}; word w of a row goes to ring w[0]
   * - bank of lane l
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - pair sums of lane l
     - {line, step}; port A reads, port B writes

Each ring does two reads and two writes a row. The row's writes take steps
1 and 2; the next row's prefetch reads wait for those steps when they
meet them. Rings and banks sit on ``core_clk``'s tree. Read data arrives
5.3 ns after the clock at the slow corner (5.6 ns with derate) and is
captured by a flop with no logic before it. BIST inputs are tied inactive,
A_DLY and B_DLY are tied to 1 and the bit masks are all ones.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Mode
     - Clocks
     - Held
   * - func
     - core_clk 7.518 ns, reg_clk 15.036 ns
     - test_mode = 0, scan_en = 0
   * - shift
     - scan_clk 40 ns on both clock ports
     - test_mode = 1, scan_en = 1

Both functional clocks come from the chip clock generator and are
phase-locked with coincident rising edges at the block's ports, so paths
between them are timed as synchronous and carry no synchronizer. The block
balances its two trees to the same insertion delay, and the chip must keep
the two ports' edges coincident, within the clock uncertainty, and move
them only together.

Each domain has its own reset, which ``slsc_reset_sync`` takes in through
two plain flops of its own clock, so the domain's reset is asserted and
released only just after a clock edge. The bulk of the control logic takes
it at its flops' asynchronous clears. The configuration flops and all
register-domain logic that drives them, the status flags, and the pixel
output register take it synchronously. The clears therefore act as a timed
path from the second stage, and no reset edge reaches a port or a flop of
the other clock between edges. ``s_chan_tready`` is gated with the reset,
and that gate's path from the stage is timed to the port. In test mode the
reset port bypasses the stages. The base and every revision and derivative
have this synchronizer since ECO F (section ECO F, core reset taken in on
core_clk edges).

Clock gates are ``sg13g2_slgcp_1`` behind ``slsc_clock_gate``, with
``scan_en`` on SCE. The row registers, the beat and prefetch buffers, each
lane's pipeline, the reciprocal history, each lag unit and the register file
are gated. A flop behind a gate keeps its whole next state on its D input
except for the gate's enable.

Floorplan
---------

The block is an L: a 3:2 box less its upper right corner (40% of its width
by 40% of its height), which the beamformer's output stage takes. The die
is 2509.44 x 1672.86 um with a notch of 1003.68 x 669.06 um, and the core
is the die less 10.08 um in x and 10.50 um in y on every edge, notch edges
included. The derivation is given under "Outline". Coordinates below are in
the core, in um, origin at the lower left, where the core box is 2489.28 x
1651.86 um and the notch starts at x 1485.60 and y 982.80. Every macro is
in R0 or MX, with its pin edge towards the logic it serves.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Region
     - Place
     - Contents
   * - bank array
     - two columns of four slots at x 20 and 1010, y 20 to 848; rows 1 and
       3 mirrored so that each pair of slots faces a 130 um lane channel
     - the seven lane banks, nearest the normalizer first; the east
       column's top slot holds ring 1 instead
   * - window ring
     - ring 1 mirrored in the east column's top slot (y 711 to 830), ring 0
       at the top edge of the arm (x 660 to 1444, y 1530 to 1649)
     - both pin edges face the hub
   * - hub
     - between the rings, x 600 to 1482, y 832 to 1528, and the strip above
       ring 1 up to the notch (x 1482 to 1795, y 835 to 978)
     - input, window ring control, row registers, scheduler and every
       lane's operand selects, so the 512 row bits stay local and 32
       operand bits a lane run down the spine
   * - spine
     - between the bank columns, x 723 to 1010, up to the hub at y 832
     - operand and address wires from the hub to the channels
   * - register block
     - west part of the arm, beside its pins (x 0 to 320, y 870 to 1640)
     - ``slsc_reg_if``
   * - normalizer
     - east of the array and ring 1, under the notch, x 1725 to 2475,
       y 0 to 975
     - pair buffer, rsqrt, reciprocal history, lag units, status flags and
       pixel unit, with the pixel pins below on the south edge

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
   * - test pins, then clocks and resets
     - west edge of the arm, y 870 to 1010 and 1030 to 1070
     - Metal3
   * - AXI4-Lite
     - west edge of the arm, y 1090 to 1640
     - Metal3
   * - channel stream
     - inner vertical edge of the notch, y 1000 to 1510, stopping 0.24 um
       short of it
     - Metal3
   * - pixel stream
     - south edge under the normalizer, x 1740 to 2460
     - Metal2

Memories keep 5 um free around them, and strips under 30 um between two
memories, or between a memory and an edge, are closed to cells. Signals use
Metal1 to Metal5; TopMetal1 carries power only and TopMetal2 is the chip's.

The power grid has Metal1 rails, Metal5 straps east to west (1.2 um, a pair
every 75.6 um, along the middle of a row) and TopMetal1 straps north to
south (2.2 um, a pair every 75.6 um), which are the block's supply pins. A
macro grid crosses each memory's Metal4 supply pins (VDD!, VDDARRAY! and
VSS!) with Metal5 straps of 2 um every 40 um. The static drop is at most 3%
per rail from the TopMetal1 pins. That is this block's own share, and the
chip's grid adds its own.

Each clock has one tree from its west-edge pin. The memories' clock pins
are sinks of ``core_clk``'s tree with its flops. Leaves drive at most 8
sinks, the kit's fanout limit. ``reg_clk``'s tree carries a chain of buffers
at its root, so that the two trees' mean insertion delays to their
registers match within 0.15 ns at the slow and fast corners on the
layout's own extraction. Sign-off times the port registers alone, where
the closing run reads ``reg_clk`` 48 ps (slow), 88 ps (typical) and 86 ps
(fast) ahead of ``core_clk``, well inside its port skew limit of 0.5 ns.
The integration notes give both trees' insertion delays. The status flags'
gated leaf keeps free sinks for the second ECO's flag.

Test and late changes
---------------------

Flops are replaced by scan flops after the floorplan and stitched by
placement into eight chains after global placement. Chain 0 holds the
``reg_clk`` flops; chains 1 to 7 hold the ``core_clk`` flops in lengths of
about 600. No chain ends on a synchronizer's first stage.

Both ECOs are planned into this revision. ECO A adds a rounding increment
in each lag unit's align stage, which therefore keeps at least 1.5 ns of
setup slack at the slow corner. ECO B adds a core-domain sticky flag set by
any accumulator clip, beside ``frame_error`` in ``slsc_status``; the
accumulate stage keeps at least 1.0 ns of slack, the status flags' clock
gate leaf keeps a free sink and their scan chain has room for one more
flop. The flag reads as STATUS bit 1. SRAM placement, pins, power grid and
clock tree are frozen for both ECOs.

Both ECOs were taken as scripts on the routed base. ECO A adds 276 cells
and costs 1.85 to 2.10 ns of the align stage, more than its 1.5 ns
reserve, so the stage keeps at least 0.57 ns. ECO B adds 28 cells, among
them three flops rather than one: the flag, a registered copy of its set
for the rule that a set at the accepting edge or the edge after wins, and
a second clear strobe in the register block, because a clear's write data
exists only in the accepting ``reg_clk`` cycle. The flag joins the status
flags' gated leaf and scan chain 5, its copy of the set a ``core_clk`` leaf
and chain 4, and the strobe a ``reg_clk`` leaf and chain 0. No cell of the
base moves, changes or goes.

Hold is the tighter margin. In the closing sign-off run the fast corner's
five worst hold endpoints have 32 to 38 ps (the scheduler's step register
and the pair buffer's delay line), and the layout's own extraction puts its
ten worst between 48 and 58 ps, all in the pair buffer. The endpoints that
the ECOs reach have more: 0.30 ns at the align stage registers, 0.53 ns at
the status flags and 0.085 ns in the register file (own extraction, fast
corner). An ECO may spend that hold slack at the endpoints it changes, but
its reroute must leave every other endpoint above zero in sign-off, so the
margin it can spend elsewhere is the block's 32 ps. A hold miss after an ECO
is mended with a delay cell on the missing path, inside the ECO's cell
budget.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1
   :widths: 46 30 24

   * - Item
     - Derivation
     - Value
   * - window ring words
     - 8 lines x 16 rows x 4 words / 2 rings
     - 256 a ring
   * - bank words
     - 8 lines x 32 steps
     - 256 a bank
   * - cycles between port A and port B on one bank word
     - one row of its line at most every 32 cycles
     - 32
   * - pair buffer depth
     - rsqrt latency 4 + its input register
     - 5 entries a lag
   * - latency on an idle engine
     - pipeline table
     - 47 cycles
   * - longest wait of a last beat
     - 64 - 47
     - 17 cycles
   * - cells after synthesis, 7 lanes
     - first synthesis (runs)
     - 37,692
   * - cells placed, with scan and repair
     - closing layout (runs)
     - 43,059
   * - cells routed, fill excluded
     - closing layout (runs)
     - 45,097
   * - standard-cell area, routed, fill excluded
     - closing layout (runs)
     - 0.654 mm2
   * - macro area
     - 2 x 93,181 + 7 x 96,267 um2
     - 0.860 mm2
   * - L-shaped core
     - 2489.28 x 1651.86 less 1003.68 x 669.06
     - 3.440 mm2
   * - utilization
     - (0.654 + 0.860) / 3.440
     - 44.0%
   * - align stage setup slack, slow corner
     - reserve for the rounding increment
     - at least 1.5 ns
   * - accumulate stage setup slack, slow corner
     - reserve for the clip OR
     - at least 1.0 ns
   * - SRAM read capture
     - 7.518 - 5.6 - flop setup and uncertainty
     - about 1.3 ns

The planned 31,000 cells assumed 1,300 cells a lane and 2,500 a lag unit;
synthesis gives about 1,920 and 2,940, because the kit has no adder cells
and each lane keeps four 32:1 operand selects. The planned size is
corrected to 38,000 cells after synthesis.

Outline
~~~~~~~

The outline is sized for 44% utilization from the routed block of the RTL
frozen at commit 08fc238 in a larger trial outline: 653,529 um2 of standard
cells (fill excluded) and 860,227 um2 of macros need an L-shaped core of
3,440,364 um2. The die is W x H with W = 1.5 H, less a notch of 0.4 W by
0.4 H. Because the core keeps the same margin along every edge, notch
edges included, the core's notch equals the die's, and the core is
(W - 2 m_x)(H - 2 m_y) - 0.16 W H. The core box and the notch must be whole
sites (0.48 um) and rows (3.78 um), and the margins whole routing tracks
(0.48 um in x, 0.42 um in y) so that the sites stay on the tracks. The
nearest solution to 44.0%, with the die within one site of 3:2 and the
notch within one site and one row of 40%, is:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die, W x H
     - 2509.44 x 1672.86 um (W - 1.5 H = +0.15 um)
   * - notch, upper right, in the die and the core
     - 1003.68 x 669.06 um (2091 sites by 177 rows; 0.4 W - 0.10 um,
       0.4 H - 0.08 um)
   * - margins
     - 10.08 um in x, 10.50 um in y
   * - core box
     - 2489.28 x 1651.86 um (5186 sites by 437 rows)
   * - L-shaped core
     - 3,440,420 um2, 44.0% utilization
   * - die bounding box
     - 4,197,942 um2 (limit 4,210,000)

The closing layout's routed cells take 654,151 um2, so its utilization is
44.02%, which the project's floorplan check measures on the routed design.


160 MHz speed grade
-------------------

The speed grade is the ECO revision (rounding before the weighting
multiply, the sticky saturation flag) with ``core_clk`` at 6.25 ns
(160 MHz) and ``reg_clk`` divided from it at 12.5 ns, so a pixel every 32
cycles gives 5.0 Mpixel/s. Outline, pins and pin order are the ECO
revision's, so the chip can take it in that revision's place. Its layout
is its own on all layers: synthesis, floorplan, placement, clock tree and
routing are redone at the new period. Every other target holds as for the
base.

Timing plan
~~~~~~~~~~~

The ECO revision's routed layout, timed at 6.25 ns on sign-off's slow
extraction (``make g160-plan-paths``), misses in six path classes:

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 34 30

   * - Class
     - Worst slack (ns)
     - Endpoints that miss
     - Cause
     - Fix
   * - lag align stage
     - -0.649
     - 67
     - ECO A's rounding as added cells: a five-cell ripple carry, and a
       single-strength XNOR driving 80 fF at 1.04 ns slew, on top of the
       1.27 ns shorter period
     - synthesis of the patched RTL, which merges the increment into the
       align logic (+0.57 ns at placement)
   * - channel ready port
     - -0.242
     - 2
     - ``s_chan_tready`` follows the core reset's release flop through the
       test-mode bypass and 2.6 ns of reset buffering, against a 3.0 ns
       output budget
     - repair at the new period
   * - ring read data
     - -0.204
     - 144
     - read arc 5.49 ns, scan-flop setup 0.35 ns and up to 0.15 ns of wire
       on ring 1's 1.1 mm nets, with ring clock pins 0.22 ns after the
       capturing flops
     - capture flops in strips along the rings' pin edges, and the
       memories' clock pins ahead of the registers
   * - lag weight
     - -0.198
     - 33
     - reciprocal to weight multiply, sized for 7.518 ns
     - repair at the new period
   * - lane operand select
     - -0.175
     - 21
     - single-strength buffers on the select's fanout (0.77 ns slew)
     - repair at the new period
   * - bank read data
     - -0.061
     - 25
     - read arc 5.58 ns and scan-flop setup 0.30 ns leave 0.07 ns at
       zero skew
     - the memories' clock pins ahead of the registers

Paths into the memories (-0.023 ns, two endpoints) miss only through the
1.2 ns of hold delay cells in front of them, which an earlier memory clock
makes unneeded. The read arcs alone leave 0.3 to 0.5 ns of the period
after OCV and uncertainty, and placement can win back only the wire, at
most 0.15 ns, so the memories' clock pins lead the registers. No class
calls for an RTL change: the pixel latency stays at its bound of 64 cycles
and the accumulate loop stays in one cycle.

Memory clock lead
~~~~~~~~~~~~~~~~~

The memories' clock pins (A_CLK of the rings, A_CLK and B_CLK of the
banks) are built 0.35 ns ahead of ``core_clk``'s mean register arrival at
the slow corner. The tree builder takes this advance as a latency on
those pins and realizes it as skew. The advance shrinks with the tree's
delays toward the fast corner. It costs the paths into the memories
0.35 ns of their setup margin, which stays above 2 ns, and gains the same
on hold into them. The project's clock check holds every memory clock pin
ahead of the register mean at every corner, by at most the set advance
plus 0.15 ns, and at the slow corner by at least that advance less 0.1 ns.

Scan enable
~~~~~~~~~~~

In shift mode ``scan_en`` is an input on ``scan_clk`` with the scan ports'
budget (8.0 ns before the edge, 0 ns after), not a constant, so its tree
to the scan muxes and the clock gates' test enables is held to the 40 ns
shift period. Functional mode still holds it at 0. The flow repairs the
tree's slews and the chain hops' hold with the enable free.

Spare gates
~~~~~~~~~~~

The speed grade's layout carries 36 groups of spare gates for metal-only
fixes after first silicon: 20 on a coarse grid over the L and 16 beside the
lag units, the status flags and the register interface. A group holds two
flops (``sg13g2_dfrbpq_1``, not a scan master), NAND, NOR, AND and OR
gates, two inverters, a mux, a buffer and a delay cell, 14 cells with
three tie-low cells. Every input is tied low, so each spare flop is held in
reset, and every output is open. Spares are added after the scan chains
are stitched and before legalization, so they are on no chain and no clock
tree, and are marked dont_touch so that repair keeps them. They count in
the cells and in the utilization. ``doc/spare_cells.rst`` lists them with
their places, generated from the routed layout.

Results
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Item
     - 133 MHz ECO revision
     - 160 MHz speed grade
   * - core_clk / reg_clk period
     - 7.518 / 15.036 ns
     - 6.25 / 12.5 ns
   * - setup slack, slow corner
     - +0.619 ns
     - +0.117 ns
   * - hold slack, fast corner
     - +0.032 ns
     - +0.074 ns
   * - cells synthesized / routed (fill excluded)
     - 38,416 / 45,401
     - 37,953 / 46,647, 504 of them spares
   * - utilization of the L-shaped core
     - 44.13%
     - 44.53%
   * - power on the full-rate workload
     - 95.2 mW
     - 115.9 mW
   * - static IR drop
     - 0.12%
     - 0.11%

The speed grade's RTL is the ECO revision's, unchanged, so the function is
shown the same by construction; its bench, mutants and coverage run on that
RTL, and its routed netlist is proved equal to it. The path class that
limits the period is the lag weight (reciprocal to weight multiply,
+0.116 ns by class on sign-off's extraction, ``make g160-paths``), ahead of
ring read data (+0.149 ns), the pixel unit's lag sums (+0.177 ns) and bank
read data (+0.189 ns).

ECO C revision
--------------

The ECO C revision is the ECO revision with one more register bit, CTRL bit
4 ``truncate``, which selects for each row how the lag units' align stage
drops bits. One part can then give the pixels of either revision. The
saturated flag, the other registers, the pixel rate of one pixel every 32
cycles and the latency of at most 64 cycles are the ECO revision's. The
bit's access and reset value are given in :doc:`interface`, section
Registers.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - ``truncate``
     - Align stage, for sh < 0
     - Pixels
   * - 0 (reset)
     - A = min(65535, (S + 2^(-sh-1)) >> -sh), rounded to nearest
     - As in the ECO revision
   * - 1
     - A = S >> -sh, truncated
     - As in the base revision

With the bit at 1 the increment is held at 0, and a truncated value never
exceeds 65535, so the saturating increment leaves it as it is. The pixels
are then bit-exact with the base revision, and the saturated flag is still
set by any accumulator clip.

Row setting
~~~~~~~~~~~

A row takes ``truncate`` at its row start, as it takes ``max_lag``, and every
lag of its pixel uses that value. A write that changes the register at the
edge that starts a row is seen from the next row on. The value follows the
row through two core-domain flops, which clear with the scheduler's
asynchronous reset:

* ``row_truncate`` in ``slsc_sched`` is loaded beside ``row_max_lag`` at
  row start.
* ``align_truncate`` in the top level is loaded from ``row_truncate`` in
  every cycle in which lag 1's pair valid is 0, and feeds all six lag units.

Lag 1's pair valid is 0 at step 0 of every row and between rows, and 1
without a gap for steps 1 to 31. With the row start at cycle 1 of the table
in Pipeline and latency, ``align_truncate`` takes the row's value at the
edge of cycle 10 and holds it up to cycle 41. The align stage registers the
row's steps at cycles 12 to 42, using the value that stood in the cycle
before. A next row starts at cycle 33 at the earliest, so ``row_truncate``
changes no earlier than that, long after cycle 10, and ``align_truncate``
changes no earlier than the edge of cycle 42, which registers the row's
last align with the value from before it. A write therefore never gives
one pixel both settings, even when rows follow each other at the full
rate. The staging adds no pipeline stage.

Resets
~~~~~~

``truncate`` is part of the gated register file and resets through its D
input with ``max_lag``, ``window_16`` and ``active``, at the same
``reg_clk`` edge, the third after the reset's assertion. A row that starts
at or before that edge takes the CTRL fields that stand before its start
edge, and a row that starts after it takes the defaults, so it rounds with
``max_lag`` 6. A core reset clears the two staging flops but leaves the
register, and every row that starts after it takes the register's value,
because both flops are loaded again before the row's first pair reaches the
align stage.

ECO C on the speed grade
------------------------

ECO C is made on the routed layout of the speed grade (release 1.1). The
grade's cells keep their masters and places, and its pins, pin order,
outline, clock tree and power grid stay as they are. The register bit, its
read and its two stages are built from the grade's spare gates and wired in
Metal1 to Metal5. The six lag units' rounding gates are seven new cells,
because no spare lies near enough to the rounding nets for the align
stage's slack (see Limit of the spares), so the change also takes the base
layers. The core period stays 6.25 ns, and every target of the speed grade
holds.

Where the change enters
~~~~~~~~~~~~~~~~~~~~~~~

The nets are found in the grade's routed netlist by simulating it on 4,096
vectors against the function that each must carry. The equivalence check of
the changed netlist against the ECO C RTL then proves the choice.

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - Function
     - Net (driver)
     - Change
   * - rounding bit of lags 1, 2, 3, 4 and 6, inverted
     - ``u_lag1._2537_``, ``u_lag2._2617_``, ``u_lag3._2769_``,
       ``u_lag4._2626_``, ``u_lag6._2660_`` (a22oi, 2 or 3 loads)
     - forced high while ``align_truncate`` is 1, by an OR gate that takes
       over the net's loads
   * - rounding bit of lag 5, inverted, for even and odd shifts below 4
     - ``u_lag5._2757_`` and ``u_lag5._2758_``, with the shift's parity on
       ``u_lag5._2742_`` (even) and ``u_lag5._2745_`` (odd)
     - each forced high under its own parity by an AND-OR gate, because
       synthesis folded the rounding bit into the shifter's last level
   * - write of CTRL byte 0, register reset released, write data bit 4
     - ``net6628``, ``_1656_``, ``net6893``
     - D of the ``truncate`` register, as ``max_lag[0]`` has it
   * - CTRL read address, read accepted while released (inverted), D of
       ``read_value[4]``
     - ``u_reg_if._045_``, ``u_reg_if._058_``, ``u_reg_if._067_``
     - ``read_value[4]`` also takes ``truncate`` on a CTRL read
   * - row start, lag 1's pair valid
     - ``_1675_`` (enable of ``row_max_lag``), ``_0681_``
     - hold-mux selects of the row and align stages

Cells
~~~~~

Each spare is the nearest free one of its kind to the pins that it joins.
A group holds one mux, so the six muxes come from six groups.

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - Function
     - Cells
     - Distance to target
   * - ``truncate`` register
     - flop, hold mux and reset AND of group g32, scan mux of g33
     - 17 to 59 um
   * - CTRL read of bit 4
     - NAND and NOR of g33, OR of g32
     - 33 to 36 um
   * - register bit to the scheduler, row stage to the lag units, align
       stage to the rounding gates
     - buffers (``sg13g2_buf_2``) of g32, g13 and g23
     - 11 to 18 um
   * - ``row_truncate``
     - flop and hold mux of g13, scan mux of g07
     - 106, 117 and 310 um
   * - ``align_truncate``
     - flop and hold mux of g23, scan mux of g22
     - 116, 128 and 203 um
   * - rounding gates
     - five ``sg13g2_or2_1`` and two ``sg13g2_a21o_1``, new, beside each
       net's driver
     - at most 4 um from target

The change uses 16 spares (3 flops, 6 muxes, 3 buffers, an AND, a NAND, a
NOR and an OR) and leaves 488. The new gates take 11 fill cells' place, and
the fill is put back around them. The list of spares used and left is
generated from the changed layout in ``doc/spare_cells_eco_c.rst``; the
grade's own list stays as it was.

New flops
~~~~~~~~~

Every leaf of the grade is filled to the fanout limit of 8 or below it, and
no gated leaf loads ``max_lag`` or ``row_max_lag``. Each new flop takes a
leaf with a free sink: the register on the register file's gated leaf,
which loads only when the register file does, and the two core stages on
ungated leaves behind a hold mux. A spare flop has no scan input, so a
spare mux selected from the nearest branch of the ``scan_en`` tree puts it
on a chain, right before a scan flop of its own clock.

.. list-table::
   :header-rows: 1
   :widths: 20 18 26 18 18

   * - Register
     - Spare
     - Clock leaf, sinks before and after
     - Reset pin
     - Scan chain
   * - ``u_reg_if.truncate``
     - ``spare_g32_flop0``
     - ``clknet_leaf_0_u_reg_if__001_`` (gated), 5 to 6
     - on the register file's tied-high net, as ``max_lag`` is; reset
       through D
     - chain 0, before ``u_reg_if.max_lag[0]``
   * - ``u_sched.row_truncate``
     - ``spare_g13_flop0``
     - ``clknet_leaf_78_core_clk``, 7 to 8
     - the scheduler's core reset net, as ``row_max_lag`` has it
     - chain 6, before ``u_sched.row_max_lag[0]``
   * - ``align_truncate``
     - ``spare_g23_flop0``
     - ``clknet_leaf_227_core_clk``, 3 to 4
     - the core reset net of the lag units nearby
     - chain 3, before ``u_lag2.acc_mean[4]``

The register's reset pin needs no inverter: the register file's flops hold
theirs on a net tied high through a buffer, which had a free load. Chains
0, 3 and 6 grow by one flop each, to 32, 601 and 601.

Timing plan
~~~~~~~~~~~

Every path that the change touches is timed before and after at 6.25 ns,
setup at the slow corner and hold at the fast corner, on sign-off's
extraction (``make g160c-report-signoff``). The stage itself times its
result on the technology LEF's via resistance, as sign-off's extraction
does, and not on the tenth of it that the flow's RC script sets.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Path
     - Setup, grade
     - Setup, ECO C
     - Hold, grade
     - Hold, ECO C
   * - align stage, lags 1 to 6, worst
     - +0.367
     - +0.250 (lag 5)
     - +0.120
     - +0.122
   * - through the rounding gate, lag 1 / 2 / 3
     - +0.860 / +0.494 / +0.511
     - +0.700 / +0.335 / +0.338
     - +0.531 / +0.459 / +0.497
     - +0.561 / +0.492 / +0.531
   * - through the rounding gate, lag 4 / 5 even / 5 odd / 6
     - +0.700 / +0.399 / +0.990 / +0.672
     - +0.551 / +0.250 / +0.773 / +0.548
     - +0.511 / +0.584 / +0.540 / +0.489
     - +0.528 / +0.603 / +0.562 / +0.503
   * - ``truncate`` D (grade: ``max_lag[0]`` D)
     - +3.092
     - +2.728
     - +0.121
     - +0.176
   * - ``row_truncate`` D (grade: ``row_max_lag[0]`` D)
     - +2.773
     - +1.575
     - +0.240
     - +0.643
   * - ``align_truncate`` D
     - none
     - +3.526
     - none
     - +0.304
   * - ``read_value[4]`` D
     - +3.019
     - +2.803
     - +0.233
     - +0.247
   * - flops of the three touched leaves, worst
     - +1.616
     - +1.575
     - +0.113
     - +0.109
   * - scan inputs of the three neighbours, worst
     - +5.153
     - +5.034
     - +0.118
     - +0.181

A rounding gate costs its path 0.12 to 0.22 ns, and the align stage keeps
+0.250 ns. The scan mux of the row stage lies 310 um away, so the row
stage's path carries 0.6 mm of detour, which its 1.6 ns of slack covers.
The scheduler's row-tag leaf (``clknet_leaf_78_core_clk``) lost 13 ps of
hold and keeps +0.227 ns, and the register file's leaf keeps +0.109 ns.
The grade's limiting path, the lag weight (+0.117 ns), is untouched and
reads +0.1225 ns after the change.

Limit of the spares
~~~~~~~~~~~~~~~~~~~

The spares cannot carry the rounding gates. The lag units' spare groups
stand at the mean place of each unit's cells, but the align stage of a lag
unit is placed apart from the rest of it: the rounding nets of lags 2, 5 and
6 lie along the die's south edge at x 1950 to 2010 um. The nearest spare OR
gate, which a rounding gate needs, stands 114 to 528 um from the rounding
nets of the six lag units (table below), and the lag units' own groups are
farther still. A rounding net is driven by a single-strength
a22oi, so a detour of twice that distance through a single-strength spare
adds 0.5 to 0.9 ns to a stage that keeps 0.37 to 0.50 ns. With spares at
the rounding nets too (``make g160c-spares-only``, timed as the change is),
the align stages read:

.. list-table::
   :header-rows: 1
   :widths: 16 24 20 20 20

   * - Lag
     - Spares, distance
     - Grade
     - Spares only
     - New gates
   * - 1
     - OR of g10, 137 um
     - +0.655
     - +0.396
     - +0.660
   * - 2
     - OR of g04, 191 um
     - +0.450
     - -0.103
     - +0.335
   * - 3
     - OR of g34, 114 um
     - +0.422
     - +0.085
     - +0.338
   * - 4
     - OR of g23, 147 um
     - +0.613
     - +0.178
     - +0.551
   * - 5
     - AND of g04, 207 um; OR and AND of g31, 269 and 266 um; OR of g30,
       351 um
     - +0.367
     - -0.325
     - +0.250
   * - 6
     - OR of g29, 528 um
     - +0.501
     - -0.393
     - +0.503

Setup slack is in ns at the slow corner. The grade's and the new gates'
columns are on sign-off's extraction, and the spares-only trial is timed
by the ECO stage on the LEF's via resistance, which reads the adopted
change within 0.04 ns of sign-off. The next spare plan must therefore:

* place at least one OR gate, and in lag 5 two AND-OR gates, within about
  50 um of each lag unit's align-stage registers, where a change of the
  align arithmetic enters. Groups at a unit's mean place do not serve a
  unit whose stages are placed apart.
* hold two muxes a group, so that a new flop's hold mux and scan mux stand
  beside it. With one mux a group, the scan muxes here are 60 to 310 um
  from their flops.
* keep a tie-high cell in each group, or a spare flop's reset pin needs an
  inverter on a tie-low whenever no tied-high net with a free load is near.

The metal-only target of ECO C is therefore missed: the change takes the
base layers (Activ, GatPoly, Cont, pSD and NWell) as well as Metal1 to
Metal5 and Via1 to Via4. TopVia1 and TopMetal1 are unchanged.

Results
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Item
     - Speed grade (release 1.1)
     - ECO C
   * - setup slack, slow corner
     - +0.117 ns
     - +0.1225 ns
   * - hold slack, fast corner
     - +0.074 ns
     - +0.0738 ns
   * - cells placed (fill excluded)
     - 46,647
     - 46,654 (7 new, none removed, resized or moved)
   * - spares used
     - none
     - 16 of 504
   * - nets rerouted, wire added
     - none
     - 78 nets, 8.1 mm
   * - power on the full-rate workload
     - 115.9 mW
     - 116.0 mW
   * - static IR drop
     - 0.11%
     - 0.11%

Sign-off passes on ECO C in both modes at three corners, with the
ECO C RTL's bench runs and the routed netlist proved equal to the RTL. The
worst hold is a scan hop into ``g_lane[1].u_lane.select_index[0]`` in
both modes, as in the grade; the register interface's outputs are not the
worst outputs in shift mode, which are the pixel outputs at +0.143 ns.


Area-reduced derivative
-----------------------

The derivative carries the function of the ECO C revision (rounding to
nearest, the saturation flag and the ``truncate`` bit) at the base clock of
7.518 ns, in an L of the released shape with four fifths of its area. Its
RTL is the ECO C revision's as ``make eco-source`` writes it, unchanged: no
pipeline stage can be added, because the workload already reads the 64
cycle latency limit. Pins stand on the released edges in release 1.0's
order at positions of the smaller outline. The macros keep their 0.86 mm2,
so the standard cells take about 37% more density in the area that the
macros leave, and the floorplan is laid out anew for it.

Outline
~~~~~~~

The die area goal is 3,368,000 um2 on the die's bounding box. With the
released margins (10.08 um in x, 10.50 um in y), whole sites (0.48 um) and
rows (3.78 um), and the die within one site of 3:2, the largest core is
390 rows high. A 391st row gives 2248.47 x 1498.98 um, or 3,370,412 um2,
over the goal.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die, W x H
     - 2243.04 x 1495.20 um (W - 1.5 H = +0.24 um)
   * - notch, upper right, in the die and the core
     - 897.12 x 597.24 um (1869 sites by 158 rows; 0.4 W - 0.10 um,
       0.4 H - 0.84 um)
   * - core box
     - 2222.88 x 1474.20 um (4631 sites by 390 rows), notch from x 1325.76
       and y 876.96
   * - L-shaped core
     - 2,741,174 um2
   * - die bounding box
     - 3,353,793 um2 (goal 3,368,000)
   * - planned utilization
     - (653,529 + 860,227) / 2,741,174 = 55.2% at release 1.0's cell and
       macro areas
   * - density of the cells in the area the macros leave
     - 653,529 / 1,880,947 = 34.7%, against 25.3% in the released outline

The floorplan check holds the routed utilization within one point of the
planned 55.2%, since ECO C's cells, the spare gates and the scan output
gates come on top of release 1.0's cells.

Floorplan
~~~~~~~~~

Coordinates are in the core, in um. Banks are 702.83 x 136.97 um and rings
784.48 x 118.78 um. Every macro has its pins along one horizontal edge,
spread over its whole width, and blocks Metal1 to Metal4.

.. list-table::
   :header-rows: 1
   :widths: 26 22 14 38

   * - Macro
     - Lower left
     - Orientation
     - Pins face
   * - banks of lanes 0, 1, 2 (east column)
     - (1010, 444.03), (1010, 287), (1010, 20)
     - MX, R0, MX
     - lane 0 up into its channel at y 581 to 711, lanes 1 and 2 into the
       channel at y 157 to 287
   * - banks of lanes 3, 4, 5, 6 (west column)
     - (20, 711), (20, 444.03), (20, 287), (20, 20)
     - R0, MX, R0, MX
     - lanes 3 and 4 into the channel at y 581 to 711, lanes 5 and 6 into
       the channel at y 157 to 287
   * - ring 1
     - (20, 858)
     - MX
     - up into the hub, along the arm's lower west edge
   * - ring 0
     - (500, 1335.42)
     - R0
     - down into the hub, along the arm's top edge

Ring 1 cannot take the east column's top slot as in the released floorplan.
That slot's top edge would lie 29 um under the notch, and its pins would
face the notch. The east column therefore holds three banks, and ring 1
stands above the west column. It overhangs the spine by 81 um, so the spine
opens into the hub east of it, between x 809 and the notch at x 1325.76.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Region
     - Place
     - Contents
   * - hub
     - between the rings, x 250 to 1325, y 985 to 1330; the spine's mouth,
       x 809 to 1325, y 716 to 985; the strip west of ring 0, x 250 to 495,
       y 1330 to 1474
     - input, window ring control, row registers, scheduler and the seven
       lanes' operand selects
   * - lane channels
     - 130 um between facing banks, with the half of the spine beside them
     - each lane's own logic, next to its bank's pins
   * - spine
     - x 723 to 1010 between the bank columns, from the south edge to
       y 850, 287 um wide as released
     - operand and address wires from the hub down to the channels
   * - register block
     - x 0 to 250, y 985 to 1474, beside the AXI4-Lite pins
     - ``slsc_reg_if`` and the register reset synchronizer
   * - normalizer
     - x 1725 to 2222, y 0 to 876, and the strip above lane 0's channel
       under the notch, x 1330 to 1725, y 716 to 876
     - pair buffer, reciprocal square root and history, lag units, status
       flags and pixel unit, above the pixel pins

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Span (core um)
     - Layer
   * - test pins
     - west
     - 985 to 1065
     - Metal3
   * - clocks and resets
     - west
     - 1075 to 1105
     - Metal3
   * - AXI4-Lite
     - west
     - 1115 to 1460
     - Metal3
   * - channel stream
     - inner vertical edge of the notch, 0.24 um short of it
     - 895 to 1320
     - Metal3
   * - pixel stream
     - south, under the normalizer
     - 1760 to 2200
     - Metal2

Routing demand
~~~~~~~~~~~~~~

Each lane's operand select takes both 256-bit rows, so the 512 row bits
fan out to seven selects of about 10,400 um2 each (72,800 um2 in all). At
the placer's density of 0.62 the selects fill about 117,000 um2, some 340 um
square, and a net that reaches seven points spread over that square needs
about 0.7 x sqrt(7 x 117,000) = 630 um of wire. The row bits thus ask for
about 512 x 630 = 320,000 um of wire in the hub, and the selects' 7 x 32
operand bits, the window's 128 read bits and the input's 64 write bits
add about 100,000 um more. The hub box (1075 x 345 um) offers 773,000 um
of track on each of Metal2 and Metal4 and 883,000 um on each of Metal3 and
Metal5, or 2,040,000 um after the global router's layer adjustments and
the Metal5 straps' share (two 1.2 um straps every 75.6 um). The estimate
of 420,000 um, about a fifth of that, leaves room for the hub's own logic,
whose wires the global router puts at three times as much again: on the
derivative's placement it reads 1,508,000 um on Metal2 to Metal5 in the
box, 74% of the adjusted tracks, layer by layer 135% of Metal2's adjusted
tracks and 113% of Metal3's, the rest below (``make compact-trials``,
``build/compact/fp4/report/hub.txt``).

Between a lane and its bank, the 372 signal pins of the bank lie along
703 um of its edge, 1.9 um apart, and are reached only from the channel,
since Metal1 to Metal4 are blocked over the bank. A 130 um channel carries
310 horizontal tracks on each of Metal3 and Metal5 and 271 vertical tracks
per 130 um of its length on each of Metal2 and Metal4. Two lanes share a
channel, so each lane has about 150 horizontal tracks and its bank's 372
pins ask for one short vertical wire each. Over the banks only Metal5 is
free, east to west, between the straps of the memory grid (2 um every
40 um) and of the core grid: about 300 tracks a bank. The four west lanes'
sums and energies, about 200 wires, cross the east column there and
through its channels to the normalizer.

Power grid
~~~~~~~~~~

The derivative keeps the released grid: Metal1 rails, Metal5 straps of
1.2 um along the middle of a row, a pair every 75.6 um, TopMetal1 straps of
2.2 um, a pair every 75.6 um, and the memory grid of Metal5 straps of 2 um
every 40 um. Static drop on such a mesh grows with the current and with the
square of the strap pitch. The released grid drops 0.12% at 95 mW, so at
the derivative's power (93.3 mW on the workload) the pitch could grow about
five times before the drop reached 3%. The pitch is kept at 75.6 um because
the TopMetal1 straps are the pins that the chip joins, and their pitch
matches the released revisions.

Floorplans judged
~~~~~~~~~~~~~~~~~

Four floorplans were judged at global placement and global route (``make
compact-trials``, ``runs/compact_floorplans.rst``). Moving the east column
west to widen the normalizer left a 157 um spine, which overflowed where
both columns' banks face it; ring 1 on top of the west column, with four
banks in the east column, narrowed the spine's mouth to 206 um between
ring 1 and the east column's top bank, and 100 um channels narrowed it to
169 um. The derivative's floorplan keeps the released spine and puts
ring 1 in the arm, which gives the best slack at global route and routes
clean.

Clock tree and hold
~~~~~~~~~~~~~~~~~~~

The derivative's flow sets the cut layers to the technology LEF's
resistance in every stage, so its estimates and extraction read the clock
trees as sign-off does, and keeps the released hold margins: 0.05 ns at
repair and closure and 0.1 ns at the memories' clock pins. No memory clock
lead is set. The tree is built of buffers of drive 2 and up: with the
tree builder's inverters and single-strength cells, the leaves at the ends
of the gated branches slowed by up to 0.4 ns on routed wires in the hub
and took ``core_clk``'s skew to 0.46 ns, against the clock check's 0.30 ns.
The register clock's root delay brings its mean insertion within 0.15 ns
of ``core_clk``'s at both corners. A full status flags leaf
hands a sink only to another leaf, since a register on a branch net is
clocked early (0.12 ns on one trial, which took ``core_clk``'s skew past the
clock check's 0.30 ns).

Spare gates
~~~~~~~~~~~

The spare plan follows the lesson of ECO C (section Limit of the spares).
Sixteen groups stand at the mean place, after global placement, of the
registers where a change is most likely to enter: each lag unit's align
stage (``u_lagN.align_*``) and accumulate stage (``u_lagN.acc_*``), the
CTRL fields of the register file, the status flags, the scheduler's row
staging and the pixel unit. Ten more stand on a coarse grid over the rest
of the core. A group holds two scan flops with reset, two muxes, OR, AND,
NAND and NOR gates, an AND-OR gate (two in the lag units' groups), two
inverters, a buffer and a delay cell, with a tie-high for the flops'
resets and three or four tie-lows, so that no tie net has more than the
fanout limit of 8 loads (about 25 tied inputs a group). The spare flops
sit on the clock of their registers, share the scan enable of the nearest
scan flop, and are stitched into the chains, never as a chain's last flop.
``doc/spare_cells_compact.rst`` lists the groups, and for each lag unit's
align stage the distance to the nearest OR and AND-OR spare with that
stage's setup slack, so that the cost of the next change can be read
before it is made.

Scan outputs after reset
~~~~~~~~~~~~~~~~~~~~~~~~

Each scan output is the AND of its chain's last flop and ``test_mode``,
followed by a port buffer, so it is low in functional mode whatever that
flop holds. A chain's last flop is chosen by placement, and a later change
may splice a flop behind it, so holding the output serves every chain and
every later splice, where ending each chain on a register with reset would
depend on both. The gate costs the shift path one cell, against a 40 ns
shift period. The four-state reset check passes on the derivative's routed
netlist.

Results
~~~~~~~

Sign-off run ``build/compact/signoff`` of the routed derivative (flow and
settings of commit 30ca253) passes in both modes at the three corners.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Item
     - Release 1.0 base
     - Derivative
   * - die bounding box
     - 4,197,942 um2
     - 3,353,793 um2
   * - utilization of the L-shaped core
     - 44.02%
     - 55.42%
   * - setup slack, slow corner, both modes
     - +1.068 ns
     - +0.520 ns
   * - hold slack, fast corner
     - +0.032 ns
     - +0.056 ns
   * - cells synthesized / routed (fill excluded)
     - 38,242 / 45,097
     - 37,373 / 45,213, 466 of them spares
   * - power on the full-rate workload
     - 95 mW
     - 93.3 mW
   * - static IR drop
     - 0.12%
     - 0.13%
   * - ``core_clk`` skew, slow / fast (own clock check)
     - 0.215 ns
     - 0.213 / 0.114 ns

The align stages keep +0.99 to +1.56 ns of setup slack and the accumulate
stages +1.36 to +1.74 ns on sign-off's slow extraction, and every align
stage has an OR and an AND-OR spare within 11 um of its registers' mean
(``doc/spare_cells_compact.rst``). Hold on the flow's extraction reads
within 8 ps of sign-off's on the ten worst endpoints (``make
compact-hold``).

ECO D revision
--------------

The ECO D revision is the ECO C revision with one more register bit, CTRL
bit 5 ``clamp``, which sends a negative pixel as 0. ``truncate``,
``max_lag``, the saturated flag, the other registers, the line tag, the
pixel rate of one pixel every 32 cycles and the latency of at most 64
cycles are the ECO C revision's. The bit's access and reset value are given
in :doc:`interface`, section Registers.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - ``clamp``
     - Pixel sent
   * - 0 (reset)
     - As in the ECO C revision
   * - 1
     - 0 where the ECO C revision's pixel is negative (bit 15 set), and that
       pixel otherwise

An accumulator clip sets the saturated flag whether or not its pixel is
sent as 0. The pixel bits are gated ahead of the ``m_pix_tdata`` register,
so a pixel held at the port while ``m_pix_tvalid`` is 0 never changes when
a later row's setting arrives.

Row setting
~~~~~~~~~~~

A row takes ``clamp`` at its row start, as it takes ``max_lag`` and
``truncate``, and its pixel uses that value. A write that changes the
register at the edge that starts a row is seen from the next row on, so
rows in order see one setting and then the other, and a write never
reaches the pixel of a row that started before it. The value follows the
row beside its ``max_lag`` and line through three core-domain flops, which
the core reset clears. Cycles are those of the table in Pipeline and
latency.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Flop
     - Loaded at cycle
     - Next row's value, at the earliest
   * - ``row_clamp`` in ``slsc_sched``
     - 1, at row start
     - 33
   * - ``row_tag_clamp`` in ``slsc_pair_buffer``
     - 5, with step 0's results at the normalizer input
     - 37
   * - ``row_clamp`` in ``slsc_pixel``
     - 37, while ``row_tag_valid`` is 1
     - 69

The pixel leaves at cycle 47. A next row can start at cycle 33, so by then
the scheduler's register and the pair buffer's tag may hold the next row's
value, and the gate must read the pixel unit's own register. That register
takes the tag at the edge at which the next row's value replaces it, and so
takes the value from before that edge. The staging adds no pipeline stage.

Resets
~~~~~~

``clamp`` is a flop on ``reg_clk`` outside the register file's clock gate,
with its write enable and the register reset in its D input, so it resets
at the same ``reg_clk`` edge as ``max_lag``, ``truncate``, ``window_16`` and
``active``, the third after the reset's assertion. A row that starts at or
before that edge takes the CTRL fields that stand before its start edge,
and a row that starts after it takes the defaults, so it sends its negative
pixel. A core reset clears the three staging flops but leaves the register,
and every row that starts after it takes the register's value, because each
flop is loaded again before the row's pixel uses it.

ECO D on the derivative
-----------------------

ECO D is made on the routed layout of the area-reduced derivative (release
1.3) from its spare cells alone. No cell is added, removed, resized or
moved: the register bit, its read, its three row stages and the 16 pixel
gates are spares whose pins leave their tie nets for the design's nets,
and the new wiring is in Metal1 to Metal5. The derivative's pins, pin
order, outline, placement, clock tree and power grid stay as they are, and
the core period stays 7.518 ns. The plan below names each spare before
the change is routed, and its timing estimate is taken on the placed
spares with the new nets still unrouted.

Where the change enters
~~~~~~~~~~~~~~~~~~~~~~~

The nets are found in the derivative's routed netlist by simulating it on
4,096 vectors against the function that each must carry (``make
compact-d-eco`` writes ``build/compact_d/eco/nets.log``). The equivalence
check of the changed netlist against the ECO D RTL then proves the choice.

.. list-table::
   :header-rows: 1
   :widths: 36 26 38

   * - Function
     - Net
     - Change
   * - write of CTRL byte 0, register reset released, write data bit 5
       (behind its port buffer)
     - ``u_reg_if._014_``, ``_1665_``, ``net7020``
     - D of the ``clamp`` register, as ``truncate`` has it
   * - CTRL read address, read accepted while released, D of
       ``read_value[5]``
     - ``u_reg_if._053_``, ``u_reg_if._064_``, ``u_reg_if._077_``
     - ``read_value[5]`` also takes ``clamp`` on a CTRL read
   * - row start (enable of ``row_max_lag``)
     - ``net5725``
     - hold-mux select of the scheduler's row stage
   * - row tag enable, ``sum_valid`` at step 0 (enable of
       ``row_tag_max_lag``)
     - ``net4224``
     - hold-mux select of the pair buffer's row stage
   * - ``row_tag_valid`` (enable of the pixel unit's ``row_line``)
     - ``_1649_``
     - hold-mux select of the pixel unit's row stage
   * - ``lag_sum[15:0]``, the one functional load of each bit, ahead of
       the ``m_pix_tdata`` register's mux
     - ``u_pixel.lag_sum[k]``
     - the load moves to the bit's AND gate; ``lag_sum[15]`` is also the
       sign read by the keep gates

Spares
~~~~~~

The change uses 44 of the derivative's 466 spares, from nine groups, and
leaves 422. The align groups of all six lag units (g00 to g05) stay whole,
so every align stage keeps its OR and AND-OR spares within 11 um of its
registers' mean, as the spare plan asks. The distance is from the spare to
the mean place of the other pins on its nets, after the change.

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - Function
     - Spares
     - Distance
   * - ``clamp`` register and its write
     - flop, mux and AND of g12 (by the register file)
     - 25 to 264 um
   * - CTRL read of bit 5
     - NAND, inverter, NOR and OR of g12
     - 1 to 46 um
   * - register file to the scheduler (0.8 mm)
     - buffers of g12 and of the grid group g24
     - 36 and 192 um
   * - ``u_sched.row_clamp``
     - flop and hold mux of g14 (by the scheduler's row staging)
     - 17 and 32 um
   * - scheduler to the pair buffer's stage (1.0 mm)
     - buffers of g14 and of the grid group g21
     - 82 and 404 um
   * - ``u_pair_buffer.row_tag_clamp``
     - flop and hold mux of the grid group g22, on the route
     - 68 and 333 um
   * - pair buffer's stage to the pixel unit (1.1 mm)
     - buffers of g22 and of the grid group g18
     - 128 and 439 um
   * - ``u_pixel.row_clamp``
     - flop and hold mux of g15 (by the pixel unit)
     - 36 and 217 um
   * - keep gates and pixel gates
     - g15: NAND, AND, mux, AND-OR, NOR with two inverters; g11 and g10
       (by lags 6 and 5's accumulate stages): NAND, AND, two muxes, two
       AND-OR, NOR with two inverters each
     - 6 to 129 um

``doc/spare_cells_eco_d.rst`` lists the spares used and left, generated
from the changed layout; the derivative's own list stays as it was.

Row stages
~~~~~~~~~~

Each stage is a spare flop that was already a sink of the clock tree and a
link of a scan chain, so its clock and scan pins stay as they are and the
chains keep their lengths. Its D takes a spare mux that holds the flop's
own output and loads the stage before it under the load enable of the row
tags beside it, as ``max_lag`` is loaded. The register's flop is on an
ungated ``reg_clk`` leaf, so its write enable is in D rather than in the
register file's clock gate; it loads 0 while the register reset is held,
as the gated fields do, and its reset pin stays on the group's tie-high
net. The three core stages take the core reset from the nearest branch
with a free load, as the row tags beside them have it.

.. list-table::
   :header-rows: 1
   :widths: 22 14 24 20 20

   * - Register
     - Spare
     - Clock leaf (sinks)
     - Reset
     - Scan neighbours
   * - ``u_reg_if.clamp``
     - ``spare_g12_flop0``
     - ``clknet_leaf_2_reg_clk`` (4)
     - ``spare_g12_high0``, through D
     - after ``_0003_``, before ``u_reg_if.window_16``
   * - ``u_sched.row_clamp``
     - ``spare_g14_flop0``
     - ``clknet_leaf_63_core_clk`` (6)
     - ``net10054``, 54 um
     - before ``u_input.row_line[2]``
   * - ``u_pair_buffer.row_tag_clamp``
     - ``spare_g22_flop0``
     - ``clknet_leaf_141_core_clk`` (7)
     - ``net5536``, 231 um
     - before ``u_pair_buffer.delay_sum[0][71]``
   * - ``u_pixel.row_clamp``
     - ``spare_g15_flop0``
     - ``clknet_leaf_229_core_clk`` (6)
     - ``net5739``, 84 um
     - before ``u_lag6.acc_mean[16]``

Pixel gates
~~~~~~~~~~~

Each supplying group has its own keep gate, the NAND of ``u_pixel.row_clamp``
and the sign, so that no keep net has more than 8 loads. A group gives AND
functions from its AND gate, each mux with A0 left tied low (S is the keep
net), each AND-OR gate with B1 left tied low, and its NOR with one inverter
on the sum bit and one on the keep net. The pixel unit's group gives four
once its flop and one mux serve the pixel stage, and the accumulate groups
of lags 6 and 5 give six each. Each bit goes to the group nearest its sum
register and its load together (``make compact-d-eco`` logs the choice):
bits 0, 1, 5 and 15 in g15, bits 6 to 9, 11 and 12 in g11, and bits 2 to
4, 10, 13 and 14 in g10.

Loads
~~~~~

Every net that gains a load stays within the fanout limit of 8.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Net
     - Loads before
     - Loads after
   * - row start ``net5725``
     - 6
     - 7
   * - row tag enable ``net4224``
     - 7
     - 8
   * - ``row_tag_valid`` ``_1649_``
     - 2
     - 3
   * - sign, ``u_pixel.lag_sum[15]``
     - 2
     - 5
   * - CTRL write of byte 0, register reset released, write data bit 5
     - 3, 1, 1
     - 4, 2, 2
   * - CTRL read address, read accepted
     - 6, 4
     - 7, 5
   * - core reset branches ``net10054``, ``net5536``, ``net5739``
     - 5, 6, 7
     - 6, 7, 8
   * - keep nets of g15, g11 and g10
     - none
     - 4, 6, 6
   * - spare flops' outputs (stage, hold mux, next buffer or keep gates,
       scan)
     - 1
     - 3 to 5

Timing plan
~~~~~~~~~~~

Every path that the change touches is timed at 7.518 ns, setup at the slow
corner and hold at the fast corner (``make compact-d-report``): before the
change on sign-off's extraction of the derivative, as estimated on the
placed spares before routing (wires from placement, single-strength spares
driving them), and after the change on sign-off's extraction of ECO D.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Path
     - Setup before
     - Setup estimate
     - Setup after
     - Hold before
     - Hold estimate
     - Hold after
   * - ``clamp`` D
     - none
     - +4.369
     - +4.464
     - none
     - +0.212
     - +0.174
   * - ``u_sched.row_clamp`` D
     - none
     - +3.852
     - +3.703
     - none
     - +0.299
     - +0.284
   * - ``u_pair_buffer.row_tag_clamp`` D
     - none
     - +3.133
     - +3.203
     - none
     - +0.281
     - +0.276
   * - ``u_pixel.row_clamp`` D
     - none
     - +4.917
     - +5.282
     - none
     - +0.377
     - +0.337
   * - ``read_value[5]`` D
     - +5.203
     - +4.863
     - +4.895
     - +0.262
     - +0.250
     - +0.238
   * - ``m_pix_tdata`` D, worst bit
     - +4.659
     - +4.437
     - +4.682
     - +0.262
     - +0.273
     - +0.266
   * - through the CTRL write of byte 0
     - +4.711
     - +4.369
     - +4.464
     - +0.241
     - +0.288
     - +0.268
   * - through the register reset released
     - +5.098
     - +3.737
     - +4.308
     - +0.478
     - +0.670
     - +0.543
   * - through the CTRL read address / read accepted
     - +5.151 / +5.501
     - +5.024 / +5.086
     - +5.005 / +5.153
     - +0.168 / +0.235
     - +0.188 / +0.266
     - +0.181 / +0.252
   * - through the row start
     - +2.931
     - +3.352
     - +2.903
     - +0.579
     - +0.614
     - +0.575
   * - through the row tag enable
     - +3.470
     - +2.729
     - +2.765
     - +0.619
     - +0.808
     - +0.742
   * - through ``row_tag_valid``
     - +5.174
     - +4.201
     - +4.363
     - +0.160
     - +0.366
     - +0.293
   * - through the sign
     - +6.139
     - +4.956
     - +5.126
     - +0.220
     - +0.273
     - +0.250
   * - through the reset branches, worst (recovery, removal)
     - +2.454
     - +2.060
     - +2.371
     - +0.671
     - +0.785
     - +0.691

The pixel unit's row stage loads at the edge at which the pair buffer's
stage may take the next row's value (cycle 37, section ECO D revision), so
its hold is the hop that the staging depends on: +0.337 ns after the change, with 1.1 mm of wire and two
buffers between the stages. The through-net rows that read better after
the change than before take a different worst path once the new loads
are on the net; none of the touched paths comes near the derivative's
limiting paths, which stay at +0.520 ns setup and +0.056 ns hold.

Results
~~~~~~~

Sign-off run ``build/compact_d/signoff`` of ECO D (flow of commit 24c6f19)
passes in both modes at the three corners, with the ECO D RTL's bench
runs and the routed netlist proved equal to the ECO D RTL.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Item
     - Derivative (release 1.3)
     - ECO D
   * - setup slack, slow corner, both modes
     - +0.520 ns
     - +0.520 ns
   * - hold slack, fast corner
     - +0.056 ns
     - +0.056 ns
   * - cells added, removed, resized, moved
     - 
     - 0, 0, 0, 0
   * - spares used
     - none
     - 44 of 466
   * - nets rerouted, wire added
     - none
     - 98 nets, 7.4 mm
   * - mask layers changed against release 1.3
     - 
     - Metal1 to Metal5, Via1 to Via4
   * - power on the full-rate workload
     - 93.3 mW
     - 93.3 mW

The metal-only target is met: sign-off's counts of cells added, removed,
resized and moved are all zero, and the layer-by-layer comparison with
release 1.3's GDS finds changes on Metal1 to Metal5 and Via1 to Via4 alone
(``make compact-d-masks``, ``runs/eco_d.rst``). The spare plan of the
derivative served as intended: every function found a spare of its kind
in the group planned for it, and the longest wires are the three hops of
0.8 to 1.1 mm between the register file, the scheduler, the pair buffer
and the pixel unit, each driven by two spare buffers. Two nets that the
change loads now stand at the fanout limit of 8, the row tag enable and
the core reset branch of the pixel unit's stage, so a later change there
must take another branch or a buffer of its own. The groups g15, g11 and
g10 by the pixel unit and lags 5 and 6 are spent but for their flops,
buffers, OR gates and delay cells.

Low-power derivative
--------------------

The low-power derivative carries the function of the ECO D revision
(rounding to nearest, the saturation flag, ``truncate`` and ``clamp``) at
the base clock of 7.518 ns, with single-port pair-sum banks, in a smaller L
of the released shape with release 1.0's pins in their order. Its ports,
registers and pixels are exactly the ECO D revision's. Its RTL is the ECO D
revision's as ``make eco-source`` writes it, with the bank change applied to
a copy: the lane and its bank wrapper change, and nothing else. The goals
are 32 cycles a pixel, a latency of at most 64 cycles, at most
3,200,000 um2 on the die's bounding box and at most 86 mW on the full-rate
workload at the typical corner.

Every two-port 256x32 bank reads an old sum on port A and writes a new one
on port B in every active cycle, and leaves bits 31:24 unused. The
derivative's banks are RM_IHPSG13_1P_256x48_c2_bm_bist, which hold two
24-bit sums a word. A lane reads a word once and writes it back once with
both sums updated, so it makes one access a cycle where the two-port bank
made two, and the macro is 596.48 x 118.78 um against 702.83 x 136.97 um.

Word map
~~~~~~~~

Lane l updates steps l to 31 of every row (Lane schedule). Word k of its
bank holds steps l + 2k (low half) and l + 2k + 1 (high half) of a line,
at address {0, line, k}. Step 31 is always in a high half: in lanes 1, 3
and 5, which have an odd number of steps, it is the only step of the last
word, whose low half is written but never read.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Lane
     - Steps
     - Words
     - Single-step word
   * - 0
     - 0 to 31
     - 16
     - none
   * - 1
     - 1 to 31
     - 16
     - word 15, step 31
   * - 2
     - 2 to 31
     - 15
     - none
   * - 3
     - 3 to 31
     - 15
     - word 14, step 31
   * - 4
     - 4 to 31
     - 14
     - none
   * - 5
     - 5 to 31
     - 14
     - word 13, step 31
   * - 6
     - 6 to 31
     - 13
     - none

A row therefore makes 103 reads and 103 writes over the seven banks, where
the two-port banks made 203 of each. Because every lane pairs its steps from
its own first step, the words' reads fall on one parity of the row's cycles
and their writes on the other.

Access schedule
~~~~~~~~~~~~~~~

Cycles are the edges of the table in Pipeline and latency, from the edge
that starts the row. The lane keeps its pipeline and the cycles at which
its registers load, so only the bank's port changes.

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - Event
     - Edge
   * - Step s selected (select registers)
     - 1 + s
   * - Word of first step s read (not at a line's first row)
     - 2 + s
   * - Read word registered, both halves, with nothing in front
     - 3 + s
   * - Step s's sum leaves the adder, taking the half of the read word
       that holds it
     - between 3 + s and 4 + s
   * - Step s's sum registered and forwarded to the pair buffer
     - 4 + s
   * - Word whose last step is s written: low half from the sum register,
       high half from the adder
     - 4 + s, or 5 + s if it waits

A word is due at the edge that registers its last step's sum, because its
low half is then in the sum register and its high half at the adder's
output. A read always goes first. A due word that meets a read is taken
into the lane's write-back register (48 bits of data, its {line, word} and
a valid flag) and written at the next edge that has no read and whose cycle
holds a sum in the sum register, which the lane checker of the testbench
requires of every write. The write-back register is clocked only when a
word waits.

Within a row, reads fall at edges 2 + l + 2k and writes at 5 + l + 2k
(single-step words at 35), so they never meet. Across rows they meet only
at the start of a row: the next row's first read in lane l falls at edge
34 + g + l, where g is the number of cycles by which the next row starts
later than the earliest (33). Lane 0's last word (steps 30 and 31) is due
at 35 and meets that read when g = 1; lane 1's single-step word is due at
35 and meets it when g = 0. Each then waits one cycle and is written at
36, where step 31's sum is in the sum register and the next row has no
read. The other lanes' first reads come later than 35 at every gap.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Gap g
     - Lane whose last word waits
     - Latest write after due
   * - 0
     - 1
     - 1 cycle
   * - 1
     - 0
     - 1 cycle
   * - 2 to 7 and more
     - none
     - 0

The table is printed by ``model/sp_schedule.py``, which runs every lane's
port over rows at each gap. At most one word waits, no write comes more
than one cycle after its word is due, and a word is never read while its
write waits: the next read of a waiting word's address comes a row later.
A line's first row reads nothing, so none of its words waits. Window length
and the active lines change which rows are a line's first and which line a
row takes, but not the cycles of reads and writes. A core reset clears the
lane's pipeline flags and the write-back register's valid flag, so a word
that waits is dropped, and every line's next row is its first and reads
zero, so the dropped word is never read.

Two simpler plans fail, and the same script shows how:

- Write-back at a fixed cycle. From the adder (edge 4 + s of the last
  step), lane 0 writes its last word and reads the next row's first word
  at edge 35 when g = 1, and lane 1 likewise when g = 0. From the sum
  register (edge 5 + s), lane 0 writes word 0 at the edge that reads word 2
  in every row. Lanes 0 and 1 use the port in every cycle of a full-rate
  row, so there is no idle cycle to move to.
- Words paired by ``step[4:1]``. Lane 1's words then start at even steps
  and hold steps 1, then 2 and 3, and so on. Its reads fall on both
  parities, and with rows at g = 0 its last word's write is still waiting
  when the next row's first word is due, so a second word waits.

Read word and halves
~~~~~~~~~~~~~~~~~~~~

Read data arrive 5.26 ns after the clock at the slow corner, so the whole
48-bit word is registered beside the macro with nothing in front, once a
word, and both steps take their half from that register through a 2:1
select ahead of the adder. The register holds from the word's read until
its second step has left the adder, because the next word's read data
replace it only two edges later.

The halves are interleaved bit by bit: bit 2b of the word is bit b of the
low half, and bit 2b + 1 bit b of the high half. The macro's data pins
stand 11.24 um apart along its lower edge (``A_DIN[0]`` at x 3.3 um,
``A_DIN[24]`` at x 334.4 um, the control pins in the middle), so as
contiguous halves a sum's bit b and b + 24 would lie about 331 um apart and
the half select and the write data would add about 48 wires of that length
a lane. Interleaved, the two inputs of each select and the two sources of
each bit pair lie 11 um apart, and a sum's 24 bits spread over the whole
edge as the two-port bank's did.

A write drives ``A_REN`` low, because the macro passes the written word to
its read data on a write with read enabled. ``A_MEN`` is asserted only on a
read or a write, ``A_BM`` is tied to all ones, and ``A_DLY`` to 1. The
address, write enable and write data pass a 2:1 select between the read
address, the waiting word and the due word; their setup and hold are
reported apart from the read data, the write enable apart from the
address, since it now toggles every other cycle of a row.

No stage is added: the pair buffer still takes each sum from the lane's
sum register at edge 4 + s, so the latency stays at the ECO D revision's.

Lane checks
~~~~~~~~~~~

The testbench's lane checker holds on the derivative unchanged: a read only
in a step's select cycle and a write only in a cycle whose sum register
holds a sum. The derivative's own checker file, bound to its lanes beside
it, adds the rules of this schedule:

- A bank makes at most one access a cycle.
- No second word is due while a word waits.
- Every word is written at most one cycle after it is due.
- Every write goes to the address from which its word was read, or, at a
  line's first row, to {line, k} of its steps.
- No word is read while its write waits.

Outline
~~~~~~~

The die area goal is 3,200,000 um2 on the die's bounding box. With the
released margins (10.08 um in x, 10.50 um in y), whole sites (0.48 um) and
rows (3.78 um), and the die within one site of 3:2, the largest core of the
released shape is 380 rows high. A 381st row gives at least 2191.68 x
1461.18 um, or 3,202,437 um2, over the goal.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die, W x H
     - 2185.92 x 1457.40 um (W - 1.5 H = -0.18 um)
   * - notch, upper right, in the die and the core
     - 874.56 x 582.12 um (1822 sites by 154 rows; 0.4 W + 0.19 um,
       0.4 H - 0.84 um)
   * - core box
     - 2165.76 x 1436.40 um (4512 sites by 380 rows), notch from x 1291.20
       and y 854.28
   * - L-shaped core
     - 2,601,799 um2
   * - die bounding box
     - 3,185,760 um2 (goal 3,200,000)
   * - macros
     - 7 x 596.48 x 118.78 + 2 x 784.48 x 118.78 = 682,310 um2, against
       860,227 um2 in the area-reduced derivative
   * - utilization with the ECO D revision's routed cells (658,834 um2)
     - (658,834 + 682,310) / 2,601,799 = 51.5%
   * - planned utilization, with the new lane logic
     - 53%, held within one point by the floorplan check
   * - density of the cells in the area the macros leave (1,919,489 um2)
     - 34.3% with the ECO D revision's cells, about 37% with the new
       logic, against 35.0% in the area-reduced derivative

The new logic is about 585 flops: a 48-bit read word where the two-port
lane had a 24-bit old sum, the write-back register of 56 bits, and the
steps' word index carried down the lane, less the sum stage's step and line,
which the due word no longer needs. With the write-back select and the
spare gates it adds about 53,000 um2 of cells on the routed layout.

Floorplan
~~~~~~~~~

Coordinates are in the core, in um. Every macro has its pins along one
long edge and blocks Metal1 to Metal4.

.. list-table::
   :header-rows: 1
   :widths: 26 22 14 38

   * - Macro
     - Lower left
     - Orientation
     - Pins face
   * - banks of lanes 0, 1, 2 (east column)
     - (960, 407.56), (960, 268.78), (960, 20)
     - MX, R0, MX
     - lane 0 up into its channel at y 526 to 656, lanes 1 and 2 into the
       channel at y 139 to 269
   * - banks of lanes 3, 4, 5, 6 (west column)
     - (20, 656.34), (20, 407.56), (20, 268.78), (20, 20)
     - R0, MX, R0, MX
     - lanes 3 and 4 into the channel at y 526 to 656, lanes 5 and 6 into
       the channel at y 139 to 269
   * - ring 1
     - (960, 676)
     - MX
     - up into the spine's mouth, above lane 0's channel; its east part,
       from x 1291, lies 59 um under the notch
   * - ring 0
     - (460, 1297.62)
     - R0
     - down into the hub, along the arm's top edge

Banks that face one channel are 130 um apart, as released, and banks back
to back 20 um apart, a gap closed to cells. The west column's top bank
ends at y 775, so the hub reaches down to it and opens over the whole
column, and the spine between the columns (x 616 to 960, 344 um) leads
from the hub to every channel. Ring 1 cannot stand on the west column as in
the area-reduced derivative: 784 um long, it would overhang the narrower
bank column by 188 um and close the spine's mouth to 156 um, where the west
lanes' wires turn down past its corner (plan 1 below).

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Region
     - Place
     - Contents
   * - hub
     - x 250 to 1291, y 800 to 1297; the spine's mouth, x 616 to 960,
       y 656 to 800; the strip west of ring 0, x 250 to 455, y 1297 to 1436
     - input, window ring control, row registers, scheduler and the seven
       lanes' operand selects
   * - lane channels
     - 130 um between facing banks, with the half of the spine beside them
     - each lane's own logic, its read word and write-back register next to
       its bank's pins
   * - register block
     - x 0 to 250, y 934 to 1436, beside the AXI4-Lite pins
     - ``slsc_reg_if`` and the register reset synchronizer
   * - normalizer
     - x 1580 to 2165, y 0 to 656, and x 1760 to 2165 up to the notch at
       y 854
     - pair buffer, reciprocal square root and history, lag units, status
       flags and pixel unit, above the pixel pins

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Span (core um)
     - Layer
   * - test pins
     - west
     - 950 to 1030
     - Metal3
   * - clocks and resets
     - west
     - 1040 to 1070
     - Metal3
   * - AXI4-Lite
     - west
     - 1080 to 1422
     - Metal3
   * - channel stream
     - inner vertical edge of the notch, 0.24 um short of it
     - 872 to 1282
     - Metal3
   * - pixel stream
     - south, under the normalizer
     - 1720 to 2150
     - Metal2

Pins keep release 1.0's order on each edge; their positions are in
:doc:`pin_order_sp`.

Routing demand
~~~~~~~~~~~~~~

The row bits fan out to the seven operand selects as in the area-reduced
derivative, about 420,000 um of wire by the same estimate, but the hub box
is now 1041 x 497 um and offers 1,078,000 um of track on each of Metal2 and
Metal4 and 1,232,000 um on each of Metal3 and Metal5. On the placed layout
the global router reads 2,372,000 um on Metal2 to Metal5 in the box, 59% of
the tracks, and 152% and 126% of the adjusted tracks on Metal2 and Metal3,
the layers that the adjustments keep for the cells' pins
(``build/sp/fp2/report/hub.txt``).

Between a lane and its bank, the bank's 108 working pins (48 data in, 48
data out, 8 address, clock and three enables) lie along 596 um of its edge,
and its bit mask and BIST pins are tied. The two-port bank had 86 working
pins on 703 um, so the channel takes about half again as many wires per um
of bank edge. A 130 um channel shared by two lanes still gives each lane
about 150 horizontal tracks on each of Metal3 and Metal5, and each of its
bank's pins needs one short vertical wire. The interleaved halves keep each
bit pair's wires within 11 um of each other. Ring 1's 140 working pins face
the spine's mouth, and the 58% of them that lie under the notch reach the
hub through the 59 um strip between the ring and the notch, about 140
horizontal tracks a layer.

Power plan
~~~~~~~~~~

The goal is judged on sign-off's power figure, on the full-rate workload
(``test=workload``, 6569 cycles) at the typical corner. Sign-off charges a
macro's Liberty ``internal_power`` groups at each input pin's toggle rate,
and weights a group with a ``when`` by the probability of its condition
taken from each pin's duty as if the pins were independent. The clock pin's
states are therefore weighted by products of the enables' duties, not by
the cycles in which the macro was in them. On the area-reduced derivative
this rule reproduces sign-off's instance table for all nine macros
(``make sp-power-table``). The rule charges a two-port bank's read duty
squared, since one net drives ``A_MEN`` and ``A_REN``, and it charges a
single-port bank the write-with-read state (55.1 pJ), which never occurs
here, whenever both enables are high part of the time. Its figure also
moves with how the enables are driven: held high between accesses, ``A_REN``
or ``A_WEN`` would add 2.4 to 3.5 mW on sign-off's figure with no change in
the energy spent, so ``A_MEN`` is asserted only on an access and ``A_REN``
is low on a write.

The table therefore gives two readings: sign-off's, and a cycle-accurate
one, which charges each cycle of each macro the energy of the state that
the workload's access counts put it in, from the same typical Liberty. Both
agree on the flops, clock tree and logic, which come from sign-off. The
derivative's column was estimated before layout, from the synthesized
netlists run on the workload, with the new logic's share scaled by the
released derivative's ratio of sign-off's figure to the netlist's.

.. list-table:: Power on the full-rate workload, mW, typical corner, before layout
   :header-rows: 1

   * - Group
     - Area-reduced, sign-off
     - Area-reduced, cycle-accurate
     - Low-power, sign-off's rule
     - Low-power, cycle-accurate
   * - banks
     - 42.66
     - 48.73
     - 28.27
     - 37.35
   * - rings
     - 0.79
     - 1.99
     - 0.79
     - 1.99
   * - flops
     - 25.27
     - 25.27
     - 25.87
     - 25.87
   * - clock tree
     - 7.52
     - 7.52
     - 7.63
     - 7.63
   * - logic
     - 17.00
     - 17.00
     - 17.88
     - 17.88
   * - total
     - 93.26
     - 100.52
     - 80.46
     - 90.74

The released banks make 6144 - 192 l reads and 6400 - 200 l writes in
lane l over the workload; the single-port banks make 19,776 reads and
20,600 writes in all, 103 of each a row, and never both in one cycle. A
two-port update costs 26.0 pJ (read) and 33.4 pJ (write) a sum, and a
single-port word 37.8 pJ and 48.4 pJ for two sums, so the cycle-accurate
bank energy falls by 26% a sum and 11.4 mW. Sign-off's rule reads a saving
of 14.4 mW, because it charges the new banks' reads and writes about half
their energy and adds 8.8 mW for the state that never occurs.

The new logic is 585 flops (4819 registers against 4234). The 385 flops of
the write-back registers are clocked only when a word waits (192 times in
the workload), and the 336 read-word flops load once a word where the 168
old-sum flops loaded every step, so the new logic adds about 1.6 mW, far
less than the 4.5 mW that 585 flops would cost at the released average of
7.75 uW. ``A_DIN`` follows the adder between writes and costs 1.9 mW of
the banks' input pin power, against 0.6 mW before.

On sign-off's rule the derivative meets 86 mW with about 5.5 mW to spare,
most of it the layout's own wires and buffers. The cycle-accurate reading
is about 4.7 mW over the goal: the single-port banks spend 86.2 pJ a word,
which sign-off under-reads by 9.1 mW, against 6.1 mW for the released
banks. That reading is not the goal's figure, but the miss is carried as
an open item with its cause. Revision B (section Revision B) meets the goal
on both readings.

After layout, sign-off run ``build/sp/signoff`` reads 82.09 mW, 1.64 mW over
the estimate on the same rule, and the pin-duty rule reproduces its
instance table for all nine macros (``make sp-power-table``,
``build/sp-power/table.rst``):

.. list-table:: Power of the low-power derivative, mW, typical corner, after layout
   :header-rows: 1

   * - Group
     - Estimate, sign-off's rule
     - Sign-off run
     - Cycle-accurate, on the run
   * - banks
     - 28.27
     - 28.27
     - 37.35
   * - rings
     - 0.79
     - 0.79
     - 1.99
   * - flops
     - 25.87
     - 26.70
     - 26.70
   * - clock tree
     - 7.63
     - 8.37
     - 8.37
   * - logic
     - 17.88
     - 17.96
     - 17.96
   * - total
     - 80.46
     - 82.09
     - 92.37

Of sign-off's 28.27 mW of banks, reads take 7.32 mW, writes 10.09 mW, the
write-with-read state that never occurs 8.81 mW and ``A_DIN`` 1.92 mW;
charged by the cycles counted, reads take 15.15 mW and writes 20.21 mW.

Power grid
~~~~~~~~~~

The derivative keeps the released grid and its TopMetal1 pitch of 75.6 um,
since those straps are the pins that the chip joins. Static drop on such a
mesh grows with the current, and the area-reduced derivative measured
0.13% at 93.3 mW. At the estimated 80.5 mW over a core 5% smaller the same
grid gives about 0.12%, far below 3%; sign-off measured 0.133% (1.60 mV)
at 82.1 mW.

Revision B
~~~~~~~~~~

Revision B of the derivative takes the logic's waste out of release 1.5,
which meets 86 mW on sign-off's figure (82.09 mW) but takes 92.37 mW charged
cycle by cycle. The banks are pure access energy and every word is read and
written once a row, so the 6.37 mW must come from the flops, clock tree and
logic. Ports, registers, pixels, the word map and the bank access schedule
(elastic write-back, reads first) are release 1.5's, as are the outline,
pins, macro placement and power grid. Its goal is at most 86 mW on both
readings, the cycle-accurate one by the method of the power table.

The change is a patch on the derivative's source (``eco/sp_rev_b.patch``),
applied by ``make eco-source`` after the bank change. The locked lane, pair
buffer and bank checkers bind by name to ``slsc_lane`` and
``slsc_pair_buffer``; the signals they read keep their names and cycles.

Power breakdown
^^^^^^^^^^^^^^^

The breakdown of release 1.5's sign-off run by unit and by kind, and of
its clock gates with their enable duty on the workload, is generated by
``make sp-power-breakdown`` and included below. Flops are 26.70 mW, the
clock tree and gates 8.37 mW, logic 17.96 mW and the macros 29.06 mW.
Three things stand out:

- 1,410 flops, 29% of the core clock's, are clocked every cycle and take
  10.57 mW; 683 of them are the pair buffer's (5.39 mW), whose 600-flop
  delay line alone takes 4.79 mW.
- Each lane keeps its own copy of the step pipeline (select, operand and
  product step, index, line and first-row flag, 38 flops, 266 in all,
  2.13 mW), though every lane's step is the scheduler's.
- The 28 operand selects take 1.84 mW in flops, 0.93 mW in logic and about
  0.74 mW in their seven gated clock branches, and 120 of the reciprocal
  unit's 260 flops (1.21 mW) only copy its history for the lag units.

The lag units' logic (about 10.4 mW with their flops, half of it into their
``weight`` and ``term`` registers) is arithmetic that every pair needs.

.. include:: power_breakdown_sp_r15.rst

Recovery items
^^^^^^^^^^^^^^

Each item is worked from the breakdown as registers times enable duty times
the typical Liberty's energies: a scan flop's clock pin takes 0.021 pJ a
clocked cycle, and its D and Q pins 0.020 and 0.011 pJ a transition. At
133 MHz a flop clocked every cycle therefore costs 2.8 uW at its clock pin
alone, and the release's flops average 7.9 uW with their data. Each clock
tree sink costs a further 1.74 uW on average (8.37 mW over 4,819 sinks).
An item's estimate counts what it adds: selects, clock gates and flops.

.. list-table:: Recovery items, estimated before the RTL, mW on sign-off's figure
   :header-rows: 1
   :widths: 22 38 13 13 14

   * - Item
     - Worked
     - Saving
     - Area (um2)
     - Timing
   * - Shared operand selects
     - 224 operand flops (1.84 mW), 26 of 28 byte selects (0.87 mW of 0.93)
       and seven gated branches (0.74 mW) go; 112 tap flops at lane 0's
       duty of 0.974 (0.92 mW), two selects (0.07 mW) and one branch of
       112 sinks (0.35 mW) come
     - 2.1
     - -61,700
     - taps are flop to flop
   * - Step pipeline in common
     - 266 lane flops of step, index, line and first-row flag (2.13 mW) go;
       23 common flops (0.18 mW) and three 5-bit subtractions of a constant
       a lane (0.05 mW) come; 243 fewer sinks (0.42 mW)
     - 2.3
     - -15,000
     - the steps fan out to seven lanes
   * - Pair ring
     - 600 delay flops clocked every cycle (4.79 mW) are clocked one cycle
       in five where a step has pairs (0.96 mW); five gates (0.03 mW) and a
       120-bit 5:1 read select (0.35 mW) come; 600 of the unit's 683
       ungated sinks (0.75 mW of tree) move to branches of one-fifth duty
       (0.53 mW saved)
     - 4.0
     - +8,900
     - select in front of the lag units' read registers
   * - Reciprocal reads in place
     - 120 lag read flops and the 20-bit current register, loaded whenever
       a step has pairs (1.21 mW), their gate and branch (0.36 mW) go; a
       seventh history entry (0.17 mW) and its 20 sinks (0.05 mW) come
     - 1.4
     - -7,700
     - none: the lag units read flops as before
   * - Total
     -
     - 9.8
     - -75,500
     -

Taken out after review: a ring for the reciprocal history (about 0.2 mW
net, since all six ages are read every cycle) and holding ``A_DIN`` between
writes (a word's high half exists only at the adder's output in its due
cycle, so it needs 336 latches on a falling-phase gated clock, about
10,000 um2 and about 0.02 ns of hold, for about 0.25 mW). The 19-bit energy
register is not a delay stage and stays.

The items are logic, so they lower both readings alike. From 92.37 mW the
cycle-accurate reading would fall to about 82.6 mW, and sign-off's to about
72.3 mW. The gate before layout is 84.4 mW cycle-accurate on the estimate
made as release 1.5's was, because layout added 1.64 mW to that estimate.

Shared operand selects
^^^^^^^^^^^^^^^^^^^^^^

Every lane's ``select_step`` is the scheduler's ``next_step`` of the cycle
before, so the j operands, channel s of the new and the departing row, are
the same in all seven lanes. Lane l's i operand is channel s - l, which is
the j operand of step s - l. The common operand unit ``slsc_operands``
(instance ``u_operands``, beside the row registers) takes both j operands
with one pair of byte-wide 32:1 selects into tap 0 at the operand edge of
each step, and shifts taps 0 to 5 into taps 1 to 6 at the same edge. Lane
l's operands are then

- ``new_j``, ``departing_j``: tap 0, in every lane;
- ``new_i``, ``departing_i``: tap l (lane 0 takes tap 0 for both).

All taps load through one clock gate, enabled by the unit's own select
flag, which is ``next_running`` a cycle late and so lane 0's select flag.
The taps give exactly release 1.5's operands at every step s from l to 31:

- a row's steps 0 to 31 follow one another without a gap (the scheduler
  starts a row only at step 31 or when idle, and the pair buffer asserts
  it), so the l edges before step s's operand edge are those of steps
  s - l to s - 1 of the same row, and tap l holds channel s - l;
- the row registers load at the edge that starts a row, which is also the
  select edge of its step 0 and the operand edge of the previous row's
  step 31; every operand edge of the row therefore reads the row's own
  registers, in back-to-back rows and after a gap alike;
- after a gap the taps hold the previous row's channels, but lane l only
  uses tap l from step l on, when l edges of the new row have refilled it;
- a core reset clears the select flag and the scheduler, so the taps stop;
  the next row starts at step 0 and refills them as after a gap; the taps
  themselves need no reset, as the lanes' operand registers had none;
- a change of window or of active lines only changes which rows reach the
  row registers and the row's line, not the steps, so it needs nothing.

A lane's step, line and first-row flag of the select and product stages
are the same in every lane, so they move into the same unit: it registers
``next_step``, ``row_line`` and ``row_first`` down the select, operand and
product stages once, and each lane keeps only its active flags, its read
flag and its index, which it forms as the step less its position. The
signals that the checkers bind to (``next_active``, ``read_enable``,
``write_enable``, ``bank_address``, the write-back register's) keep their
cycles.

The 512 row bits now reach two selects instead of 28, and the lanes take
32 operand wires each as before. The hub region loses about 62,000 um2 of
select logic (see the floorplan below).

Pair ring
^^^^^^^^^

The pair buffer held the six lags' 20-bit sums for five cycles in a shift
register of five 120-bit entries that all loaded every cycle. The sums now
wait in a ring of five entries. A slot counter, reset to 0, steps 0 to 4
every cycle; at each edge the slot's entry takes the step's sums if the
step has a pair (``sum_valid`` and a step of 1 or more), through its own
clock gate, and ``pair_sum`` is the slot's entry (entry 0 for the codes 5
to 7, which the slot never takes, so that no code reads an unknown value). Because the slot repeats
every five cycles, the entry read after edge c is the one written at edge
c - 4 from the sums of cycle c - 5, which is what the fifth entry of the
shift register held. Pair valids and the pair's step keep their delay
registers, so the lag units see ``pair_valid`` five cycles after the sums,
as the pair buffer checker requires.

- After a gap, the slot has gone on counting, and the entry read five
  cycles after a step is the one written at that step, whatever the gap.
- The lag units take ``pair_sum`` only where their pair is valid, and
  every such cycle's entry was written, since the write enable is the OR of
  the pair valids.
- A core reset clears the valids and returns the slot to 0. No pair that
  straddles the reset is read, so entries written before it are never
  used.

The entry's index is thus the time of its write modulo five, carried by the
counter rather than beside each valid. The 19-bit energy register stays as
it is.

Reciprocal reads in place
^^^^^^^^^^^^^^^^^^^^^^^^^

The reciprocal history shifts at every step's reciprocal, and the lag units'
read registers loaded ``history[m]`` (lag m's i operand) and the incoming
reciprocal (j) at every edge where a step has pairs. Such an edge also
shifts the history, since a pair's step brings its reciprocal with it (the
unit asserts it). So after the edge, where the lag units use them, the read
registers equal ``history[m+1]`` and ``history[1]``, and they hold until
the lag units' next edge. The history gains a seventh entry and the lag
units read entries 2 to 7 and entry 1 directly. At a step 0, which has
reciprocal but no pair, the history shifts and the read registers would
not have, but no lag unit takes a weight in the cycle after a step 0.

Floorplan and utilization
^^^^^^^^^^^^^^^^^^^^^^^^^

Revision B keeps release 1.5's plan 2: the same outline of 380 rows, bank
and ring places and orientations, power grid and pins. Its RTL changes
only where the hub and the lanes meet:

- The hub region holds ``u_operands`` in place of the 28 operand selects.
  The 512 row bits now reach two selects, so the hub carries about a third
  of the wire it did, and the region keeps its boxes: the freed area lowers
  its density rather than moving a boundary that the rings and the spine
  fix.
- Each lane still takes 32 operand wires from the hub, now from the taps
  instead of its own selects, and the common step, line and first-row flag
  (11 wires) fan out to all seven lanes. The channels between the bank
  columns carry the same bank pins as before and need no change.

Revision B synthesizes to 482,915 um2 of cells against 567,023 um2 for
release 1.5. Release 1.5's routed cells were 1.259 times its synthesized
ones (spares, clock tree, repair and hold buffers), so revision B should
route to about 608,000 um2, which with the macros' 682,310 um2 fills 49.6%
of the 2,601,799 um2 L core. The utilization plan is therefore 50%, with
the released band of one point either way; release 1.5 planned 53%. The
floorplan check applies the band to the routed design and its upper edge
to the placed one.

On the placed design revision B fills 48.7% of the core with 1.07 ns of
setup slack at placement and 0.89 ns after global route, and the global
router finds 1 track over the adjusted capacity and none in the hub
(release 1.5's record: 52.2%, 0.84 ns, 0.82 ns, 4 tracks, 2 in the hub).
At the route stage's global route no gcell edge exceeds the adjusted
capacity, against 7 edges and 8 tracks for release 1.5, with 2,329,000 um
of wire against 3,259,000 um. The hub's Metal2 to Metal5 demand is
879,100 um against 2,372,000 um (``build/sp/flow/report/hub.txt``).

Estimate before layout
^^^^^^^^^^^^^^^^^^^^^^

Made as release 1.5's was, from the synthesized netlist run on the workload
with the logic's share scaled by release 1.5's ratio of sign-off's figure
to the netlist's (``make sp-power-table``), revision B reads 71.04 mW on
sign-off's rule and 81.31 mW cycle-accurate, against 80.46 mW and 90.74 mW
for release 1.5, so it passes the 84.4 mW gate with 3.1 mW to spare
(71.00 mW and 81.28 mW after the ring read's change for unused slot codes).
Synthesis gives 4,348 registers against 4,819.

Clock tree for power
^^^^^^^^^^^^^^^^^^^^

The flow's items were judged on the routed layout. Release 1.5's tree
limited a leaf to 8 sinks within 80 um. Revision B's leaves take up to 16
sinks within 120 um, still with buffers of drive 2 and up: the tree has 412
fewer buffers and takes 0.75 mW less, its core clock sinks spread less
(0.178 ns against 0.196 ns at the slow corner) and setup gained 0.07 ns
in the trial.
Power recovery after setup repair, which downsizes cells on paths with
slack, raised the logic's power by 0.2 mW on this design and is not used.
The figures are in the run record Power recovery of the low-power
derivative.

Low-power derivative in a smaller outline
-----------------------------------------

Revision B cut the hub's routing demand to about a third, and the global
router finds no edge over the adjusted capacity in it, yet its outline is
the one sized for release 1.5's 28 operand selects. Level ``slsc_sp_small``
lays revision B's RTL, unchanged, into the largest L of the same shape
within 2,900,000 um2 on the die's bounding box, as a configuration of its
own beside the released one (``signoff/slsc_sp_small.toml``, settings
``flow/settings/sp_small.tcl``, build folder ``build/sp_small``). Its
function, ports, registers, pixels, bank schedule, clocks and port budgets
are revision B's, so its bench runs, locked checkers, mutants and coverage
are revision B's too.

Outline
~~~~~~~

With the released margins (10.08 um in x, 10.50 um in y), whole sites
(0.48 um) and rows (3.78 um), the die within one site of 3:2 and the notch
40% by 40% of the die, the largest L within the goal is 362 rows high. A
363rd row needs a die of at least 2089.44 x 1393.14 um, or 2,910,871 um2.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die, W x H
     - 2084.16 x 1389.36 um (W - 1.5 H = +0.12 um)
   * - notch, upper right, in the die and the core
     - 833.76 x 555.66 um (1737 sites by 147 rows; 0.4 W + 0.10 um,
       0.4 H - 0.08 um)
   * - core box
     - 2064.00 x 1368.36 um (4300 sites by 362 rows), notch from x 1230.24
       and y 812.70
   * - L-shaped core
     - 2,361,008 um2, against 2,601,799 um2 for release 1.6
   * - die bounding box
     - 2,895,649 um2 (goal 2,900,000)
   * - utilization with revision B's routed cells (615,200 um2) and the
       macros (682,310 um2)
     - 54.96%, against 49.9% for release 1.6
   * - density of the cells in the area the macros leave (1,678,698 um2)
     - 36.6%, against 37% for release 1.5 and 35.0% for the area-reduced
       derivative
   * - utilization plan
     - 55%, held within one point by the floorplan check on the routed
       design; the placed design may not exceed 56%

Revision B placed at 584,054 um2 of cells in release 1.6, which fills 53.6%
of the smaller core before the clock tree, repair and hold buffers. Its
routed cells grew from there by 5.3%, which gives the plan's 55%.

Floorplan
~~~~~~~~~

The core is 101.76 um narrower and 68.04 um lower than release 1.6's, and
the notch's lower edge falls from y 854.28 to 812.70 and its left edge from
x 1291.20 to 1230.24. The plan keeps release 1.6's structure: a column of
four banks on the west, three banks and ring 1 on the east, the spine
between them from the hub down to every channel, ring 0 along the arm's
top edge, the register block by the AXI4-Lite pins and the normalizer above
the pixel pins. Each bank's pins face its lane's channel, facing banks are
130 um apart and banks back to back 20 um, a gap closed to cells.
Coordinates are in the core, in um.

Ring 1's strip under the notch
    Ring 1 faces up, and the pins of its east part reach the hub through
    the strip between the ring and the notch. At release 1.6's place (top
    at y 794.78) the strip would fall from 59.5 um to 17.92 um, 57 tracks
    on Metal3 and Metal5 after the router's adjustments against 191, while
    66% of the ring's 140 working pins (64 data in, 64 data out, 8 address,
    the clock and three enables) lie under the notch. Moving the ring west
    cannot restore it, since the ring starts no further west than the
    spine's east edge. Ring 1 is lowered by 42 um to y 634 instead. The
    strip is then 59.92 um high (71 adjusted tracks on Metal3 and 121 on
    Metal5), and lane 0's bank, which faces no other bank, keeps 107.66 um
    up to the ring's back, more than the 65 um that a lane has in a shared
    channel. The floorplan check holds at least 59.5 um between the notch
    and a macro whose pins face up under it.

Spine
    Revision B sends each lane 32 operand wires from the taps and about 24
    common step wires (``select_step``, ``product_step``, ``product_line``,
    ``product_first``, ``next_running``, ``next_step``, ``row_line`` and
    ``row_first``). In release 1.6's placement global route
    (``build/sp/flow/report/route.guide``, flow 785d51e) 494 guides on
    Metal2 and Metal4 cross the spine at y 700, between lane 3's bank and
    ring 1, where all seven lanes' wires pass, against 859 adjusted
    vertical tracks in its 344 um (2.5 tracks per um after the router's
    adjustments of 0.65 on Metal2 and 0.15 on Metal4). Between the back to
    back banks, at y 300 to 450, 123 to 150 guides cross. The spine is
    narrowed so that the east column moves west and the normalizer gets
    back the area that the narrower core takes.

Normalizer
    The normalizer's units (pair buffer, reciprocal square root and
    history, lag units, status flags and pixel unit) placed at 297,888 um2
    of cells in release 1.6, 64.2% of its 463,950 um2 region. At release
    1.6's spine the smaller core leaves the region about 357,600 um2 (83%),
    and each 10 um taken from the spine gives back about 8,100 um2.

Ring 0
    Ring 0 stays 20 um below the core's top, at y 1229.58. Its east end
    keeps at least 30 um from the notch's edge, so that the channel stream's
    410 um span fits on that edge beside it and the strip between them is
    not closed to cells: the ring starts at x 410 and ends at x 1194.48,
    35.76 um west of the edge.

Two floorplans are judged first. They differ in the spine alone.

.. list-table::
   :header-rows: 1
   :widths: 12 14 22 24 28

   * - Plan
     - East column and ring 1 at x
     - Spine
     - Spine's vertical tracks at y 700, adjusted, against 494 guides
     - Normalizer region, and its density with release 1.6's cells
   * - 1
     - 865.00
     - 248.5 um
     - 621 (80%)
     - 434,508 um2 (68.6%)
   * - 2
     - 838.00
     - 221.5 um
     - 554 (89%)
     - 456,432 um2 (65.3%)

Both keep these places:

.. list-table::
   :header-rows: 1
   :widths: 26 24 14 36

   * - Macro
     - Lower left
     - Orientation
     - Pins face
   * - banks of lanes 0, 1, 2 (east column at x)
     - (x, 407.56), (x, 268.78), (x, 20)
     - MX, R0, MX
     - lane 0 up into its channel at y 526 to 634, lanes 1 and 2 into the
       channel at y 139 to 269
   * - banks of lanes 3, 4, 5, 6 (west column)
     - (20, 656.34), (20, 407.56), (20, 268.78), (20, 20)
     - R0, MX, R0, MX
     - lanes 3 and 4 into the channel at y 526 to 656, lanes 5 and 6 into
       the channel at y 139 to 269
   * - ring 1
     - (x, 634)
     - MX
     - up into the spine's mouth and, from x 1230.24, into the 59.92 um
       strip under the notch
   * - ring 0
     - (410, 1229.58)
     - R0
     - down into the hub, along the arm's top edge

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - Region
     - Place
     - Contents
   * - hub
     - x 250 to 1230, y 800 to 1229; the spine's mouth, from x 616.48 to
       the east column, y 656 to 800; the strip west of ring 0, x 250 to
       405, y 1229 to 1368
     - input, window ring control, row registers, scheduler and
       ``u_operands``
   * - lane channels
     - 130 um from each bank's pin edge, with the half of the spine beside
       them
     - each lane's own logic; lane 0's channel ends at ring 1's back
   * - register block
     - x 0 to 250, y 866 to 1368, beside the AXI4-Lite pins
     - ``slsc_reg_if`` and the register reset synchronizer
   * - normalizer
     - from 620 um east of the east column's x to the core's east edge,
       y 0 to 614 (20 um under ring 1), and from 15.52 um east of ring 1's
       end up to the notch at y 812
     - the normalizer's units, above the pixel pins

Pins keep release 1.0's order on each edge. The west spans move down by
the 68.04 um that the core loses in height, the pixel span west by the
101.76 um it loses in width, and the channel stream keeps its 410 um on
the notch's 555.66 um edge, from 12 um above its lower end.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Span (core um)
     - Layer
   * - test pins
     - west
     - 882 to 962
     - Metal3
   * - clocks and resets
     - west
     - 972 to 1002
     - Metal3
   * - AXI4-Lite
     - west
     - 1012 to 1354
     - Metal3
   * - channel stream
     - inner vertical edge of the notch, 0.24 um short of it
     - 825 to 1235
     - Metal3
   * - pixel stream
     - south, under the normalizer
     - 1618 to 2048
     - Metal2

Their positions are in :doc:`pin_order_sp_small`.

Power grid, clock tree and spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid is the released one, sited by the new outline: Metal1 rails,
Metal5 straps 1.2 um wide every 20 rows, TopMetal1 straps 2.2 um wide on
the 75.6 um pitch from 13.6 um, which are the pins the chip joins, and the
memories' own Metal5 straps. A check holds the straps to those widths,
pitch and offsets. At revision B's 72.65 mW the same mesh over a core 9%
smaller gives about 0.12% of static drop, against the limit of 3%.

The clock tree, spare groups and scan chains are revision B's plan: leaves
of up to 16 sinks within 120 um with buffers of drive 2 and up, about 1%
of spare cells in revision B's groups, each placed by its registers after
global placement, no spare flop at the end of a chain, and every scan
output held low outside test.

Floorplans judged
~~~~~~~~~~~~~~~~~

The same cells fill about 53.6% of the smaller core at placement against
revision B's 48.7%, so revision B's record (1 track over the adjusted
capacity at placement, none at the route stage) is a comparison and not a
gate. A plan is judged at the route stage's first global route, after the
clock tree and repair, against the area-reduced derivative's record, the
nearest in fill (54.4% placed, 547 tracks over the adjusted capacity at
the route stage, routed with no violation), with the demand in ring 1's
strip and in the hub, and with timing nearly met. The best plan is routed.
Plan 2 was routed; the trials are in the run record Floorplans of the
low-power derivative in the smaller outline.

Results
~~~~~~~

Sign-off run ``build/sp_small/signoff`` (flow commit 02affef, plan 2):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6 (revision B)
     - Smaller outline
   * - die bounding box (goal 2,900,000 um2)
     - 3,185,760 um2
     - 2,895,649 um2
   * - utilization of the L core (plan)
     - 49.9% (50%)
     - 55.0% (55%)
   * - setup, slow corner
     - +0.564 ns
     - +0.429 ns
   * - hold, fast corner
     - +0.083 ns
     - +0.059 ns
   * - power, sign-off's reading (goal 86 mW)
     - 72.65 mW
     - 72.73 mW
   * - power, memories charged cycle by cycle (goal 86 mW)
     - 82.92 mW
     - 83.01 mW
   * - static IR drop (limit 3%)
     - 0.106%
     - 0.101%
   * - cycles a pixel, latency
     - 32, 64
     - 32, 64

The worst setup path runs, as in release 1.6, into a bank's write data: from
the common step pipeline (``u_operands.product_step[0]``) through lane 0's
adder to ``A_DIN[47]`` of its bank, +0.429 ns at the slow corner. The
bank's clock arrives 0.26 ns before the launching register's, and the pin
carries 1.39 ns of hold delay cells against the bank's hold time. The power
rises by 0.08 mW on either reading.

ECO E, scan outputs held low outside test
-----------------------------------------

The derivatives' scan stitch drives each ``scan_out`` port through an AND
of its chain's last flop with ``test_mode``, so a scan output reads 0
whenever ``test_mode`` is low. The base, the ECO revision, the speed grade
and ECO C were stitched without that gate. Six of their eight chains end on
a data register without reset, whose unknown value shows at ``scan_out``
for 72 samples after reset, and the four-state reset check fails on their
routed netlists. ECO E brings the gate to the latest stepping of both
lines, as a late change of a shipped layout:

- on the ECO revision (release 1.0), which has no spare cells, from new
  cells placed in fill (signoff configuration ``slsc_eco_e``);
- on ECO C (release 1.2), from the speed grade's spare cells in Metal1 to
  Metal5 and Via1 to Via4 alone (``slsc_160e``).

The base, the speed grade and ECO C ship as they are. The RTL of each line
is unchanged, since it ties ``scan_out`` low and the gate belongs to scan
insertion. Pins, pin order, outline, placement, clock tree and power grid
are frozen, and the core periods stay 7.518 ns and 6.25 ns.

Change
~~~~~~

Every one of the eight scan outputs is gated, also the two whose chains end
on a register with reset, so that one rule holds for each port and a later
change that ends a chain elsewhere brings no unknown back. On each layout
the port buffer of ``scan_out[i]`` takes its chain's last net, which may
also feed logic. The ECO inserts an ``sg13g2_and2_1`` between that net and
the port buffer: input A takes the chain's net, input B takes
``test_mode``, and the port buffer's input moves to the gate's output. The
chain's net keeps its other loads and its load count.

``test_mode`` is constant in both modes: case analysis holds it at 0 in
``func`` and at 1 in ``shift``. Functional timing therefore sees a
constant ``scan_out``, and the change is timed in shift mode (shift SDC,
``scan_en`` timed as a scan input), where each gated path runs from the
chain's last flop to ``scan_out`` against the 40 ns scan clock with 8 ns of
output budget.

On these layouts the ``test_mode`` port has no port buffer. Its net drives
the two reset synchronizers' muxes (an ``sg13g2_mux2``, an ``sg13g2_inv_1``
and an ``sg13g2_a22oi_1``) and an antenna diode. Sign-off's port rule asks
a buffer at each port that switches, and ``test_mode`` does not switch in
either mode. The gates never take the port's net. They take ``test_mode``
from buffers whose inputs are on it, so the port net gains only buffer
inputs. Delay cells are not used in that branch, because the floorplan
check traces ``test_mode`` through buffers and inverters alone.

The scan shift check and the floorplan check accept only an ``and2`` at a
scan output, with its other input traced to ``test_mode`` through buffers
and an even count of inverters. Equivalence removes ``scan_out`` from both
sides, so these two structural checks, the four-state reset check and a
fixture that moves one gate's ``test_mode`` input to ``scan_en`` hold the
gates.

ECO revision: new cells
~~~~~~~~~~~~~~~~~~~~~~~

The eight gates and one ``sg13g2_buf_2`` that feeds their B inputs are new
cells, each placed in the nearest run of fill beside the port buffers at
the west edge (x 13.7 um, y 954 to 1007 um), with no other cell moved.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Net that gains a load
     - Loads before
     - Loads after
   * - ``test_mode`` (port net, antenna diode aside)
     - 3
     - 4
   * - ``test_mode_scan`` (new, from the branch buffer)
     - none
     - 8 (the limit is 8)
   * - each chain's last net
     - port buffer and 1 to 3 logic loads
     - the same count, the gate in place of the port buffer

Each gate drives only its port buffer beside it (3 fF, 0.05 to 0.07 ns of
slew at the slow corner), and the branch net is 59.9 um long.

ECO C: spares
~~~~~~~~~~~~~

A spare is free only when every input is on its own group's tie net and its
output is open. The stage builds its pool from free spares alone and stops
when a chosen cell breaks that rule, so ECO C's 16 spares can never be
rewired. ECO C's page leaves 35 free ``sg13g2_and2_1``, 33 free
``sg13g2_buf_2`` and 72 free ``sg13g2_inv_1``.

Each chain weighs a free AND gate by its distance from the chain's last
flop plus twice its distance to the port buffer, and the assignment with
the least total weight is taken, one gate per chain. A gate on the chain's
way to the port adds no chain wire, and the doubled port distance keeps the
gates near the west edge, where both the gate's output and ``test_mode``
run. The spare groups lie on a grid of about 415 um, so the gates span
about 1 mm by 1.2 mm.

An ``sg13g2_and2_1`` drives about 0.09 pF within the slew limit (0.595 ns
at the slow corner), so a gate farther than 700 um from its port buffer
drives it through the nearest free ``sg13g2_buf_2``. An ``sg13g2_buf_2``
reaches about 1.1 mm of wire within the same limit, so one buffer cannot
feed all eight gates, which take about 3.3 mm of tree. Each gate takes
``test_mode`` from a node beside it, its group's free ``sg13g2_buf_2`` or
else its group's two free inverters in series, and the nodes are joined in
a spanning tree from the ``test_mode`` pin, each node to the nearest one
already joined.

.. list-table::
   :header-rows: 1
   :widths: 8 18 14 12 12 12 12 12

   * - Chain
     - Gate
     - Place (um)
     - Chain net (um)
     - Output net (um)
     - Output buffer
     - Load at output (pF)
     - Slew (ns)
   * - 0
     - ``spare_g33_and0``
     - 11, 1257
     - 305
     - 303
     - none
     - 0.032
     - 0.212
   * - 1
     - ``spare_g00_and0``
     - 203, 217
     - 965
     - 950
     - ``spare_g00_buf0``
     - 0.116
     - 0.377
   * - 2
     - ``spare_g06_and0``
     - 203, 633
     - 1941
     - 536
     - none
     - 0.055
     - 0.360
   * - 3
     - ``spare_g07_and0``
     - 618, 633
     - 1265
     - 965
     - ``spare_g07_buf0``
     - 0.122
     - 0.393
   * - 4
     - ``spare_g12_and0``
     - 203, 1045
     - 1545
     - 253
     - none
     - 0.026
     - 0.181
   * - 5
     - ``spare_g13_and0``
     - 618, 1045
     - 1451
     - 661
     - none
     - 0.067
     - 0.433
   * - 6
     - ``spare_g14_and0``
     - 1033, 1045
     - 682
     - 1084
     - ``spare_g14_buf0``
     - 0.126
     - 0.406
   * - 7
     - ``spare_g16_and0``
     - 203, 1457
     - 529
     - 642
     - none
     - 0.061
     - 0.394

Load and slew are those of the net into the port buffer, at the slow
corner in shift mode. Where a gate drives an output buffer, the gate's own
net is under 16 um long.

The ``test_mode`` tree uses four buffers and four inverter pairs. Slews
are read at the slow corner with the case analysis lifted, and the worst
is 0.511 ns.

.. list-table::
   :header-rows: 1
   :widths: 22 26 30 10 12

   * - Net
     - Driver
     - Loads
     - Wire (um)
     - Slew (ns)
   * - ``test_mode`` (port)
     - the chip
     - the synchronizers' three cells, ``spare_g12_buf0``,
       ``spare_g33_buf0`` (3 loads before)
     - 
     - 0.206
   * - ``test_mode_scan4``
     - ``spare_g12_buf0``
     - gate g12, ``spare_g06_buf0``, ``spare_g13_inv0``
     - 1213
     - 0.511
   * - ``test_mode_scan2``
     - ``spare_g06_buf0``
     - gate g06, ``spare_g07_inv0``, ``spare_g00_inv0``
     - 1199
     - 0.487
   * - ``test_mode_scan0``
     - ``spare_g33_buf0``
     - gate g33, ``spare_g16_buf0``
     - 410
     - 0.160
   * - ``test_mode_scan5``
     - ``spare_g13_inv1`` (pair of g13)
     - gate g13, ``spare_g14_inv0``
     - 423
     - 0.506
   * - ``test_mode_scan7``, ``test_mode_scan1``, ``test_mode_scan3``,
       ``test_mode_scan6``
     - ``spare_g16_buf0`` and the pairs of g00, g07 and g14
     - their own group's gate
     - 7 to 13
     - 0.039 to 0.054

Each pair's inner net (``test_mode_scanN_n``) loads only its second
inverter. The gates' output nets load only the port buffer or the output
buffer, and each chain's last net keeps its count, the gate in place of
the port buffer. The change uses 8 AND gates, 7 buffers and 8 inverters,
23 spares, and leaves 465 of the grade's 504.

Timing
~~~~~~

Functional timing is unchanged on both lines, since ``test_mode`` is 0 and
the gated paths are constant. Shift mode is timed with ``scan_en`` as a
scan input on both lines (``make eco-e-shift``, ``make g160e-shift``),
and each scan output keeps these slacks against its 8 ns output budget:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Output
     - ECO revision, setup slow (ns)
     - ECO revision, hold fast (ns)
     - ECO C, setup slow (ns)
     - ECO C, hold fast (ns)
   * - ``scan_out[0]``
     - 29.805
     - 0.379
     - 29.894
     - 0.335
   * - ``scan_out[1]``
     - 30.080
     - 0.335
     - 30.039
     - 0.373
   * - ``scan_out[2]``
     - 30.131
     - 0.450
     - 28.857
     - 0.708
   * - ``scan_out[3]``
     - 30.295
     - 0.289
     - 29.736
     - 0.499
   * - ``scan_out[4]``
     - 29.890
     - 0.464
     - 30.131
     - 0.410
   * - ``scan_out[5]``
     - 29.941
     - 0.443
     - 29.569
     - 0.506
   * - ``scan_out[6]``
     - 30.296
     - 0.358
     - 30.031
     - 0.427
   * - ``scan_out[7]``
     - 30.190
     - 0.363
     - 29.955
     - 0.462

ECO F, core reset taken in on core_clk edges
--------------------------------------------

A core reset alone leaves the beamformer and the scan converter running,
and both sample ``s_chan_tready`` and the pixel outputs on ``core_clk``.
The core domain's bulk reset came from release stages that
``core_rst_n`` cleared at once, so it reached the pixel register's clear
pins and the ``tready`` gate between edges, through about 2.6 ns of reset
tree that no constraint timed. ECO F makes the core reset change these
outputs only just after a ``core_clk`` edge, on every configuration: the
base, the ECO revision, the speed grade, ECO C, the area-reduced
derivative, ECO D, the low-power derivative in both outlines, and ECO E on
both lines. Pins, pin order, outline, placement, clock tree and power grid
are frozen, and the core periods stay as they were.

Change
~~~~~~

In ``slsc_reset_sync`` the bulk reset ``rst_n`` comes from the two plain
stages that already gave ``rst_sync_n``, so both are asserted and released
just after the second core edge that sees the port's new level. The pixel
output register (``m_pix_tvalid``, ``m_pix_tdata``, ``m_pix_tuser``) takes
its reset synchronously, so it clears at the third core edge after the
assertion and its clock-to-output path is the only path to the pins.
``s_chan_tready`` stays gated with ``rst_n``. The change is the patch
``eco/f_reset.patch``, and ``eco/f_reset_d.patch`` on the ECO D revisions,
whose pixel unit has the clamp; make applies it to a copy of each
revision's sources.

With ``rst_n`` taken from a flop, the flops that it clears change as a
timed path from the second stage, never between edges because the port
moved. The frame error's set pulse and, from ECO B on, the lag units'
clips are such flops. At the third edge, the first at which the status
flags could take a cleared value, ``rst_sync_n`` is already 0 at the flags,
so their D inputs are 0 and their clock gate is enabled whatever those
flops do.

Layout
~~~~~~

One stage, ``eco/eco_f.tcl``, makes the change on each routed layout, and
each line's start is its configuration's layout as released:

- The reset mux (an ``sg13g2_mux2`` selected by ``test_mode``) takes the
  release stage at polarity 1 on its A0 input. A0 moves to a new
  ``sg13g2_inv_4`` placed beside the second plain stage and driven by it,
  since the stage is an ``sg13g2_sdfrbpq_1`` whose output already drives
  the synchronized reset's gate and a scan input.
- Each of the 20 pixel flops gets a new ``sg13g2_and2_1`` at D, of its old
  D net and the reset leaf that cleared it, and its clear pin moves to one
  of three new ``sg13g2_tiehi`` cells, seven flops each at most.

The change adds 24 cells in fill beside the cells they serve, moves,
resizes and removes none, and routes the 49 to 51 nets that it touches
again. The release stages stay in place with their scan path (on the base,
the release stage's output reaches the next chain through an inverter pair
that also fed the mux), so every chain keeps its length. They drive
nothing outside scan, and equivalence matches the registers without
pairing them one to one.

Timing
~~~~~~

The stage times the reset's paths from the second plain stage on the
extracted layout at the slow corner for setup and the fast corner for
hold, and stops on a miss:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Line
     - ``s_chan_tready`` gate, setup slow (ns)
     - ``s_chan_tready`` gate, hold fast (ns)
     - pixel D pins, setup slow (ns)
     - pixel D pins, hold fast (ns)
   * - base
     - 0.544
     - 1.077
     - 1.642
     - 1.354
   * - ECO revision
     - 0.543
     - 1.077
     - 1.636
     - 1.355
   * - speed grade
     - 0.396
     - 0.613
     - 0.822
     - 1.346
   * - ECO C
     - 0.395
     - 0.613
     - 0.822
     - 1.344
   * - area-reduced derivative
     - 0.085
     - 1.010
     - 1.828
     - 1.268
   * - ECO D
     - 0.084
     - 1.011
     - 1.716
     - 1.298
   * - low-power derivative
     - 1.681
     - 0.579
     - 1.875
     - 1.331
   * - smaller outline
     - 1.466
     - 0.621
     - 1.185
     - 1.739
   * - ECO E on the ECO revision
     - 0.542
     - 1.077
     - 1.636
     - 1.355
   * - ECO E on ECO C
     - 0.393
     - 0.614
     - 0.819
     - 1.345

The ``tready`` gate's path is judged against the port's 3.0 ns output
budget, and on the derivative its slack is thin because the second stage
also drives a scan path of 850 um. With the flops' clear arcs timed as
well, no path reaches an ``m_pix`` port. Clear arcs still reach
``s_chan_tready`` through the input unit's flops (their worst slack is
-2.556 ns on the ECO E line and -0.212 ns in the smaller outline). Those
flops are cleared by the same reset that holds the gate at 0, so once the
gate's own path has settled the port is 0 whatever they do. The reset hold
check proves this on each routed netlist by three-valued logic: with the
plain stages at 0, ``test_mode``, ``scan_en`` and ``core_rst_n`` at 0, and
every other register and input unknown, ``s_chan_tready``, the pixel
flops' D pins and the status flags' D pins must be 0 and the flags' clock
gate enable 1. Each starting netlist fails it at ``s_chan_tready``.
Recovery and removal at the clear pins are sign-off's.

Power-up
~~~~~~~~

The pixel register has no clear pin, so from power-up it holds its start
value until the third core edge of the first reset, and nothing may take a
pixel from the stream before that edge. From then on ``m_pix_tvalid`` is 0
until two core cycles after the release, as in every core reset. The bench
takes no pixel in the first three sampled cycles of the power-up reset and
checks ``m_pix_tvalid`` from the fourth, so gate simulation from random and
all-ones starts judges the outputs once the reset has reached them.
