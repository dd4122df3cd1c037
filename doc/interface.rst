Interface
=========

The SLSC engine (top module ``slsc``) takes focused channel rows from the
receive beamformer on an AXI4-Stream slave, forms one short-lag spatial
coherence pixel per row and sends it to the scan converter on an
AXI4-Stream master without backpressure. An AXI4-Lite slave on the register
clock sets the maximum lag, the window length and the active lines, and
reports framing errors.

Ports
-----

All ports are single-ended, active high unless the name ends in ``_n``.

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 10 52

   * - Port
     - Dir
     - Clock
     - Edge
     - Use
   * - ``core_clk``
     - in
     - 
     - west
     - Core clock, 7.518 ns (133 MHz).
   * - ``core_rst_n``
     - in
     - async
     - west
     - Core domain reset.
   * - ``reg_clk``
     - in
     - 
     - west
     - Register clock, 15.036 ns. It is divided from ``core_clk`` outside
       the block and rises with every other rising edge of ``core_clk``.
   * - ``reg_rst_n``
     - in
     - async
     - west
     - Register domain reset.
   * - ``s_chan_tvalid``
     - in
     - core_clk
     - notch
     - Channel stream beat valid.
   * - ``s_chan_tready``
     - out
     - core_clk
     - notch
     - Channel stream ready.
   * - ``s_chan_tdata[63:0]``
     - in
     - core_clk
     - notch
     - Beat ``b`` of a row carries channels ``8b`` to ``8b+7``, channel
       ``8b`` in bits 7:0. Samples are signed 8-bit.
   * - ``s_chan_tuser[3:0]``
     - in
     - core_clk
     - notch
     - Bits 2:0 give the receive line; bit 3 marks the first row of a line.
       Both are read on the first beat of a row only.
   * - ``s_chan_tlast``
     - in
     - core_clk
     - notch
     - Marks the last beat of a row (beat 3).
   * - ``m_pix_tvalid``
     - out
     - core_clk
     - south
     - Pixel valid, one cycle per pixel.
   * - ``m_pix_tdata[15:0]``
     - out
     - core_clk
     - south
     - Pixel, signed, 12 fraction bits.
   * - ``m_pix_tuser[2:0]``
     - out
     - core_clk
     - south
     - Receive line of the pixel.
   * - ``s_axil_awvalid``, ``s_axil_awready``, ``s_axil_awaddr[7:0]``
     - in, out, in
     - reg_clk
     - west
     - Write address channel.
   * - ``s_axil_wvalid``, ``s_axil_wready``, ``s_axil_wdata[31:0]``,
       ``s_axil_wstrb[3:0]``
     - in, out, in, in
     - reg_clk
     - west
     - Write data channel.
   * - ``s_axil_bvalid``, ``s_axil_bready``, ``s_axil_bresp[1:0]``
     - out, in, out
     - reg_clk
     - west
     - Write response channel.
   * - ``s_axil_arvalid``, ``s_axil_arready``, ``s_axil_araddr[7:0]``
     - in, out, in
     - reg_clk
     - west
     - Read address channel.
   * - ``s_axil_rvalid``, ``s_axil_rready``, ``s_axil_rdata[31:0]``,
       ``s_axil_rresp[1:0]``
     - out, in, out, out
     - reg_clk
     - west
     - Read data channel.
   * - ``test_mode``
     - in
     - static
     - west
     - 1 in the scan modes. Bypasses the reset synchronizers.
   * - ``scan_en``
     - in
     - scan_clk
     - west
     - Scan shift enable. Also holds every clock gate open.
   * - ``scan_in[7:0]``
     - in
     - scan_clk
     - west
     - Scan chain inputs.
   * - ``scan_out[7:0]``
     - out
     - scan_clk
     - west
     - Scan chain outputs. Driven low in the RTL; the chains are stitched in
       the layout. On the derivatives and after ECO E each output is the AND
       of its chain and ``test_mode``, so it reads 0 whenever ``test_mode``
       is low and follows its chain when ``test_mode`` is high.

Registers
---------

