Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and again later from the plan and the
requirements alone. Each finding below has a failing case, its severity,
the fix taken (or the reason for none) and the test or run that covers it.
Bench runs are named as the bench's ``+test=`` argument; flow runs are
named by their record in ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 28 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - A window length change in mid-line: with N = 16 at row 40, a
       switch to 8 makes row 41 subtract row 33 while rows 25 to 32 are
       never subtracted, so the line's sums stay wrong until its next first
       row. From 8 to 16 the row 16 back was already overwritten and E can
       go negative. The prefetch and the row start could also see
       different N.
     - A line takes ``window_16`` and its active bit at its first row and
       keeps them until its next first row. Both are decided once, at the
       first beat, and carried with the row. After a core reset every
       line's next row is its first.
     - Bench run ``windows``: ``window_16`` and LINES written in
       mid-traffic, and a register reset in mid-traffic, checked pixel by
       pixel against the model.
   * - R2
     - serious
     - ECO B's flag placed beside ``frame_error`` far from the lag units:
       six clip signals would cross up to 2.9 mm after the one-cycle
       accumulate loop with no slack reserved. Widening a clock gate's
       enable would also make a flop that relies on the gate to hold
       capture a wrong value.
     - ``slsc_status`` sits beside the lag units. The accumulate stage
       keeps at least 1.0 ns of setup slack. Flags keep set, clear and hold
       on D. The status leaf keeps a free sink.
     - Placed timing report of the accumulate and align stages (run record
       of the first placement); the status flags' leaves use 7 and 2 of
       their 8 sinks (run record of the clock tree).
   * - R3
     - serious
     - Ring 1 at y 1300 walled the input channel off from the hub: 512 row
       bits had to pass a macro that blocks Metal1 to Metal4, through a
       21.5 um gap or a 0.8 mm detour.
     - Ring 1 moves onto the right bank column (y 850 to 969). Both rings'
       pin edges and the stream pins face the hub between them.
     - First placement and global route: the hub's congestion map, the
       overflow and the ring data nets' lengths (run records of the first
       placement and of the congestion fix, which moved the operand selects
       into the hub and took the overflow from 12,715 to 19 tracks).
   * - R4
     - serious, not taken
     - The block takes the whole 3% IR-drop limit while the chip grid adds
       its own drop.
     - None. The 3% is this partition's own target, measured from its
       TopMetal1 pins, and the project holds one level. The integration
       notes give the measured drop.
     - Sign-off ``ir`` check at 3% (0.10% at the workload's power), and
       the figure in the integration notes.
   * - m1
     - minor
     - The pair buffer was too small for an as-early-as-possible schedule:
       lag 1 held 14 to 15 pairs and took up to four writes a cycle.
     - The specification updates every sum at the step of its larger
       channel, so a pair waits only for its reciprocal. The buffer is a
       five-entry delay a lag with one write a cycle.
     - RTL assertions in ``slsc_pair_buffer``, ``slsc_recip`` and
       ``slsc_lag_unit``: steps enter without a gap, every pair meets the
       reciprocal of its own step and the history entry of step s-m, and
       each lag takes its pairs in order. They are active in every bench
       run, the full-rate ``workload`` run included.
   * - m2
     - minor
     - Energies had no home: 32 arrived in four cycles while the
       reciprocal unit takes one a cycle.
     - One lane slot a step updates E(s), so energies arrive at the
       reciprocal unit's rate.
     - Bench run ``workload`` at full rate; first synthesis cell count by
       unit.
   * - m3
     - minor
     - The cell estimate was low, since the kit has no adder cells.
     - LANES and the planned size are set from the first synthesis; the
       outline is derived from measured area at RTL freeze.
     - First synthesis cell count by unit (run record).
   * - m4
     - minor
     - ``frame_error``'s domain was unstated. In the register domain it
       would miss a one-cycle framing strobe on an odd core edge.
     - ``frame_error`` lives in ``slsc_status`` in the core domain.
     - Bench run ``framing``: a framing error on each core-cycle phase.
   * - m5
     - minor
     - The register reset is asserted asynchronously, so a row start
       could catch CTRL or LINES in mid-change (``max_lag`` 7, a mixed
       mask, a metastable ``window_16``).
     - The whole register domain is reset synchronously by a reset that is
       synchronized on both edges.
     - Bench run ``reg_reset``: a register reset at each phase around a
       row start; sign-off ``crossings``.
   * - m6
     - minor
     - "The register tree" could be read as ``reg_clk``'s tree, giving a
       bank 16 cycles a row against 26 updates; the normalizer's top edge
       was 4 um inside the notch.
     - SRAM clocks are on ``core_clk``'s tree. The normalizer ends at
       y 1020.
     - Floorplan check script (pin sides and outline); clock tree report.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 28 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - serious
     - Both clocks were signed off with coincident edges at the ports, but
       the chip was told to balance the ports to the abstract's insertion
       delays. With 1.3 ns on ``core_clk`` and 0.5 ns on ``reg_clk``, the
       chip would delay ``reg_clk`` by 0.8 ns, and a 7.7 ns path from
       ``reg_clk`` to ``core_clk`` that passed block sign-off would fail
       by 0.4 ns; hold from ``core_clk`` to ``reg_clk`` would lose 0.8 ns.
     - One phase relation at both levels: coincident edges at the ports,
       within the clock uncertainty. The block balances its two trees to
       the same insertion delay and the chip moves both ports only
       together.
     - Specification and integration notes; sign-off's clock arrival
       figures of the routed block: ``core_clk`` 1.651, 1.078 and 0.745 ns
       against ``reg_clk`` 1.673, 1.042 and 0.700 ns at the slow, typical
       and fast corners, within 45 ps (run record of the first route).
   * - S2
     - serious
     - After a core reset in mid-row the beamformer sends the row's tail.
       Counting beats from reset joins old beats 2 and 3 to new beats 0 and
       1 and misaligns every later row; a tail taken as a row adds to stale
       sums until the next first row.
     - Rows are framed by ``tlast``. A run that is not exactly four beats
       is dropped with the ring and sums unchanged, and its line restarts.
       The first run after a core reset is taken as a tail and dropped
       without setting ``frame_error``.
     - Bench runs ``core_reset`` (tail after reset) and ``framing`` (short
       and long runs).
   * - S3
     - serious
     - A register reset that falls just before a ``reg_clk`` edge changes
       the configuration flops' inputs inside their setup window:
       ``max_lag`` 3 could become 7 for one row, and flops could go
       metastable. The AXI control flops disturb the write enables the
       same way.
     - Both edges of ``reg_rst_n`` are synchronized to ``reg_clk``, and the
       whole register domain resets synchronously from that signal. A reset
       pulse is at least two cycles long.
     - Bench run ``reg_reset``; sign-off ``crossings`` on the netlist.
   * - S4
     - serious
     - A core reset clears ``frame_error`` asynchronously while the plan
       said the registers keep their values, and the clear can fall in the
       setup window of the ``reg_clk`` flop that captures read data.
     - STATUS is specified: a core reset or a register reset clears
       ``frame_error``. The status flag resets synchronously from a core
       reset synchronized on both edges, so no asynchronous edge reaches
       ``reg_clk``.
     - Bench run ``core_reset`` (STATUS read after a core reset);
       sign-off ``crossings``.

ECO cases
---------

The two ECOs (:doc:`specification`, section Test and late changes) bring
cases that the base revision does not have. Each row gives the case, the
outcome that the ECO revision must show and the test that covers it. The
bench runs named here use the ECO revision's cases.

.. list-table::
   :header-rows: 1
   :widths: 5 30 37 28

   * - Id
     - Case
     - Outcome
     - Covered by
   * - E1
     - A clip sets ``saturated`` at the edge that accepts a write of 1 to
       STATUS bit 1, or at the edge after.
     - The flag is 1 afterwards, as ``frame_error`` is. A last clip one edge
       before the accepting edge is cleared.
     - Bench run ``saturation``: 40 trials on both register clock phases,
       with the last clip 4 times each at the edge before, at and after the
       accepting edge.
   * - E2
     - ``saturated`` is set when a core reset alone or a register reset
       alone comes.
     - Either reset clears it. A clip still in the pipeline at a core reset
       is lost, and a clip later in a register reset sets the flag again.
     - Bench run ``saturation``: each reset with the flag set, and a STATUS
       read offered as the reset ends.
   * - E3
     - Rounding tie: the four bits dropped from the shifted pair sum are
       1000.
     - The sum rounds up, towards plus infinity, for either sign.
     - Bench run ``rounding``: 1,926 ties above zero and 972 below, and 15
       pixels that differ from truncation.
   * - E4
     - Top of the range: a rounded value of 65535.5 or more, which a plain
       increment would wrap to -65536.
     - It holds at 65535. Rows cannot reach it (:doc:`specification`,
       section Numeric formats), and the largest value that rows give is
       65472.
     - The case generator's check of the model's rule at and above 65535.5
       (``make check-cases``); bench run ``rounding`` at 65472 and at ties of
       65408.5. The hold itself cannot be driven from the ports.

ECO C plan
----------

The plan for ECO C on the speed grade's routed layout was reviewed from the
requirements, the plan and the released speed grade (RTL, specification,
spare list and sign-off configuration), across ordinary operation, limits
and mode changes, and budgets.

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 28 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - serious
     - A flop loaded at row start changes before its row's align stage
       ends. Row A starts at cycle 1 with ``truncate`` 1, a write clears
       it, row B starts at cycle 33; lag m aligns pair s at about cycle
       10 + s, so pairs 23 to 31 of row A would be rounded. ``max_lag``'s
       staging only serves the pixel unit, after step 31.
     - The setting follows its row through two core stages:
       ``row_truncate``, loaded at row start, and ``align_truncate``, loaded
       while lag 1 has no pair, so it takes the row's value as the row's
       first pair enters the align stage and holds it to the last.
     - Bench run ``lines`` of the ECO C cases: ``truncate`` toggled between
       rows at full rate with lines interleaved, writes at every phase of a
       row on both register clock phases, two of them at the row-start
       edge, checked pixel by pixel against the model. It fails on RTL
       copies that give the lag units the register or ``row_truncate``
       directly, or load ``align_truncate`` every cycle.
   * - C2
     - serious
     - An asynchronous-reset spare flop on the register domain's
       synchronized reset clears one ``reg_clk`` edge before the other CTRL
       fields, which load their defaults through D; a row start in those
       core cycles would take ``truncate`` 0 with the old ``max_lag``.
     - ``truncate`` resets through D with the register file. Its spare
       flop's reset pin is on the register file's tied-high net, which had a
       free load, so no inverter on a tie-low was needed.
     - Bench run ``reg_reset`` of the ECO C cases (a row right after the
       reset takes ``truncate`` 0 with ``max_lag`` 6); the routed netlist
       proved equal to the ECO C RTL (``make g160c-equiv``, sign-off
       ``equiv`` and ``rtl``).
   * - C3
     - serious
     - The bench allows twelve runs; the ECO revision runs eleven, and four
       new cases would make fourteen.
     - The register access, the bit switch and both resets go into ECO C
       versions of ``axi``, ``lines``, ``core_reset`` and ``reg_reset``;
       ``truncation`` is the one new run.
     - Sign-off ``design`` and ``bench`` checks of ECO C: 12 runs, all
       passing.
   * - C4
     - serious
     - No gated leaf loads ``max_lag``, and leaves are filled to the
       fanout limit of 8, so a ninth sink would fail the electrical check
       and slow a leaf whose row registers hold +0.086 ns.
     - Each new flop takes a leaf with a free sink near its spare: the
       register on the register file's gated leaf (5 to 6 sinks), the two
       core stages on ungated leaves (7 to 8 and 3 to 4) behind spare hold
       muxes, one mux a group.
     - Sign-off ``electrical`` and ``clocks`` checks; hold of the touched
       leaves before and after (``make g160c-report-signoff``): +0.113 to
       +0.109, +0.240 to +0.227 and +0.178 to +0.155 ns.
   * - C5
     - serious
     - The scan shift check follows chains only through cells with a scan
       input, so a spare plain flop behind a spare mux stops it.
     - The check follows a logged splice of a plain flop whose D comes from
       a mux selected by ``scan_en``, and the ECO stage logs each splice.
       The floorplan check follows the same structure.
     - Scan shift check through every chain of the ECO C netlist (lengths
       32, 600, 600, 601, 600, 600, 601, 600); its fixture with the mux on
       ``test_mode`` fails, as does the floorplan check's.

Lesser points taken: the power grid's shapes are compared on every layer
(58,638 shapes unchanged, ``checks/grid_unchanged.py``); ECO C's spare list
is a page of its own and the grade's stays; the spare check tells used
spares from unused ones and refuses a listed spare that is still tied
off; the align stage's estimate with a single-strength spare is the
spares-only trial (``make g160c-spares-only``), which showed the spares
too far from the rounding nets.

Release 1.1's review findings are answered in the run records: the kit's
extra and density DRC rules on both GDS files (full DRC deck), hold judged
on sign-off's extraction with both readings of the worst endpoints, and the
setup and hold margins by class after the change (ECO C on the speed
grade).

Area-reduced derivative plan
----------------------------

The plan for the area-reduced derivative (release 1.3) was reviewed from
the requirements, the derivative's plan and limits, and the released
project (specification, floorplan settings and macro script, spare
settings, run records of the 44% outline and of ECO C, sign-off
configurations), across ordinary operation, limits and mode changes, and
budgets, with its arithmetic checked.

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 28 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - D1
     - serious
     - A spare group of two flops, two muxes, five logic gates, two
       inverters, a buffer and a delay cell has about 25 tied inputs. One
       tie-high and one tie-low carry 16 at the fanout limit of 8, so the
       groups would fail the electrical check or leave inputs undriven.
     - Each group has a tie-high for the flops' resets and three tie-lows
       (four in the lag units' groups, which hold a second AND-OR gate),
       so that no tie net has more than 8 loads. The tie cells count in the
       spare budget (466 cells in 26 groups).
     - Sign-off ``electrical`` and ``structure`` on the derivative; the
       spare check (``make check-spares-compact``), whose fixture with a
       ninth load on a tie net fails.
   * - D2
     - serious
     - Dropping the flow-only hold margins: the base reached only +32 ps
       with them, and the grade without them read +0.003 and -0.009 ns.
       The LEF's via resistance removes the extraction's optimism, not the
       need for margin.
     - The derivative's flow sets the LEF's via resistance in every stage
       and keeps the margins of 0.05 ns at repair and closure and 0.1 ns
       at the memories' clock pins.
     - Sign-off hold at the fast corner (+0.056 ns); the flow's and
       sign-off's readings of the ten worst endpoints side by side (``make
       compact-hold``).
   * - D3
     - serious
     - If every floorplan overflowed, nothing would be detail-routed and no
       GDS, views or sign-off figure would exist to list, and a global
       route without congestion allowed would stop ``make signoff`` before
       later configurations were judged.
     - ``make signoff`` signs off the four released configurations and
       runs their own checks before it starts the derivative. Had no
       floorplan routed, the best would have been routed with congestion
       allowed and its overflow listed; the fourth floorplan routed clean.
     - ``make signoff`` from a clean checkout (release record); the
       floorplans' table (``make compact-trials``).
   * - D4
     - serious
     - A pipeline register patched in for a long wire gives 65 cycles of
       latency against the limit of 64, and the routed netlist would no
       longer be equal to ECO C's RTL.
     - No stage is added and no patch is made: the derivative is ECO C's
       RTL as ``make eco-source`` writes it.
     - Sign-off ``goals`` (latency 64 cycles) and ``equiv``; the
       equivalence check of the routed netlist with ECO C's RTL (``make
       compact-checks``).
   * - D5
     - serious
     - The stated die of 2247.7 x 1498.5 um is 3,368,178 um2, over the
       goal of 3,368,000, and the floorplan check held every layout to a
       plan of 44% within half a point.
     - The outline is the largest die on the row and site grid within the
       goal, 2243.04 x 1495.20 um (3,353,793 um2). The specification
       derives the planned utilization of 55.2%, and the floorplan check
       takes plan and band from each configuration's settings (one point
       for the derivative and the speed grade, half a point for the 133
       MHz revisions).
     - Sign-off ``goals`` (die area); the floorplan check on every
       configuration, and its fixture, in which the derivative's layout
       fails under the released settings.

