Runs
====

One row for each run that decided something. Timing is at the slow corner
(setup) and the fast corner (hold), in ns; overflow is global-route
overflow in tracks; DRC is the router's violation count; area is the
standard-cell area in um2, macros excluded. The commit is the one that
holds the run's RTL and scripts.

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 9 9 9 9 7 11

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - :doc:`first_synthesis` (8 lanes)
     - 2772374
     - synthesis
     - -1.23 (estimate)
     - -130.7
     - 
     - 
     - 
     - 568,594
   * - :doc:`first_synthesis` (7 lanes)
     - 2772374
     - synthesis
     - -1.29 (estimate)
     - -158.9
     - 
     - 
     - 
     - 528,595
   * - :doc:`first_placement`
     - 30539df
     - detailed placement
     - +0.92
     - 0
     - not run
     - 14,549
     - not run
     - 630,114
   * - :doc:`place_congestion`
     - 2881460
     - detailed placement
     - +1.06
     - 0
     - not run
     - 19
     - not run
     - 630,762
   * - :doc:`power_grid`
     - 2881460
     - power grid
     -
     -
     -
     -
     -
     -
   * - :doc:`clock_tree`
     - 2881460
     - timing repair
     - +0.44
     - 0
     - +0.05
     -
     -
     - 
   * - :doc:`first_route`
     - 2881460
     - GDS
     - +1.06
     - 0
     - +0.06
     - 0
     - 0
     - 653,529
   * - :doc:`signoff_full` (first run)
     - 2881460
     - sign-off, 3 checks failed
     - +1.064
     - 0
     - +0.060
     - 0
     - 0
     - 653,529
   * - :doc:`signoff_full` (second run)
     - 8eb8461
     - SIGNOFF PASS
     - +1.064
     - 0
     - +0.060
     - 0
     - 0
     - 653,529
   * - :doc:`signoff_full` (clean rebuild)
     - 0bc3372
     - SIGNOFF PASS
     - +1.064
     - 0
     - +0.060
     - 0
     - 0
     - 653,529
   * - :doc:`outline_44` (placement)
     - d3e5f76
     - global route
     - +1.13
     - 0
     - not run
     - 13
     - not run
     - 631,723
   * - :doc:`outline_44` (first route)
     - d3e5f76
     - sign-off, record failed
     - +1.017
     - 0
     - +0.055
     - 13
     - 0
     - 655,100
   * - :doc:`outline_44` (closing run)
     - 8e17f89
     - SIGNOFF PASS
     - +1.068
     - 0
     - +0.032
     - 2
     - 0
     - 654,151
   * - :doc:`outline_44` (routed tree evened, dropped)
     - d3e5f76 with the trial step
     - GDS, clock check failed
     - +0.986 (flow)
     - 0
     - +0.054 (flow)
     - 13
     - 0
     - 655,100
   * - :doc:`outline_44` (hold margin 0.08, dropped)
     - 8e17f89 with the trial margin
     - GDS
     - +1.101 (flow)
     - 0
     - +0.038 (flow)
     - 2
     - 0
     - 654,115
   * - :doc:`outline_44` (clean rebuild, base)
     - 2abab32
     - SIGNOFF PASS, own checks pass
     - +1.068
     - 0
     - +0.032
     - 2
     - 0
     - 654,151
   * - :doc:`mutants` (bound checkers)
     - e2e68d5
     - bench, mutants, coverage
     -
     -
     -
     -
     -
     -
   * - :doc:`eco_a`
     - 4fa5ed5
     - routed ECO, flow's extraction
     - +0.572
     - 0
     - +0.039
     - 
     - 0
     - 654,151 + 276 cells
   * - :doc:`eco_b` (both ECOs)
     - a8819e6
     - SIGNOFF PASS
     - +0.619
     - 0
     - +0.032
     - 
     - 0
     - 657,990
   * - :doc:`release` (clean rebuild, both revisions)
     - 1870df9
     - SIGNOFF PASS, both
     - +1.068 / +0.619
     - 0
     - +0.032
     - 2
     - 0
     - 654,151 / 657,990
   * - :doc:`release` (release runs)
     - 2ec93f4
     - SIGNOFF PASS, both, --release
     - +1.068 / +0.619
     - 0
     - +0.032
     - 2
     - 0
     - 654,151 / 657,990
   * - :doc:`drc_full` (both revisions)
     - 2ec93f4
     - the kit's whole DRC deck
     -
     -
     -
     -
     - density and memory markers only
     -
   * - :doc:`scan_enable` (133 MHz base, shift mode)
     - aca5cd7
     - scan enable tree timed
     - +19.67 (shift)
     - 0
     - +0.180
     -
     -
     -
   * - :doc:`g160_timing` runs 1 to 7 (speed grade)
     - d7e6af7 to ec86793
     - routed, sign-off timing
     - -0.096 to +0.097
     -
     - -0.009 to +0.075
     -
     - 0
     - 660,318 to 671,615
   * - :doc:`g160_signoff` (speed grade, run 8)
     - 6656dbc
     - SIGNOFF PASS
     - +0.117
     - 0
     - +0.074
     -
     - 0
     - 671,624
   * - :doc:`release` (release 1.1, clean rebuild of all three)
     - 21221b4
     - SIGNOFF PASS, all three; --release on the speed grade
     - +1.068 / +0.619 / +0.117
     - 0
     - +0.032 / +0.032 / +0.074
     -
     - 0
     - 654,151 / 657,990 / 671,624
   * - :doc:`eco_c` (spares-only trial of ECO C)
     - ca8f672
     - routed, ECO stage timing
     - -0.393
     -
     - +0.073
     -
     - 0
     -
   * - :doc:`eco_c` (ECO C on the speed grade)
     - ca8f672
     - SIGNOFF PASS
     - +0.1225
     - 0
     - +0.0738
     -
     - 0
     - 671,695
   * - :doc:`drc_full` (speed grade and ECO C)
     - ca8f672
     - the kit's whole DRC deck
     -
     -
     -
     -
     - density and memory markers only
     -
   * - :doc:`release` (release 1.2, clean rebuild of all four)
     - ca8f672
     - SIGNOFF PASS, all four; --release on ECO C
     - +1.068 / +0.619 / +0.117 / +0.1225
     - 0
     - +0.032 / +0.032 / +0.074 / +0.074
     -
     - 0
     - 654,151 / 657,990 / 671,624 / 671,695
   * - :doc:`views_lef_vias` (hand-off views of base, ECO revision and speed grade)
     - hand-off script of the commit that adds this record
     - hand-off views; rebuilt check PASS, all four
     -
     -
     -
     -
     -
     -
   * - :doc:`compact_floorplans` (derivative, four floorplans)
     - 30ca253
     - global route of all four; plans 4 and 2 routed
     - +0.878 / -1.212 at global route (plan 4)
     - 0
     -
     - 434 / 2,069 / 4,034 / 1,713
     - 0 (plans 4 and 2)
     -
   * - :doc:`compact_signoff` (derivative)
     - 30ca253
     - SIGNOFF PASS; --release
     - +0.520
     - 0
     - +0.056
     - 547 over the adjusted capacity, all with free tracks
     - 0
     - 658,834
   * - :doc:`compact_floorplans` (derivative, clock tree of buffers, trial against the tree builder's default)
     - 30ca253
     - routed, clock check
     - +0.502 / +0.650 (buffers / default)
     - 0
     - +0.060 / +0.072
     -
     - 0
     - 654,385 / 652,030
   * - :doc:`drc_full` (derivative)
     - 30ca253
     - full DRC deck
     -
     -
     -
     -
     - density and memory markers only
     -
   * - :doc:`release` (release 1.3, clean rebuild of all five)
     - 9f2430b
     - SIGNOFF PASS, all five; --release on the derivative
     - +1.068 / +0.619 / +0.117 / +0.1225 / +0.520
     - 0
     - +0.032 / +0.032 / +0.074 / +0.074 / +0.056
     -
     - 0
     - 654,151 / 657,990 / 671,624 / 671,695 / 658,834
   * - :doc:`mutants` (ECO D revision, ``build/eco-d-dev/signoff-function``)
     - d5e0596
     - bench, mutants, coverage; 12 of 12 runs, 30/30 and 19/20 mutants, 100% lines and 98.4% branches
     -
     -
     -
     -
     -
     -
   * - :doc:`eco_d` (ECO D, first net search, ``build/compact_d/signoff-trial1``)
     - 995cf6a without the buffered data bit
     - routed; sign-off fails the port buffer check and ECO C's axi case
     - +0.507 (stage)
     - 0
     - +0.058 (stage)
     -
     - 0
     - 658,834
   * - :doc:`eco_d` (ECO D, corrected search, ``build/compact_d/signoff-trial2``)
     - 24c6f19
     - SIGNOFF FAIL on the record alone
     - +0.520
     - 0
     - +0.056
     -
     - 0
     - 658,834
   * - :doc:`eco_d` (ECO D, ``build/compact_d/signoff``)
     - 24c6f19
     - SIGNOFF PASS; --release; metal layers alone
     - +0.520
     - 0
     - +0.056
     -
     - 0
     - 658,834
   * - :doc:`drc_full` (ECO D)
     - 24c6f19
     - full DRC deck
     -
     -
     -
     -
     - the derivative's density and memory markers only
     -
   * - :doc:`release` (release 1.4, clean rebuild of all six)
     - 6262a1f
     - SIGNOFF PASS, all six; --release on ECO D
     - +1.068 / +0.619 / +0.117 / +0.1225 / +0.520 / +0.520
     - 0
     - +0.032 / +0.032 / +0.074 / +0.074 / +0.056 / +0.056
     -
     - 0
     - 654,151 / 657,990 / 671,624 / 671,695 / 658,834 / 658,834
   * - :doc:`sp_floorplans` (low-power derivative, three floorplans)
     - 7c285b1
     - global route of all three; plans 1 and 2 routed
     - +0.938 / +0.837 / +0.705 placed; -2.647 / +0.815 / +0.307 at global route
     - 0
     -
     - 858 / 4 / 1,115
     - 0 (plans 1 and 2)
     -
   * - :doc:`sp_floorplans` (plan 2 routed with its own 28 spare groups)
     - d7dd723
     - routed
     - +0.688 (flow)
     - 0
     - +0.071 (flow)
     - 13 at the route stage
     - 0
     - 714,202
   * - :doc:`sp_signoff` (trial of plan 2, ``build/sp/trial2-signoff``)
     - 7c285b1
     - SIGNOFF FAIL: crossings, frozen, rebuilt, record (configuration)
     - +0.410
     - 0
     - +0.050
     -
     - 0
     - 712,007
   * - :doc:`sp_signoff` (own spares, before the port buffer fix)
     - d7dd723
     - SIGNOFF FAIL: electrical (core_rst_n without a port buffer)
     - +0.664
     - 0
     - +0.070
     -
     - 0
     - 714,202
   * - :doc:`sp_signoff` (low-power derivative, ``build/sp/signoff``)
     - f49698c
     - SIGNOFF PASS; --release
     - +0.569
     - 0
     - +0.048
     - 8 at the route stage
     - 0
     - 713,678
   * - :doc:`drc_full` (low-power derivative)
     - f49698c
     - full DRC deck
     -
     -
     -
     -
     - density markers and markers inside the memories only
     -
   * - :doc:`release` (release 1.5, clean rebuild of all seven)
     - a07d272
     - SIGNOFF PASS, all seven; --release on the low-power derivative
     - +1.068 / +0.619 / +0.117 / +0.1225 / +0.520 / +0.520 / +0.569
     - 0
     - +0.032 / +0.032 / +0.074 / +0.074 / +0.056 / +0.056 / +0.048
     -
     - 0
     - 654,151 / 657,990 / 671,624 / 671,695 / 658,834 / 658,834 / 713,678
   * - :doc:`mutants` (low-power derivative, ``build/sp-fn/signoff-function-sp`` and ``build/sp/signoff``)
     - 9b080ca
     - bench, mutants, coverage; 12 of 12 runs, 29/30 and 20/20 mutants, 100% lines and 98.4% branches
     -
     -
     -
     -
     -
     -
   * - :doc:`sp_power` (``make sp-power-table``, ``build/sp-power``)
     - a07d272
     - power readings; 82.09 mW on sign-off's figure, 92.37 mW cycle-accurate
     -
     -
     -
     -
     -
     -
   * - :doc:`sp_power_recovery` (revision B, first function run, ring as an unpacked array)
     - cfdbb73 (before)
     - mutants 83.3%: the prover could not model the ring
     -
     -
     -
     -
     -
     -
   * - :doc:`sp_power_recovery` (revision B placed, ``build/sp/flow/report``)
     - e298afc
     - global route after placement; 48.6%, hub overflow 0
     - +0.889
     - 0
     -
     - 1
     -
     - 583,261
   * - :doc:`sp_power_recovery` (released leaves, ``build/sp/signoff-leaves8``)
     - cfdbb73
     - SIGNOFF FAIL: rebuilt, record; 73.16 mW
     - +0.530
     - 0
     - +0.074
     - 0
     - 0
     - 619,030
   * - :doc:`sp_power_recovery` (power recovery after repair, ``build/sp/pw1``)
     - cfdbb73
     - sign-off power alone; 73.41 mW, not taken
     - +0.275 (flow)
     -
     - +0.058 (flow)
     -
     - 0
     - 620,066
   * - :doc:`sp_power_recovery` (leaves of 16, ``build/sp/pw2``)
     - cfdbb73
     - sign-off power alone; 72.51 mW
     - +0.670 (flow)
     -
     - +0.073 (flow)
     -
     - 0
     - 615,441
   * - :doc:`sp_power_recovery` (ring read fixed, ``build/sp/signoff-try5``)
     - 2dd93c7
     - SIGNOFF FAIL: electrical (scan_en without port buffer); hold +0.018 ns in shift mode
     - +0.542
     - 0
     - +0.018
     - 0
     - 0
     - 616,713
   * - :doc:`sp_power_recovery` (revision B, ``build/sp/signoff``)
     - 785d51e
     - SIGNOFF PASS; 72.65 mW, 82.92 mW charged cycle by cycle
     - +0.564
     - 0
     - +0.083
     - 0
     - 0
     - 615,200
   * - :doc:`sp_power_recovery` (breakdown of release 1.5, ``make sp-power-breakdown``)
     - b31f1ae
     - power by unit and kind; 82.092 mW, 1,410 flops clocked every cycle
     -
     -
     -
     -
     -
     -
   * - :doc:`sp_power_recovery` (estimate before layout, ``make sp-power-table``)
     - 2dd93c7
     - synthesized netlist on the workload; 81.28 mW cycle-accurate against the 84.4 mW gate
     -
     -
     -
     -
     -
     -
   * - :doc:`mutants` (revision B, ``build/sp/function-revb``)
     - 2dd93c7
     - mutants 93.3% (28 of 30, 3 equivalent), control 20 of 20; coverage 100% / 98.5%
     -
     -
     -
     -
     -
     -
   * - :doc:`drc_full` (low-power derivative, revision B)
     - 785d51e
     - full DRC deck; 7507 markers, density and off-grid pins inside memories
     -
     -
     -
     -
     -
     -
   * - :doc:`release` (release 1.6, clean rebuild of all seven)
     - 4ca861a
     - SIGNOFF PASS seven configurations, 92 min 30 s; --release on revision B
     - +0.564
     - 0
     - +0.083
     - 0
     - 0
     - 615,200
   * - :doc:`sp_small_floorplans` (smaller outline, plans 1 and 2, ``build/sp_small/fp1``, ``fp2``)
     - 02affef
     - routed both; route stage's first global route judged
     - +0.542 / +0.511 (flow)
     - 0
     - +0.054 / +0.060 (flow)
     - 1 / 0
     - 0
     - 615,835 / 616,499
   * - :doc:`sp_small_floorplans` (plan 2 trial sign-off, ``build/sp_small/signoff-fp2``)
     - 02affef
     - sign-off; fails rebuilt and record alone
     - +0.429
     - 0
     - +0.059
     - 0
     - 0
     - 616,499
   * - :doc:`sp_small_signoff` (smaller outline, ``build/sp_small/signoff``)
     - 02affef
     - SIGNOFF PASS, 31 checks; --release PASS, 32 (``build/release/sp_small``)
     - +0.429
     - 0
     - +0.059
     - 0
     - 0
     - 616,499
   * - :doc:`drc_full` (smaller outline)
     - 02affef
     - full DRC deck; 7506 markers, density and off-grid pins inside memories
     -
     -
     -
     -
     -
     -
   * - :doc:`release` (release 1.7, clean rebuild of all eight)
     - 1a658e6
     - SIGNOFF PASS eight configurations, 104 min 31 s; --release on the smaller outline
     - +0.429
     - 0
     - +0.059
     - 0
     - 0
     - 616,499
   * - :doc:`sp_small_floorplans` (revision B's route stage rerun with guides kept, ``build/tmp/sp_revb``)
     - 02affef
     - route stage; the same routed DEF, overflow read from the final report
     - +0.535 (flow)
     - 0
     - +0.073 (flow)
     - 0
     -
     - 615,200
   * - :doc:`sp_small_signoff` (revision B signed off again for the power comparison, ``build/sp/signoff``)
     - 785d51e
     - SIGNOFF PASS, 32 checks; breakdown by kind against the smaller outline
     - +0.564
     - 0
     - +0.083
     - 0
     - 0
     - 615,200
   * - :doc:`eco_e` (ECO E on the ECO revision, ``build/eco_e/signoff``)
     - 090de20
     - SIGNOFF PASS, 31 checks; 9 cells added in fill
     - +0.619
     - 0
     - +0.031
     - 0
     - 0
     - 658,070
   * - :doc:`eco_e` (ECO E on ECO C, ``build/g160e/signoff``)
     - 090de20
     - SIGNOFF PASS, 31 checks; 23 spares, metal layers alone
     - +0.1225
     - 0
     - +0.0738
     - 0
     - 0
     - 671,695
   * - :doc:`eco_e` (four-state reset on the four ungated routed netlists, ``make reset-x-routed``)
     - 2fd5c71
     - reset check fails on all four (72 unknown samples at ``scan_out``); listed in ``signoff/pending``
     -
     -
     -
     -
     -
     -
   * - :doc:`eco_e` (ECO C line, first spare trial, stage and shift report only)
     - before 090de20
     - refused: far gates' output slews 0.648 to 0.741 ns over 0.595 ns
     - +0.049 (flow)
     - 0
     - +0.073 (flow)
     - 0
     - 0
     - 671,695
   * - :doc:`drc_full` (ECO E on both lines)
     - 090de20
     - full DRC deck
     -
     -
     -
     -
     - the starting revisions' density and memory markers only
     -
   * - :doc:`release` (release 1.8, clean rebuild of all ten)
     - bcae221
     - SIGNOFF PASS, all ten; --release on both ECO E lines
     - +0.619 / +0.1225 (ECO E lines)
     - 0
     - +0.031 / +0.0738 (ECO E lines)
     -
     - 0
     - 658,070 / 671,695 (ECO E lines)
   * - :doc:`eco_f` (base, first trial: the mux input alone, stage report only)
     - 231107c
     - reset paths with clear arcs timed: ``s_chan_tready`` -3.21, ``m_pix_tdata[0]`` -2.60
     - +0.053 (own extraction)
     -
     - +0.029 (own extraction)
     -
     - 0
     -
   * - :doc:`eco_f` (ECO F on the base, ``build/eco_f/base/signoff``)
     - 231107c
     - SIGNOFF OPEN, gatesim listed; 24 cells added in fill
     - +0.651
     - 0
     - +0.032
     - 
     - 0
     - 654,365
   * - :doc:`eco_f` (ECO F on the ECO revision, ``build/eco_f/eco/signoff``)
     - 231107c
     - SIGNOFF OPEN, gatesim listed; 24 cells added in fill
     - +0.621
     - 0
     - +0.032
     - 
     - 0
     - 658,203
   * - :doc:`eco_f` (ECO F on the speed grade, ``build/eco_f/g160/signoff``)
     - 231107c
     - SIGNOFF OPEN, gatesim listed; 24 cells added in fill
     - +0.117
     - 0
     - +0.074
     - 
     - 0
     - 671,838
   * - :doc:`eco_f` (ECO F on ECO C, ``build/eco_f/g160c/signoff``)
     - 231107c
     - SIGNOFF OPEN, gatesim listed; 24 cells added in fill
     - +0.122
     - 0
     - +0.074
     - 
     - 0
     - 671,909
   * - :doc:`eco_f` (ECO F on the area-reduced derivative, ``build/eco_f/compact/signoff``)
     - 231107c
     - SIGNOFF OPEN, gatesim listed; 24 cells added in fill
     - +0.216
     - 0
     - +0.056
     - 
     - 0
     - 659,048
   * - :doc:`eco_f` (ECO F on ECO D, ``build/eco_f/compact_d/signoff``)
     - 231107c
     - SIGNOFF OPEN, gatesim listed; 24 cells added in fill
     - +0.216
     - 0
     - +0.056
     - 
     - 0
     - 659,048
   * - :doc:`eco_f` (ECO F on the low-power derivative, ``build/eco_f/sp/signoff``)
     - 231107c
     - SIGNOFF OPEN, gatesim listed; 24 cells added in fill
     - +0.564
     - 0
     - +0.083
     - 
     - 0
     - 615,414
   * - :doc:`eco_f` (ECO F on the smaller outline, ``build/eco_f/sp_small/signoff``)
     - 231107c
     - SIGNOFF OPEN, gatesim listed; equiv one register undecided (tool); 24 cells added in fill
     - +0.429
     - 0
     - +0.059
     - 
     - 0
     - 616,713
   * - :doc:`eco_f` (ECO F on ECO E on the ECO revision, ``build/eco_f/eco_e/signoff``)
     - 231107c
     - SIGNOFF OPEN, gatesim listed; 24 cells added in fill
     - +0.621
     - 0
     - +0.031
     - 
     - 0
     - 658,284
   * - :doc:`eco_f` (ECO F on ECO E on ECO C, ``build/eco_f/g160e/signoff``)
     - 231107c
     - SIGNOFF OPEN, gatesim listed; 24 cells added in fill
     - +0.122
     - 0
     - +0.074
     - 
     - 0
     - 671,909
   * - :doc:`eco_f` (ECO F on the base, corrected bench, ``build/eco_f/base/signoff``)
     - 56f570d
     - SIGNOFF PASS; 24 cells added in fill
     - +0.651
     - 0
     - +0.032
     - 
     - 0
     - 654,365
   * - :doc:`eco_f` (ECO F on the ECO revision, corrected bench, ``build/eco_f/eco/signoff``)
     - 56f570d
     - SIGNOFF PASS; 24 cells added in fill
     - +0.621
     - 0
     - +0.032
     - 
     - 0
     - 658,203
   * - :doc:`eco_f` (ECO F on the speed grade, corrected bench, ``build/eco_f/g160/signoff``)
     - 56f570d
     - SIGNOFF PASS; 24 cells added in fill
     - +0.117
     - 0
     - +0.074
     - 
     - 0
     - 671,838
   * - :doc:`eco_f` (ECO F on ECO C, corrected bench, ``build/eco_f/g160c/signoff``)
     - 56f570d
     - SIGNOFF PASS; 24 cells added in fill
     - +0.122
     - 0
     - +0.074
     - 
     - 0
     - 671,909
   * - :doc:`eco_f` (ECO F on the area-reduced derivative, corrected bench, ``build/eco_f/compact/signoff``)
     - 56f570d
     - SIGNOFF PASS; 24 cells added in fill
     - +0.216
     - 0
     - +0.056
     - 
     - 0
     - 659,048
   * - :doc:`eco_f` (ECO F on ECO D, corrected bench, ``build/eco_f/compact_d/signoff``)
     - 56f570d
     - SIGNOFF PASS; 24 cells added in fill
     - +0.216
     - 0
     - +0.056
     - 
     - 0
     - 659,048
   * - :doc:`eco_f` (ECO F on the low-power derivative, corrected bench, ``build/eco_f/sp/signoff``)
     - 56f570d
     - SIGNOFF PASS; 24 cells added in fill
     - +0.564
     - 0
     - +0.083
     - 
     - 0
     - 615,414
   * - :doc:`eco_f` (ECO F on the smaller outline, corrected bench, ``build/eco_f/sp_small/signoff``)
     - 56f570d
     - SIGNOFF OPEN, equiv one register undecided (tool); 24 cells added in fill
     - +0.429
     - 0
     - +0.059
     - 
     - 0
     - 616,713
   * - :doc:`eco_f` (ECO F on ECO E on the ECO revision, corrected bench, ``build/eco_f/eco_e/signoff``)
     - 56f570d
     - SIGNOFF PASS; 24 cells added in fill
     - +0.621
     - 0
     - +0.031
     - 
     - 0
     - 658,284
   * - :doc:`eco_f` (ECO F on ECO E on ECO C, corrected bench, ``build/eco_f/g160e/signoff``)
     - 56f570d
     - SIGNOFF PASS; 24 cells added in fill
     - +0.122
     - 0
     - +0.074
     - 
     - 0
     - 671,909
   * - :doc:`eco_f` (gate simulation alone with the corrected bench, all ten, ``build/gatesim/LINE``)
     - 56f570d
     - gatesim PASS on all ten (18, 22 or 24 items each); gatesim row removed from the open items
     -
     -
     -
     -
     -
     -
