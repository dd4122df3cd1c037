Sign-off of the low-power derivative
====================================

The low-power derivative (configuration ``signoff/slsc_sp.toml``, floorplan
plan 2 of :doc:`sp_floorplans`) was laid out by ``make sp-layout`` and
signed off in ``build/sp/signoff`` at commit f49698c (flow) with the views
of 2291c81.

::

    PASS  bench        16 of 16 items passed, 19 s
    PASS  electrical   19 of 19 items passed, 92 s
    PASS  slack        36 of 36 items passed, 93 s
    PASS  mutants      2 of 2 items passed, 143 s
            note: survivor 4 (all): .../eco/source/sp/rtl/slsc_lane.sv:73: g_lane[2].u_lane.next_active stuck at 1
    PASS  power        4 of 4 items passed, 205 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: bench_cycles_per_pixel=32 bench_pixel_latency_cycles=64 synth_cells=39013 die_area_um2=3.1858e+06
             cell_area_um2=7.1368e+05 power_mw=82.092 setup_slack_ns=0.56949 hold_slack_ns=0.048281
    SIGNOFF PASS slsc_sp: 31 passed; not applicable: levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal or limit
     - Sign-off
   * - die bounding box
     - 3,200,000 um2
     - 3,185,760 um2 (2185.92 x 1457.40 um)
   * - power, full-rate workload, typical corner
     - 86 mW
     - 82.09 mW (macros 29.06, sequential 26.70, clock 8.37, combinational
       17.96)
   * - setup, slow corner
     - 0
     - +0.569 ns
   * - hold, fast corner
     - 0
     - +0.048 ns (shift mode; functional +0.051 ns)
   * - cycles a pixel, latency
     - 32, 64
     - 32, 64
   * - static IR drop
     - 3%
     - 0.133% (1.60 mV)
   * - cells, standard-cell area
     - 62,000
     - 47,064 placed, 713,678 um2
   * - clock skew, port skew
     -
     - 0.215 ns, 0.124 ns

How it got there
----------------

Plan 2's first routed layout carried the area-reduced derivative's spare
plan by mistake (:doc:`sp_floorplans`). Its sign-off trial
(``build/sp/trial2-signoff``) found three configuration faults and no
layout fault: the ``[vars]`` table had been put above ``related_clocks``,
which it then swallowed, so ``reg_clk`` became a domain of its own and 22
register crossings were unlisted; the frozen pin order reads release 1.0's
DEF, whose two-port banks the configuration must name as a macro; and the
views were not yet committed. Power read 82.09 mW there as well.

With its own 28 spare groups the layout routed at +0.688 ns, and the next
sign-off failed one item:

::

    FAIL  electrical   18 of 19 items passed, 126 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: core_rst_n

Setup repair at the detail placement stage had taken the port buffer out of
the reset's 3 ns path to ``u_core_reset.sync_stages[0]``, and put the
synchronizer's D input on the port beside the slew buffer. The net from a
data or reset port to its buffer is now dont_touch from ``buffer_ports``
on, for the grades whose settings name those ports (``kept_port_nets``), so
repair keeps the buffer. The layout then routed at +0.625 / +0.051 ns in the
flow and passed.

Bank pins
---------

Each bank's inputs pass the select between the read address, the waiting
word and the due word; the write data come from the adder. Worst slack over
the seven banks on sign-off's extraction (``make sp-bank-pins``,
``build/sp/bank_pins``):

.. list-table::
   :header-rows: 1

   * - Pins
     - Setup, slow (ns)
     - Hold, fast (ns)
   * - ``A_ADDR``
     - +1.544
     - +0.214
   * - ``A_DIN``
     - +0.569
     - +0.174
   * - ``A_WEN``
     - +1.917
     - +0.151
   * - ``A_REN``
     - +3.113
     - +0.206
   * - ``A_MEN``
     - +1.790
     - +0.162
   * - ``A_DOUT`` to the read word
     - +1.238
     - +1.738

The write data path (product registers, half select, 24-bit adder, write
data select, 0.97 ns of setup at the macro) is the block's worst setup
path at +0.569 ns. The write enable, which now toggles every other cycle of
a row, keeps 1.9 ns of setup and 0.15 ns of hold.

Own checks
----------

``make sp-checks`` on the routed layout (``build/sp/checks``):

::

    PIN ORDER CHECK PASS
    SCAN SHIFT PASS: 8 chains, lengths 35 692 692 692 692 692 692 688
    RESET X PASS: low-power derivative's routed netlist, 13 outputs known from reg_clk edge 4 of the reset to cycle 32 after release
    CLOCK CHECK PASS
    FLOORPLAN CHECK PASS
    Verdict: EQUIVALENT (exit 0)
    SPARES CHECK PASS
    spares check refused the bad layout of the derivative, as it should
    scan shift check refused the output gate on scan_en, as it should
    pin order check refused the exchanged pins, as it should
    floorplan check refused the taller die, as it should

As on the area-reduced derivative, the routed netlist passes the four-state
reset check, since every chain ends on an AND gate with ``test_mode``.

Not done or left
----------------

The hold margin at sign-off, +0.048 ns in shift mode, is 2 ps under the
flow's hold margin of 0.05 ns: the flow read +0.051 ns on its own
extraction. It passes sign-off and was left.

Sign-off's mutant draw leaves survivor 4, lane 2's ``next_active`` stuck at
1: lane 2 then also runs steps 0 and 1, whose index wraps to word 15, a
word lane 2 never reads, and whose sums the pair buffer never takes. No
output changes, so no case can catch it; the derivative's bank checker
flags the stray write on a copy with that change.