Lesser points taken: the cells' density in the area the macros leave
rises by about 37%, from 25.3% to 34.7%, and the routing estimate in the
specification uses it; the macro plan is new, with ring 1 in the arm
rather than in the east column's top slot, which would sit 29 um under the
notch; the groups by the lag units hold two AND-OR gates; no spare scan
flop ends a chain, and every scan output is held low in functional mode,
so the reset check passes on the routed netlist; the released views are
re-extracted in the hand-off step alone (``runs/views_lef_vias.rst``).

Release 1.2's review findings are answered as follows. The four-state reset
check fails on the routed netlists of release 1.1 and ECO C, where six
chains end on a data register without reset: the integration notes now
say that ``scan_out`` of those revisions is unknown from reset until its
chain's last register loads, the pending row for ECO C stays, and the
derivative holds its scan outputs low in functional mode, so the check
passes on its routed netlist. The committed timing views of the base, the
ECO revision and the speed grade are re-extracted with the LEF's via
resistance (integration notes, Hand-off views). The README states that the
reset check passes on the RTL and synthesized netlists of the released
configurations, and gives one figure for ECO C's spare distance.

ECO D plan
----------

The plan for ECO D, a negative-pixel clamp made on the derivative's routed
layout (release 1.4), was reviewed from the requirements, the plan and the
released project (RTL of the pixel unit, scheduler, pair buffer and
register file, ECO C's patch, the pipeline table, the interface page, the
derivative's spare page and sign-off configurations, ECO C's cases),
across ordinary operation, limits and mode changes, and budgets, with the
spare counts worked again.

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 28 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - F1
     - serious
     - A pixel unit that read the scheduler's row register would give row
       A (started at cycle 1 with ``clamp`` 1) row B's value 0 at cycle
       47, after a write and B's start at cycle 33. Row A's pixel is
       positive in most cases (2 of the 148 rows near a write in ECO C's
       lines case are negative), so both settings give the same pixel and
       the bench passes.
     - The model places rows with negative pixels on both sides of every
       ``clamp`` write, writes at the edge that starts a row on both
       ``reg_clk`` phases included, and the switch case is run on three
       wrong copies of the RTL: ``clamp`` read by the pixel unit from the
       register file, from the scheduler's row register, and from the
       pair buffer's tag at the output.
     - ECO D's ``lines`` case against the model; ``make
       check-clamp-staging-fixture``, in which the case fails on each of
       the three copies and passes on the ECO D RTL.
   * - F2
     - serious
     - "No cell added, removed, resized or moved" as a sign-off goal, with
       the base layers frozen beside a fallback of up to 300 new cells:
       ECO C's outcome replayed (7 new gates, five base layers changed)
       would leave the goal and the frozen layers failing, so no sign-off
       and no release run unless the goal were loosened.
     - The configuration carries the bars of every ECO (frozen pins, pin
       order, outline, placement, clock tree, TopMetal1 and TopVia1, at
       most 300 cells changed). The metal-only target is the project's
       own check: no cell added, removed, resized or moved, and only
       Metal1 to Metal5 and Via1 to Via4 changed against release 1.3's
       GDS. A miss would stand in ``signoff/pending`` under a key without
       a colon.
     - Sign-off ``frozen`` and ``goals`` on ``slsc_compact_d``; ``make
       compact-d-masks`` (cell comparison and layer comparison), whose
       comparisons refuse their bad inputs (``make eco-compare``, ``make
       check-gds-layers-fixture``).
   * - F3
     - serious
     - One keep net (NAND of ``clamp`` and the sign) driving 16 bit gates
       has 16 loads against the kit's limit of 8. A group gives about
       four AND functions by the pixel unit, five on the grid and six by
       a lag unit, so the bits need three or four groups, and taking lag
       5's align group spends the AND-OR spares that the spare rule keeps
       within 50 um of that stage.
     - 16 bit gates from three groups (g15, g11, g10), each group with its
       own keep gate (4, 6 and 6 loads with the NOR's inverter); the
       align groups of every lag unit stay whole; the pair buffer's stage
       is a grid group on the route (g22); every net that gains a load is
       listed with its fanout (specification, section ECO D on the
       derivative).
     - Sign-off ``electrical`` (fanout, slew and capacitance); ECO D's
       spare page with the groups used and left; the fanout table.

Lesser points taken: the pixel leaves at cycle 47, 14 cycles after the next
row can start, and the pixel stage loads at the edge at which the pair
buffer's tag may take the next row's value, so that hop's hold is reported
on its own (+0.337 ns, ``make compact-d-report``); software that wrote 1
to the reserved bit 5 now sets ``clamp``, which the interface page and the
integration notes state; the gates sit before the ``m_pix_tdata``
register, so a held pixel never changes; group g13 stands by the
core-domain status flags, not the register file, and is not used; the long
wires from the register file to the scheduler and from the scheduler's
row stage to the pair buffer and the pixel unit, 0.8 to 1.1 mm each, are
driven by spare buffers of the grid.

Release 1.3's review findings are answered as follows. The README holds
the design, one picture, one table of targets against measured figures for
every configuration, what is closed and open, the releases by commit and
the build; the per-configuration tables with their runs are in the results
page. Releases are named by commit alone, since a clone carries no tags.
The ECO, ECO C and ECO D rules stamp the content of exactly what each step
reads, so a new settings file no longer reruns an ECO script. ECO C's two
misses stand in ``signoff/pending`` as ``eco_c_metal_only`` and
``eco_c_reset_x_routed``, with their figures.

Low-power derivative plan
-------------------------

The plan for the low-power derivative (release 1.5: seven single-port
256x48 banks holding two 24-bit sums a word, ECO D's function at 133 MHz, a
smaller L within 3,200,000 um2, at most 86 mW) was reviewed from the
requirements, the plan and its limits, the locked testbench and checkers,
the released lane, scheduler and input RTL, the memory wrappers, the
specification, the area-reduced derivative's sign-off and floorplan
records, and the kit's SRAM Liberty, LEF and behavioural models. One lane's
bank port was modelled over all seven lanes with random row gaps, one model
under the locked lane checker's rule, and the power, outline and
utilization were worked again.

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 28 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - serious
     - No fixed write-back cycle avoids the reads. Written from the sum
       register, lane 0's word (0, 1) meets the read of word (4, 5) in every
       row; written from the adder, a row that starts one cycle after the
       last puts lane 0's last write and the next row's first read on one
       edge, and lane 1 likewise at no gap. Lanes 0 and 1 use the port in
       every cycle at full rate.
     - Elastic write-back: a 48-bit write-back register with its own
       {line, word} and a valid flag in each lane, reads first, a waiting
       word written at the next edge with no read and a sum in the sum
       register (specification, section Access schedule). At most one word
       waits, one cycle late.
     - ``model/sp_schedule.py`` (every gap, both fixed-cycle plans
       failing); the derivative's bank checker (``make
       check-sp-assertions``), whose five rules fail on the lane copy with
       write-back at a fixed cycle and the copy that pairs by
       ``step[4:1]`` (``make check-sp-assertions-fixture``); ``stalls``
       with row gaps 0 to 7, 26 waits in lane 0 and 97 in lane 1.
   * - S2
     - serious
     - Pairing words by ``step[4:1]`` leaves lane 1 fifteen free and
       allowed cycles for sixteen write-backs a row, so back to back its
       last write slips until a second word waits; new rules in the locked
       assertion file would edit a locked file.
     - Words pair from each lane's own first step, so reads and writes
       take opposite parities within a row and every access stays where
       the locked checker allows it; the new rules are in the derivative's
       own checker file, ``tb/slsc_sp_checks.sv``.
     - The locked lane and pair buffer checkers on the derivative, 12 runs
       (``make check-sp-assertions``); the copy paired by ``step[4:1]``
       fails rules b to e.
   * - S3
     - serious
     - The bench already runs twelve cases on ECO D, its limit, and row
       starts 0 to 3 cycles after step 31 and a core reset with a word
       waiting are not clearly in them; a new folder would be a thirteenth
       run.
     - The derivative's ``stalls`` and ``core_reset`` are model-written
       versions of ECO D's cases of those names, in ``tests/cases/sp``,
       taking their places; still twelve runs.
     - Sign-off ``bench`` on the RTL and ``gatesim`` on both netlists
       (``build/sp/signoff``); ``make check-cases``;
       ``check-sp-assertions`` fails unless ``stalls`` shows every gap of 0
       to 7 and waits in lanes 0 and 1, and ``core_reset`` a waiting word of
       each dropped by a reset (8 such resets).
   * - S4
     - serious
     - Access counts times Liberty energies do not predict sign-off's macro
       figure, whose rule would also charge a single-port bank the
       write-with-read state, and about 560 new flops at the released
       average would take the margin to 86 mW.
     - Two readings in the power table, sign-off's and the cycle-accurate
       one, calibrated on the released derivative with the new logic in
       from the start; the new registers load only when they must,
       ``A_MEN`` only on an access and ``A_REN`` low on a write. The
       cycle-accurate figure over 86 mW is an open item.
     - ``make sp-power-table``, whose pin-duty rule reproduces sign-off's
       instance table; sign-off's ``power_mw`` of 82.09 mW
       (specification, section Power plan; README).

