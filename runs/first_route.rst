First routed layout
===================

Run on the RTL of commit 08fc238 with ``make layout`` in ``build/flow``:
the placement of :doc:`place_congestion`, the grid of :doc:`power_grid` and
the trees of :doc:`clock_tree`, then repair at both corners, global and
detailed routing, fill and the GDS. Synthesis to GDS takes about five
minutes on 8 threads, and detailed routing under a minute.

The first detailed route left 71 shorts on Metal3, one at each pin on the
notch edge. The router takes the notch for an obstruction, and each pin
touched it.

::

    [WARNING DRT-9950] 71 violations lie between ports or fixed metal and a notch of the die,
    which counts as an obstruction (first: s_chan_tdata[0]). No wire mends them.

Fix: pins on the notch edge stop short of it. A gap of 0.005 um turned the
shorts into 71 spacing violations; 0.24 um, the Metal3 spacing, routed
clean. The neighbour's wires must reach 0.24 um into the block.

After the tree, the recovery check of ``core_rst_n`` failed by 0.11 ns. The
reset inputs' zero input delay took a reference pin from ``at_mean_arrival``,
so the arrival began at the tree's latency (1.8 ns), while the 3.0 ns bound
ignores clock latency. Both reset delays now count from the port, and
recovery at the synchronizer has 1.83 ns in sign-off.

The GDS is streamed from the final DEF by KLayout with the kit's layer map
and the kit's layouts of the cells and memories. Its top cell holds the same
shapes on every layer as the router's own GDS writer gave, and the block
uses no cell without a layout but the memories' empty bit-cell edge cells.

Setup repair also took out buffers on the read data of ring 1, which left 24
pins over their 64 fF limit; design repair now runs again after it. On
global routes hold into the memories missed the flow's margin, and 246 hold
buffers were added there. The router cured 126 antenna violations with
jumpers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow
     - Sign-off
   * - setup slack, slow, typical, fast (ns)
     - +1.10, , +2.53
     - +1.064, +2.289, +2.539
   * - hold slack, slow, typical, fast (ns)
     - +0.21, , +0.07
     - +0.255, +0.138, +0.060
   * - router violations, antenna violations
     - 0, 0
     - 0, 0
   * - core_clk mean arrival, slow, typical, fast (ns)
     - 1.52, , 0.70
     - 1.651, 1.078, 0.745
   * - reg_clk mean arrival, slow, typical, fast (ns)
     - 1.66, , 0.71
     - 1.673, 1.042, 0.700
   * - register clock arrivals, spread (ns)
     - 0.25 (core_clk, slow)
     - 0.257
   * - clock slew, typical (ps)
     -
     - 129
   * - cells, area
     - 45,619, 653,529 um2
     - 45,619, 653,529 um2
   * - static drop, VDD and VSS
     - 24.5 mV and 25.4 mV (slow, default activity)
     - not run

``signoff run signoff/slsc.toml --only
slack,electrical,clocks,routing,antenna,placement,macros,grid`` passed all
eight groups (``build/flow/so_layout2``). The first such run, on a layout
whose reg_clk chain had one buffer less, failed only on the pending row for
routing, which was then removed. Sign-off's clock arrivals differ from the
flow's extraction by up to 0.13 ns, so the balance of the two trees (reg_clk
22 ps late at the slow corner, 36 ps and 45 ps early at the typical and fast)
was judged on sign-off's figures.

The kit's DRC deck (``run_drc.py``, main rules without density, 8
processes, 26 minutes) found one rule broken, metal1_pin_Offgrid, with
1,024 markers inside each window ring memory. The kit's GDS of
RM_IHPSG13_1P_256x64_c2_bm_bist shows the same 1,024 markers alone, and the
lane banks' memories none.

::

    Violated rules are : {'metal1_pin_Offgrid'}

Not run: lvs, the workload's power and IR drop, and the equivalence of the
final netlist.
