ECO D on the derivative
=======================

ECO D (CTRL bit 5, negative-pixel clamp) was made on release 1.3's routed
layout of the area-reduced derivative by the scripted stage ``make
compact-d-eco``, flow commit 24c6f19. The target was a change in the metal
layers alone, from the derivative's 466 spare cells, and it was met at the
first route.

Net search
----------

The net search (``eco/find_nets.py --eco d``) simulates the derivative's
routed netlist on 4,096 vectors a task. The first search took write data
bit 5 from the port net itself, because the simulated cone held no
buffered copy of it, and sign-off's ``electrical`` check then failed on
the port:

::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: s_axil_wdata[5]

The search now simulates the D input of ``lines_active[5]`` as well, which
reads the bit behind its port buffer, and takes that net (``net7020``, one
load before the change). The pair buffer's tag enable, ``net4224``, is
found from ``row_tag_max_lag[0]`` and has 7 loads, so it reaches the
fanout limit of 8 with the pair stage's mux.

Change made
-----------

44 spares of nine groups carry the change: the register bit, its write
and read and a buffer in g12, one buffer each in the grid groups g24, g21
and g18, the scheduler's stage in g14, the pair buffer's stage in the grid
group g22, and the pixel unit's stage, three keep gates and 16 pixel gates
in g15, g11 and g10. The align groups g00 to g05 are untouched. The
stage's log reads:

::

    eco: spare_g22_flop0 clocked by clknet_leaf_141_core_clk, reset from net5536
    eco: pixel bit 15 through nor of g15
    eco: 98 nets to route
    eco: route 1, 0 antenna violations
    cells_added 0
    setup_wns_slow_ns 0.507
    hold_wns_fast_ns 0.058

The router rerouted 98 nets, with 26 markers after its first pass and none
after the second, and the total wire grew from 2,987,967 to 2,995,387 um
(7.4 mm). No antenna repair was needed, and no hold miss called for a
spare delay cell.

Metal-only check
----------------

``make compact-d-masks`` compares the change with release 1.3's DEF and
GDS:

::

    added 0
    removed 0
    resized 0
    moved 0
    LAYOUT COMPARE PASS
    layer    name                 only first only second
    8/0      Metal1.drawing              130         186
    10/0     Metal2.drawing              612         778
    19/0     Via1.drawing                102         147
    29/0     Via2.drawing                194         277
    30/0     Metal3.drawing              484         802
    49/0     Via3.drawing                 51         156
    50/0     Metal4.drawing              118         376
    66/0     Via4.drawing                  3          59
    67/0     Metal5.drawing                8         104
    GDS LAYERS PASS: differing layers all allowed: Metal1.drawing, ...

Every base layer, TopVia1 and TopMetal1 are unchanged, and the power
grid's shapes are the same on every layer (``checks/grid_unchanged.py``).

Timing
------

The touched paths lose at most 0.8 ns of setup against several ns of
slack, and hold on them stays at +0.17 ns or more (specification, section
ECO D on the derivative, Timing plan). The derivative's limiting paths are
not touched:

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivative (``build/compact/signoff``)
     - ECO D (``build/compact_d/signoff``)
   * - setup slack, slow corner
     - +0.520 ns
     - +0.520 ns
   * - hold slack, fast corner
     - +0.056 ns
     - +0.056 ns
   * - power on the full-rate workload
     - 93.3 mW
     - 93.3 mW
   * - cells changed
     - 
     - 0 of at most 300

Lines of the sign-off report of ``build/compact_d/signoff`` (with
``--record``):

::

    PASS  electrical   19 of 19 items passed, 95 s
    PASS  slack        36 of 36 items passed, 97 s
    PASS  equiv        6 of 6 items passed, 124 s
    PASS  frozen       7 of 7 items passed, 216 s
    PASS  routing      6 of 6 items passed, 360 s
    PASS  lvs          11 of 11 items passed, 538 s
    PASS  drc          3 of 3 items passed, 541 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: ... power_mw=93.273 period_ns=7.518 setup_slack_ns=0.52008 hold_slack_ns=0.056204 ... eco_cells_changed=0
    SIGNOFF PASS slsc_compact_d: 31 passed; not applicable: levels, faults, record

Sign-off run ``build/compact_d/signoff-trial1`` was taken on the first
search's layout before the ECO D cases existed. It failed the port buffer
check above, and ECO C's ``axi`` case, which writes 0xEF to CTRL, failed
on the ECO D RTL with bit 5 read back set. ``build/compact_d/signoff-trial2``,
on the layout of the corrected search and with ECO D's cases, failed only
its record, which the run with ``--record`` then wrote.
