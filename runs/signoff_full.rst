Full sign-off of the routed block
=================================

Two whole sign-off runs were made on the routed, filled GDS of
``make layout`` (RTL of commit 08fc238, flow of commit 2881460), each in
about 17 minutes on the shared machine: ``build/signoff/full1`` and, after
the fixes below (commit 8eb8461), ``build/signoff/full2`` with
``--record``.

The first run failed three checks, all in the configuration rather than in
the layout:

::

    FAIL  structure    4 of 6 items passed, 37 s
            fail constant_output: 25 constant outputs not listed under [[allow]] ...:
            s_axil_bresp[0], s_axil_rdata[10], ...
            fail unread_input: 29 unread inputs not listed under [[allow]] ...:
            s_axil_araddr[0], s_axil_araddr[1], s_axil_awaddr[0], ...
    FAIL  crossings    4 of 5 items passed, 77 s
            fail other/core_rst_n: core_rst_n, reg_rst_n: matches no crossing that an
            earlier entry has not taken ...
            note: mode shift only shifts scan chains, and was not searched
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for slsc ...

The AXI4-Lite bus carries 32 data bits and two response bits, while the
register map holds nine bits and answers OKAY or SLVERR, so the reserved
read bits are tied low and the reserved write bits, strobes and address
bits 1:0 are not read. Each is now listed under ``[[allow]]`` with that
reason. The shift-mode entry for the resets matched nothing, since sign-off
searches crossings in the functional mode only, and was removed. The
second run recorded ``runs/signoff.csv``.

The second run passed every check:

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 14 s
    PASS  bench        13 of 13 items passed, 24 s
    PASS  structure    7 of 7 items passed, 42 s
    PASS  placement    3 of 3 items passed, 51 s
    PASS  coverage     3 of 3 items passed, 66 s
    PASS  crossings    4 of 4 items passed, 84 s
    PASS  grid         7 of 7 items passed, 84 s
    PASS  antenna      1 of 1 items passed, 106 s
    PASS  parasitics   3 of 3 items passed, 151 s
    PASS  electrical   19 of 19 items passed, 152 s
    PASS  slack        36 of 36 items passed, 154 s
    PASS  equiv        6 of 6 items passed, 157 s
    PASS  corners      12 of 12 items passed, 157 s
    PASS  macros       11 of 11 items passed, 170 s
    PASS  gatesim      18 of 18 items passed, 208 s
    PASS  mutants      2 of 2 items passed, 235 s
    PASS  constrained  19 of 19 items passed, 253 s
    PASS  clocks       13 of 13 items passed, 253 s
    PASS  exceptions   3 of 3 items passed, 254 s
    PASS  sdc          21 of 21 items passed, 260 s
    PASS  power        4 of 4 items passed, 315 s
    PASS  ir           2 of 2 items passed, 520 s
    PASS  routing      6 of 6 items passed, 580 s
    PASS  rtl          7 of 7 items passed, 814 s
    PASS  lvs          11 of 11 items passed, 1084 s
    PASS  drc          3 of 3 items passed, 1105 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS slsc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup slack (ns)
     - Hold slack (ns)
   * - func, slow 1.08 V 125 C
     - +1.064
     - +0.255
   * - func, typical 1.20 V 25 C
     - +2.289
     - +0.138
   * - func, fast 1.32 V -40 C
     - +2.539
     - +0.060
   * - shift, slow
     - +28.881
     - +0.255
   * - shift, typical
     - +29.959
     - +0.138
   * - shift, fast
     - +30.585
     - +0.069

Other figures of the second run: 45,619 placed cells (35,707 logic cells
after synthesis, 38,242 with buffers and ties), 0 router violations,
3,452,769 um of signal wire and 337,836 vias, 94.1 mW at the full-rate
workload (43.5 mW in the SRAMs), 0.10% static drop (1.24 mV) at the typical
corner, clock skew 0.257 ns, port skew 0.148 ns, clock slew 129 ps, 100% of
lines and 98.8% of branches covered. Sign-off's own utilization figure
(34.5%) divides by the core's bounding box; over the L-shaped core the
block fills 41.0%.

Left out or unchecked: the kit's extra DRC rules (``[decks] extra_rules =
false``, as at a release, because they run on one core for over an hour on
this die) and the density rules; the memories are black boxes in DRC and
LVS. The lag units' reserves on the routed block come from
``make report-routed``: accumulate at least +2.22 ns (bound 1.0 ns), align at
least +2.99 ns (bound 1.5 ns).

A third run, ``make signoff`` from a clean checkout of commit 0bc3372, rebuilt
the block from the RTL to the GDS and gave the same figures and SIGNOFF
PASS with 30 checks passed, the record among them, in 18 minutes. The
project's own checks passed after it: the scan shift through all eight
chains of the routed netlist, the four-state reset check of the RTL and the
synthesized netlist, the floorplan and scan targets, and the clock trees
(with the bad copy refused). An earlier attempt from a clean checkout
stopped at drc and lvs because the target did not build the GDS first.

