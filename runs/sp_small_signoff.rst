Sign-off of the low-power derivative in the smaller outline
===========================================================

Revision B's RTL in the 362-row L of 2,895,649 um2, plan 2 of the run
record Floorplans of the low-power derivative in the smaller outline (flow
and settings of commit 02affef, ``make sp-small-layout``, four threads).

Sign-off
--------

``signoff run signoff/slsc_sp_small.toml --record``
(``build/sp_small/signoff``, 7 min 53 s): SIGNOFF PASS, 31 checks, both
modes, three corners, lock in place. Setup +0.429 ns, hold +0.059 ns,
above the flow's 0.05 ns margin. 32 cycles a pixel, latency 64 cycles, die
2,895,649 um2, 39,668 cells of 616,499 um2, utilization 55.0% against the
plan of 55%, IR drop 0.101%. Excerpt (``build/sp_small/signoff.log`` in the
build folder):

::

    PASS  bench        16 of 16 items passed, 19 s
    PASS  slack        36 of 36 items passed, 82 s
    PASS  equiv        6 of 6 items passed, 98 s
    PASS  clocks       13 of 13 items passed, 128 s
    PASS  mutants      2 of 2 items passed, 135 s
            note: survivor 4 (all): .../eco/source/sp/rtl/slsc_lane.sv:66: g_lane[2].u_lane.next_active stuck at 1
            note: survivor 8 (all): .../eco/source/sp/rtl/slsc_sched.sv:73: u_sched.sum_valid is never reset
    PASS  power        4 of 4 items passed, 186 s
    PASS  ir           2 of 2 items passed, 255 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: synth_cells=32658 die_area_um2=2.8956e+06 cell_area_um2=6.165e+05 wire_length_um=2.2436e+06
             power_mw=72.729 setup_slack_ns=0.42947 hold_slack_ns=0.059431
    SIGNOFF PASS slsc_sp_small: 31 passed; not applicable: levels, faults, record

``signoff run signoff/slsc_sp_small.toml --release``
(``build/release/sp_small``, 9 min 44 s):
``SIGNOFF PASS slsc_sp_small: 32 passed; not applicable: levels, faults``.

The trial sign-off of the same layout before the views and the record were
committed (``build/sp_small/signoff-fp2``) failed those two checks alone:

::

    ERROR rebuilt      0 of 1 items passed, 0 s
            error run: rebuilt.committed: there is no file views/sp_small/slsc_*.lib
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for slsc_sp_small: run once with --record, and commit it

Own checks
----------

``make sp-small-checks`` passes: pin order against release 1.0's page and
the new pin page, scan shift (8 chains of 35, 625 x 6 and 619 flops),
four-state reset on the RTL, synthesized and routed netlists, clocks,
floorplan with the new plan and band, ring 1's strip, the supply straps,
EQUIVALENT against revision B's RTL, and spares (500 cells, 1.26%). Its
fixtures are refused: an output gate on ``scan_en``, two exchanged pins,
ring 1 at y 676, a strap moved by 1 um, and a tie net with a ninth load with
a spare flop at a chain's end.

::

    pass: u_window.u_ring1.u_macro has 59.92 um up to the notch over its pins (at least 59.50), 68 of its 140 working pins under the notch
    pass: utilization 55.01% of the L core (plan 55.0% within 1.0; cells 616499 um2, macros 682310 um2)
    GRID STRAPS PASS: 6 strap classes keep the pitch and offset of checks/sp_grid_straps_release_1_6.txt
    fail: u_window.u_ring1.u_macro has 17.92 um up to the notch over its pins (at least 59.50), 68 of its 140 working pins under the notch
    floorplan check refused ring 1 at y 676, as it should

``make sp-small-bank-pins`` on sign-off's extraction: ``A_DIN`` setup
+0.429 ns (slow) and hold +0.148 ns (fast), ``A_WEN`` +1.593 ns and
+0.137 ns, against +0.564 / +0.205 ns and +2.244 / +0.153 ns in release 1.6.
``make sp-small-power-table``: 72.73 mW by sign-off's rule and 83.01 mW
with the memories charged cycle by cycle, 2.99 mW under the goal.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6 (``build/sp/signoff``)
     - Smaller outline (``build/sp_small/signoff``)
   * - die bounding box
     - 3,185,760 um2
     - 2,895,649 um2 (-9.1%)
   * - L core
     - 2,601,799 um2
     - 2,361,008 um2
   * - utilization of the L core
     - 49.9%
     - 55.0%
   * - cell density where the macros leave room
     - 32.1%
     - 36.7%
   * - wire length
     - 2,328,934 um
     - 2,243,570 um
   * - global route at placement, tracks over adjusted capacity
     - 0
     - 0
   * - route stage's first global route, the same (last iteration)
     - 0 (1)
     - 0 (4)
   * - setup, slow corner
     - +0.564 ns
     - +0.429 ns
   * - hold, fast corner
     - +0.083 ns
     - +0.059 ns
   * - power, sign-off's reading
     - 72.65 mW
     - 72.73 mW
   * - power, memories charged cycle by cycle
     - 82.92 mW
     - 83.01 mW
   * - clock tree and gates
     - 6.07 mW
     - 6.25 mW
   * - clock tree buffers
     - 1,028
     - 1,021
   * - core clock sink spread, slow / fast (flow)
     - 0.188 / 0.114 ns
     - 0.135 / 0.099 ns
   * - core clock mean insertion, slow (flow)
     - 1.690 ns
     - 1.750 ns
   * - register clock less core clock at port registers, slow / fast
     - -0.082 / -0.047 ns
     - -0.082 / -0.060 ns
   * - worst clock slew at a register, typical
     - 102.8 ps
     - 103.0 ps
   * - static IR drop
     - 0.106%
     - 0.101%

Release 1.6's route stage runs its first global route without the router's
verbose report. Its figure comes from a rerun of that stage with the
guides and the report kept (``build/tmp/sp_revb``), whose routed result is
the same; the smaller outline's settings ask for both, which the trial
table reads.

The power rises by 0.08 mW, by kind (``make sp-power-breakdown`` with
``SP_BREAKDOWN_BEFORE`` on both runs, ``build/sp_small/breakdown/change.rst``):
the clock tree and gates +0.19 mW, with a core clock tree 0.06 ns deeper,
the flops -0.15 mW, the logic +0.04 mW and the memories unchanged. Release
1.6's run was signed off again for that comparison (``build/sp/signoff``,
SIGNOFF PASS, 72.646 mW, setup +0.564 ns and hold +0.083 ns, as recorded).