The register file is on ``reg_clk``. Addresses are byte addresses; only
``awaddr[7:2]`` and ``araddr[7:2]`` are decoded, so bits 1:0 are ignored.
Reserved bits read 0 and ignore writes. A byte lane is written only when its
``wstrb`` bit is 1.

.. list-table::
   :header-rows: 1
   :widths: 10 12 14 10 10 44

   * - Address
     - Register
     - Field
     - Bits
     - Reset
     - Access and meaning
   * - 0x00
     - CTRL
     - ``max_lag``
     - 2:0
     - 6
     - Read/write. Largest lag summed into the pixel. 1 to 6 are used as
       written; 0 acts as 1 and 7 acts as 6, and the field reads back as
       written.
   * - 0x00
     - CTRL
     - ``truncate``
     - 4
     - 0
     - Reserved in the base and ECO revisions; reads 0. In the ECO C
       revision read/write in the byte lane of ``max_lag``. 1 makes the lag
       units' align stage truncate as in the base revision, and 0 keeps the
       ECO revision's rounding. Taken at every row start with ``max_lag``
       (:doc:`specification`, section ECO C revision).
   * - 0x00
     - CTRL
     - ``clamp``
     - 5
     - 0
     - Reserved up to the ECO C revision; reads 0. In the ECO D revision
       read/write in the byte lane of ``max_lag``. 1 sends a negative pixel
       as 0, and 0 sends every pixel as in the ECO C revision. Taken at every
       row start with ``max_lag`` (:doc:`specification`, section ECO D
       revision).
   * - 0x00
     - CTRL
     - ``window_16``
     - 8
     - 1
     - Read/write. 1 selects a window of 16 rows, 0 a window of 8 rows.
   * - 0x04
     - LINES
     - ``active``
     - 7:0
     - 0xFF
     - Read/write. Bit ``L`` makes receive line ``L`` active.
   * - 0x08
     - STATUS
     - ``frame_error``
     - 0
     - 0
     - Sticky, write one to clear. Set by a framing error on the channel
       stream.
   * - 0x08
     - STATUS
     - ``saturated``
     - 1
     - 0
     - Reserved in the base revision; reads 0. In the ECO revision sticky,
       write one to clear, and set by a clip of any lag accumulator.