Lesser points taken: a write drives ``A_REN`` low, since the kit's model
passes the written word to the read data on a write with read enabled, and
the word's second half is held in the read word from its read until used;
the largest legal L has 380 rows (3,185,760 um2; 381 rows give
3,202,437 um2), at 53.7% utilization and 37% cell density where the macros
leave room (floorplan check; specification, section Outline); the halves are
interleaved bit by bit, so each bit pair's wires lie 11 um apart and not
331 um (specification, section Read word and halves); detailed routing was
gated against the area-reduced derivative's route-stage global route (547
tracks over adjusted capacity), which plan 2 meets with 13 tracks and plan 1
did not (run record Floorplans of the low-power derivative); the TopMetal1 pitch stays 75.6 um
(sign-off ``grid``, IR drop 0.13%); the write enable toggles every other
cycle, so its timing is reported apart from the address (``make
sp-bank-pins``: +1.917 ns setup, +0.151 ns hold).

Power recovery plan
-------------------

The plan for revision B of the low-power derivative (release 1.6: the same
function, outline, pins, macros, grid and bank schedule, at most 86 mW
charged cycle by cycle from release 1.5's 92.37 mW) was reviewed from the
requirements, the plan, the released lane, operand select, pair buffer,
reciprocal and lag RTL with the derivative's patches, the specification's
power plan, the power and sign-off run records, the locked checkers and
cases, and the kit's typical Liberty. Each item's saving was worked again
as registers times enable duty times the Liberty's energies, and its area
against the utilization band.

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 28 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P1
     - serious
     - The first item list (pair buffer ring, reciprocal history ring,
       holding ``A_DIN``) nets about 3 mW against 6.37 mW needed, and the
       largest candidate is missing: 28 byte-wide 32:1 operand selects whose
       selects change every step, of which the j selects are the same in
       all lanes and lane l's i operand is the j operand of l steps before.
     - Every item estimated from the breakdown before its RTL; one shared
       pair of j selects with a six-stage 16-bit delay whose tap l is lane
       l's i operand; the pair ring kept; the history ring dropped. Two
       further items found in the breakdown: the lanes' step pipeline in
       common and the reciprocal reads in place (specification, section
       Recovery items).
     - The breakdown by unit and kind (``make sp-power-breakdown``,
       specification section Power breakdown); the estimate before layout,
       81.31 mW cycle-accurate against the 84.4 mW gate (``make
       sp-power-table``); the table of each item measured after layout
       against its estimate (run record Power recovery of the low-power
       derivative); the bench and the locked lane, pair buffer and bank
       checkers on revision B, 12 runs (``make check-sp-assertions``), with
       mutants of the taps, the ring's slot and the history read caught
       by the bench.
   * - P2
     - serious
     - ``A_DIN`` cannot be held between writes without moving a write: a
       register takes the high half an edge late, so writes fall on the
       reads' parity and every word waits.
     - Dropped from the plan.
     - Not applicable; the locked bank checker holds the schedule on
       revision B (``make check-sp-assertions``).
   * - P3
     - serious
     - Added cells would break the utilization band while the outline
       cannot grow (release 1.5: 53.65% against a band up to 54.0%).
     - Each item carries its area; the shared selects free about
       62,000 um2; the utilization plan is restated from revision B's
       synthesized cells and release 1.5's growth ratio (50% with a band of
       one point), the outline staying; the hub keeps its boxes at lower
       density (specification, section Floorplan and utilization).
     - The floorplan check with the restated band on the placed design
       (48.6%) and the routed one in CI (``make ci-flow-sp``) and in ``make
       sp-checks``; the power grid and macro placement against release
       1.5's digest (``checks/sp_grid_release_1_5.txt``), whose check
       refuses a moved strap and a moved ring.