Every other address in 0x00 to 0xFF is unmapped. A read of an unmapped
address returns 0 with ``rresp`` SLVERR (2'b10); a write to one changes
nothing and returns ``bresp`` SLVERR. Mapped accesses return OKAY.

AXI4-Lite transfers
~~~~~~~~~~~~~~~~~~~

The slave takes one write and one read at a time. A transfer is accepted
at the ``reg_clk`` edge of its handshake, at which its ready and valid are
both 1. Once ``awvalid`` and ``wvalid`` are both 1, ``awready`` and
``wready`` rise together in the next cycle for one cycle, and the write is
accepted at the edge that ends that cycle. The register changes at that
edge, and ``bvalid`` follows in the next cycle and holds until ``bready``.
No new write is taken while ``bvalid`` is 1. Once ``arvalid`` is 1 and no
read data is waiting, ``arready`` rises in the next cycle for one cycle,
and the read is accepted at the edge that ends it. ``rvalid`` follows with
the value that the register held at the accepting edge, and holds until
``rready``. A write and a read may be accepted at the same edge; the read
then returns the value from before the write.

ECO revision
~~~~~~~~~~~~

The ECO revision rounds in the lag units' align stage, which changes some
pixel values (:doc:`specification`, section Numeric formats), and makes
STATUS bit 1 ``saturated``, a flag with the rules of ``frame_error``. It is 1
from the core clock edge at which any of the six lag accumulators clips. A
write of 1 to bit 1 with ``wstrb[0]`` set clears it at the first
``core_clk`` edge after the accepting ``reg_clk`` edge, unless a clip sets it
at the accepting edge or the edge after. A core reset clears it at the third
core edge after the reset is asserted, and clips still in the pipeline are
lost with their rows. A register reset clears it at the ``core_clk`` edge
after the third ``reg_clk`` edge after the assertion, and a clip that sets
it at that third edge or later sets it again. A write of 1 to one STATUS bit
leaves the other flag as it is.

ECO D revision
~~~~~~~~~~~~~~

The ECO D revision makes CTRL bit 5 ``clamp``. The bit was reserved before,
and reserved bits ignore writes, so software that wrote 1 there (a write of
0xFF or of all ones with ``wstrb[0]``, for example) changed nothing in the
earlier revisions but sets ``clamp`` in ECO D. Such software must write 0 to
bit 5 to keep the ECO C revision's pixels. ``truncate``, ``max_lag``, STATUS
and every other field keep their meaning.

Scan test
---------

The tester raises ``test_mode`` before a test and holds it high throughout,
which bypasses the reset synchronizers, and keeps both resets released. It
shifts with ``scan_en`` high on ``scan_clk``, applied at ``core_clk`` and
``reg_clk``, and captures with one clock while ``scan_en`` is low and
``test_mode`` stays high. The gate of ECO E and of the derivatives is open
in both phases, so the shift protocol and the chain lengths are those of
the ungated layouts. In functional operation ``test_mode`` is tied low, and
every ``scan_out`` reads 0 from reset on.

Channel stream
--------------

A row is four beats, channels 0 to 7 first, and its last beat carries
``tlast``. Rows of up to eight receive lines may be interleaved row by row.
``tuser`` is read from the first beat of a row; on the other beats it is
ignored.

Row framing
~~~~~~~~~~~

The input counts the beats of each run that ends in ``tlast``.

* A run of exactly four beats, the fourth with ``tlast``, is a row.
* A run that ends with ``tlast`` on its first, second or third beat is
  dropped. So is a run whose fourth beat lacks ``tlast``; its beats are
  dropped up to and including the next ``tlast``.
* Dropping a run sets ``frame_error``, except for the first run after a
  core reset, which is taken as the tail of a row that the reset cut and is
  dropped silently when it is short. A long first run sets ``frame_error``
  like any other. A first run of four beats with ``tlast`` is an ordinary
  row.
* The line named by a dropped run's first beat restarts: its next row
  counts as its first. A dropped run never changes the window ring or the
  pair sums.

A drop shows at the beat that carries ``tlast`` too early, or at a fourth
beat without ``tlast``. ``frame_error`` is 1 from the core clock edge after
the one that accepts that beat.

Beats of a dropped run are accepted (``tready`` is 1) at the rate of
ordinary beats, so a faulty sender is never stalled indefinitely.

Lines and windows
~~~~~~~~~~~~~~~~~

A row is the first of its line when ``tuser[3]`` is 1 on its first beat, or
when its line has restarted (after a core reset, or after a dropped run of
that line). At its first row a line takes ``window_16`` and its bit of
``active`` as they stand at the edge that accepts that first beat, and keeps
them until its next first row. Later writes to ``window_16`` or ``LINES`` do
not affect the line before then.

A row of an active line enters its line's window. The window holds the last
8 or 16 rows of the line, or all rows since the first row if there are
fewer. A row of an inactive line is accepted and dropped and gives no
pixel; it does not set ``frame_error``.

``max_lag`` is taken at every row start, as it stands before the core clock
edge that starts the row. A write to CTRL that changes the register at that
same edge is seen from the next row on.

Flow control and latency
~~~~~~~~~~~~~~~~~~~~~~~~

The engine starts at most one row every 32 core cycles. ``tready`` may fall
on any beat. The last beat of a row is accepted only when that row will
start soon enough for its pixel to leave within 64 core cycles, so every
pixel leaves at most 64 cycles after the cycle in which its row's last beat
was accepted. A sender that offers beats back to back is held to one row
every 32 cycles. Beats of a dropped run and of inactive lines are not held
by this rule, except the fourth beat of a run of an active line. That beat
is held whether or not it carries ``tlast``, because ``tready`` never
depends on the beat offered. While a whole row waits for its start,
``tready`` is 0 from the edge after its last beat through the edge that
starts it.

Pixel stream
------------

Each row of an active line gives exactly one pixel, and pixels leave in the
order in which their rows were accepted. ``m_pix_tvalid`` is 1 for one cycle
per pixel, and never in two cycles in a row closer than 32 cycles apart.
``m_pix_tuser`` carries the row's line. While ``m_pix_tvalid`` is 0,
``m_pix_tdata`` and ``m_pix_tuser`` hold the last pixel's values, and are 0
after a core reset. All three change only just after a ``core_clk``
edge. There is no ``tready``: the receiver takes every pixel.

The pixel value is defined bit-exactly in the specification
(:doc:`specification`, section Numeric formats). In the ECO D revision
``clamp`` sends a negative pixel as 0 (section ECO D revision there).

Resets
------

Each domain has its own reset, which may be asserted and released at any
time. A two-stage synchronizer of the domain's clock takes both edges in,
so every output changes only just after a clock edge of its own domain, at
the edges given below, and a reset takes effect only while its clock runs.
A reset pulse must be at least two cycles of its own clock long. ``reg_rst_n`` is the AXI4-Lite reset: reset the master with
it, or have no transfer outstanding when it is asserted, because a
transfer in progress is lost.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Event
     - Core domain
     - Register domain
   * - ``core_rst_n`` alone
     - ``s_chan_tready`` falls at the second core edge after the reset is
       asserted, and ``m_pix_tvalid`` falls and ``m_pix_tdata`` and
       ``m_pix_tuser`` clear at the third. Both stay 0 until two core
       cycles after the release. Beats are accepted by the normal rules up
       to the second edge. A partly received row is then dropped, and rows
       that have not yet sent their pixel send none, except a pixel that
       stands at the outputs after the second edge, which is sent whole
       and taken at the third. After release every line restarts and the
       first run is treated as a possible tail (see Row framing).
     - CTRL and LINES keep their values. STATUS ``frame_error`` is cleared
       at the third core edge after the reset is asserted and reads 0
       until the reset is released. A flag that a framing error or clip
       sets at the first or second edge is cleared at the third as well,
       and nothing sets it after that until the release. AXI4-Lite
       transfers go on.
   * - ``reg_rst_n`` alone
     - Rows go on. A line whose first row's first beat is accepted after
       the third ``reg_clk`` edge after the assertion takes the defaults,
       and a row that starts after that edge takes the default
       ``max_lag``.
     - ``awready``, ``wready``, ``arready``, ``bvalid`` and ``rvalid`` are 0
       from the second ``reg_clk`` edge after the reset is asserted until
       two cycles after its release, and a transfer in progress is lost. A
       write whose handshake completes at that second edge still changes
       its register, and its response is lost. CTRL and LINES return to
       their defaults at the third ``reg_clk`` edge. ``frame_error`` is
       cleared at the ``core_clk`` edge after it, and a framing error that
       sets the flag at that third edge or later sets it again.
   * - Both
     - As above.
     - As above.

The first cycle after a synchronizer releases its domain behaves like any
other: a beat or an AXI4-Lite request offered then is taken by the normal
rules.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - Framing error and a write of 1 to ``frame_error``
     - A write of 1 accepted at a ``reg_clk`` edge clears the flag at the
       next ``core_clk`` edge. If a framing error sets the flag at either of
       these two edges, the flag is 1 afterwards.
   * - Write to CTRL at the edge that starts a row
     - The row takes the old ``max_lag``, and the old ``truncate`` and
       ``clamp`` in the revisions that have them.
   * - Write to CTRL or LINES at the edge that accepts a first row's first
       beat
     - The line takes the old ``window_16`` and ``active`` bit.
   * - AXI4-Lite write and read accepted at one edge, same register
     - The read returns the value from before the write.
   * - Register reset at any phase around a row start
     - A row that starts at or before the third ``reg_clk`` edge after
       the assertion takes the values that stand before its start edge, as
       at any other time, and a later row takes the defaults, all fields
       together.
   * - Core reset asserted in the cycle after the edge that accepts the
       bad beat
     - The flag is 1 from the next core edge and is cleared at the third
       core edge after the assertion, with the rest of the core reset.