Lesser points taken: the pair buffer item counts 600 flops, the 19-bit
energy register staying as it is; the bank figure includes ``A_DIN``'s pin
power, which is unchanged; a case for a surviving mutant could only take
the place of another of the derivative's ten case names, and none was
needed, since the two survivors (lane 2's ``next_active`` stuck at 1 and
the scheduler's ``sum_valid`` without reset) lie outside the new logic and
change no output (run record Power recovery of the low-power derivative);
the clock tree plan is reported with the tree's power, slews, skew and the
register clock's offset before and after; the own checks compare the power
grid and macro placement with release 1.5's and not the clock tree.

Area recovery plan
------------------

The plan for the low-power derivative in the smaller outline (level
``slsc_sp_small``: revision B's RTL, unchanged, in the largest L of the same
shape within 2,900,000 um2) was reviewed from the requirements, the plan,
the released specification, settings, floorplan, pin, grid and macro
scripts, sign-off configuration and run records of the low-power derivative
and the area-reduced derivative's floorplan trials, and the kit's SRAM and
technology LEFs. The outline (362 rows, 4300 sites, a notch of 1737 sites
by 147 rows, an L core of 2,361,008 um2 at 54.96% utilization with revision
B's routed cells), the macros' fit, pin spans, strap positions, port
budgets and CI time were worked again, as was the routing through the
strips.

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 28 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - K1
     - serious
     - At release 1.6's macro places ring 1's top stays at y 794.78 while
       the notch's lower edge falls to 812.70, so the strip through which
       the ring's pins under the notch reach the hub shrinks from 59.5 um
       to 17.92 um (57 adjusted tracks on Metal3 and Metal5 against 191),
       with 92 working pins loading it to about 160%. Moving the ring west
       cannot restore it, and the floorplan check's pin-face test looks
       only 10 um past the pin edge.
     - Ring 1 is lowered by 42 um to y 634, which leaves a 59.92 um strip
       and lane 0's bank 107.66 um up to the ring's back; the specification
       states the strip's height, adjusted tracks and pins; the floorplan
       check holds at least 59.5 um between the notch and a macro whose
       pins face up under it.
     - The strip's demand at each trial's global route (run record
       Floorplans of the low-power derivative in the smaller outline:
       57.3% of adjusted Metal3 and 32.1% of Metal5 in plan 2, with 68 of
       140 pins under the notch); the floorplan check on the placed and
       routed design, and its fixture with ring 1 at y 676, which it
       refuses with a 17.92 um strip (``make sp-small-fixtures``).
   * - K2
     - serious
     - Judging trials against revision B's record (48.7% placed, 1 track
       over the adjusted capacity) would gate detailed routing on a figure
       that the smaller core cannot be expected to reach at about 53.7%
       placed, and three refused trials would leave no layout for the
       views, power table, notes and DRC deck.
     - Revision B's record is a comparison; trials are judged at the route
       stage's first global route against the area-reduced derivative's
       547 tracks, with timing nearly met; the best is routed; the new
       configuration goes last in ``make signoff``.
     - The trials table in the same run record (1 and 0 tracks over the
       adjusted capacity at the route stage, both routed clean); ``make
       signoff`` from a clean checkout (run record Releases, release 1.7).

Lesser points taken: the die is 2,895,649 um2; at the released spine the
normalizer region would fall from about 464,000 um2 to about 360,000 um2
with the same cells, so the specification gives the region's cell area
(297,888 um2) and density before the trials, and plan 2 restores the region
to 456,432 um2; ring 0 starts at x 410 so that its east end keeps 35.76 um
from the notch edge and the channel stream keeps its 410 um span; the lanes
take about 24 common step wires from ``u_operands``, and the spine was
narrowed from the 494 guides measured across its top; the released grid
check compares a digest of release 1.5's outline, so a short check holds
the new level's straps to the released widths, pitch and offsets
(``checks/grid_straps.py``), and refuses a strap moved by 1 um; the
integration notes give the clocks' insertion delays and the clock-to-output
delay of ``m_pix_tvalid``.

Scan output ECO plan
--------------------

The plan for ECO E (each ``scan_out`` driven by the AND of its chain's last
flop and ``test_mode``, on ECO C's layout from its spares in the metal
layers alone, and on the ECO revision from new cells) was reviewed from the
requirements, the ECO C and ECO D configurations, stages, spare scripts and
pages, the scan stitch and its settings, the constraints, the reset
synchronizers, the scan shift, floorplan and spare checks, the pin page and
the committed views. The spare groups were ranked by distance to the scan
output pins (g12 251 to 305 um, g33 269 to 324, g32 318 to 372, g06 537 to
592, g16 663 to 717, g13 665 to 720).

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 28 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - serious
     - The ECO scripts' spare query lists every spare by name, used or
       not, and ECO E is the first change to start from a layout with used
       spares (16 by ECO C). The third nearest AND gate to the pins is
       ``spare_g32_and0``, ECO C's ``u_reg_if.truncate_next``, and
       rewiring it would leave the truncate bit's input undriven. The mask,
       scan shift and reset checks would pass, and the spare check and
       page read the used list into a map, so only sign-off's equivalence
       would see it, after a full route.
     - The stage's pool holds only spares whose every input is on their
       group's tie net and whose output is open, and the stage stops when
       it is given another; the spare check and page merge ECO C's and
       ECO E's lists and refuse a name listed twice.
     - ``make g160e-fixtures``: the stage offered ``spare_g32_and0`` for
       chain 0 stops ("not a free spare"), and the spare check refuses
       ``spare_g32_and0`` listed for both changes; the spare check on the
       merged lists in ``make g160e-checks``.
   * - G2
     - serious
     - The scan shift and floorplan checks accept only an ``and2`` at a
       scan output. A mux2 stops the chain walk and a NAND with an inverter
       is refused as inverting. A choice by distance over all kinds would
       pick muxes for most chains, and both checks would fail.
     - The gates are ``and2`` spares, chosen by distance to each chain's
       last flop and twice to its port; the specification gives each
       gate's place, wire, load, slew and shift slack.
     - Scan shift and floorplan checks on both routed ECO E netlists
       (``make eco-e-checks``, ``make g160e-checks``).
   * - G3
     - serious
     - Gating only the six chains that end on an unreset register leaves
       live clock arcs on the other two ports (ECO C's slow view:
       ``reg_clk`` to ``scan_out[0]`` 3.00 ns, ``core_clk`` to
       ``scan_out[1..7]`` 3.08 to 4.12 ns), so "``scan_out`` reads 0
       whenever ``test_mode`` is low" would be false for two ports, and a
       later change that ends one of them on an unreset flop would bring
       the unknown back.
     - All eight ports are gated, one rule as in the derivatives.
     - The four-state reset check on both routed netlists, with the
       starting netlists refused; the interface page and the rebuilt views.
   * - G4
     - serious
     - Gate inputs on the ``test_mode`` port's own net would add logic
       loads at a port, and its net already drives both reset
       synchronizers' muxes, so eight more loads would pass the kit's
       fanout of 8.
     - The gates take ``test_mode`` from buffers (a new ``sg13g2_buf_2`` on
       the ECO revision; spare buffers and inverter pairs in a tree on ECO
       C, since one ``sg13g2_buf_2`` cannot reach the gates' 1 mm spread
       within the slew limit), no delay cell in the branch; the
       specification lists every net that gains a load with its fanout.
     - Sign-off's electrical checks; the floorplan check's chain walk; the
       stage's fanout check.

On these layouts the ``test_mode`` port has no port buffer: its net drives
the synchronizers' cells directly, and sign-off's port rule passes because
``test_mode`` is constant in both modes. The port net therefore gains
buffer inputs only (one on the ECO revision, two on ECO C). Lesser points
taken: the scan shift check is given the stitch log and ECO C's chain list,
or it stops at ECO C's spare flop and expects lengths 31, 600 and so on; the
fixture for a gate on ``scan_en`` finds the gate by structure, since the
change's gates keep no stitch name; neither equivalence compares
``scan_out``, so the structural checks hold the gates; the stage reads the
functional constraints, in which ``test_mode`` at 0 makes every gated path
constant, so shift mode is timed as well; releases 1.0 to 1.4, 1.6 and 1.7
are compared byte for byte, and release 1.5 stays buildable from its
commit.

Core reset ECO plan
-------------------

The plan for ECO F (the core domain's bulk reset from the synchronizer's
plain stages, on every configuration's routed layout) was reviewed from the
requirements, the interface's Resets table and race table, the reset
synchronizer, the pixel and input units, the status logic, the functional
constraints, the committed views and a first trial of the stage on the
base, which moved only the reset mux's input.

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 28 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - F1
     - serious
     - With only the mux's input moved, the reset leaves the stage at a
       core edge but reaches the pixel register's clear pins and the
       input unit's flops through 4 to 5 ns of reset tree. With clear arcs
       timed, ``s_chan_tready`` missed its 3.0 ns budget by 3.21 ns and
       ``m_pix_tdata[0]`` its 3.8 ns budget by 2.60 ns on the base, so the
       outputs would still move inside the receiver's setup window.
     - The pixel register resets at D, so its only path to the pins is
       clock to output. ``s_chan_tready`` keeps its gate with the reset,
       whose own path from the stage is timed to the port.
     - The stage's reset path report, which stops on a miss and on any
       clear arc to an ``m_pix`` port; sign-off's slack on every line.
   * - F2
     - serious
     - The input unit's flops still reach ``s_chan_tready`` through clear
       arcs that miss the budget (-2.56 ns on the base), and the frame
       error's set pulse and the clips reach the status flags the same way.
     - None needed: these flops are cleared by the reset that holds the
       gate at 0, the flags' D at 0 and their clock gate enabled, so they
       cannot move those nets once the reset's own timed paths have
       settled.
     - The reset hold check (three-valued logic on each routed netlist,
       every other register unknown), which each starting netlist fails at
       ``s_chan_tready``.
   * - F3
     - serious
     - The first trial took the mux's input from the synchronized reset's
       ``sg13g2_a22oi_1``, which then drove 0.55 mm at 0.84 ns of slew and
       left the ``tready`` path +0.04 ns.
     - A new ``sg13g2_inv_4`` beside the second plain stage drives the
       mux's input.
     - Sign-off's electrical and slack checks; the stage's report.
   * - F4
     - serious
     - On the base the release stage feeds the next scan chain through the
       inverter pair that also fed the mux, so moving the inverter's input
       would cut a chain.
     - The stage moves only the mux's A0 pin, and the release stages stay
       with their scan path.
     - The scan shift check on every ECO F netlist with the start's chain
       lengths.
   * - F5
     - serious
     - A synchronously reset pixel register holds its start value until
       the third core edge of the power-up reset, so a bench that takes
       ``m_pix_tvalid`` there as a pixel fails from random and all-ones
       starts, and an asynchronous clear from ``core_rst_n`` would break
       the stream rule.
     - The chip takes no pixel before the third core edge of the power-up
       reset (integration notes, ECO F), and the bench takes none in the
       first three sampled cycles of that reset and checks
       ``m_pix_tvalid`` from the fourth.
     - Sign-off's gatesim on the synthesized and final netlists of every
       configuration, from three random starts and all ones
       (``build/eco_f/LINE/signoff``).

Lesser points taken: the release stages have no register in the patched
RTL, so the equivalence check runs with the registers free and sign-off's
equiv and rtl checks judge the netlist against the patched synthesis; the
pixel unit's patch has its own copy for the ECO D revisions, whose clamp
moves its lines; the base's patched copy keeps the base's own bench cases;
a core reset now takes effect only while ``core_clk`` runs, which the
interface and the integration notes state.
