Mutants and coverage
====================

Sign-off's mutation check drew 30 mutants over all modules and 20 more in
control logic on the RTL of commit 08fc238 (full sign-off run of commit
2881460, ``build/signoff/full1``). The bench caught 27 of 30 (bar 26) and
19 of 20 (bar 14); four mutants were set aside by the tool's rule as
changing only a memory's idle pins. Coverage was 100% of lines and 98.8%
of branches; the branches not taken are the test-mode bypass of
``slsc_reset_sync``, which no functional run selects.

Two mutants survive. Neither can be seen at a port, and they stand here as
known weaknesses of the bench.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Survivor
     - Why no test sees it
   * - ``u_pair_buffer.delay_valid`` bit of lag 6 in the last entry stuck
       at 1
     - Lag unit 6 then runs between rows on stale data and raises its
       ``mean_valid`` alone. Its accumulator reloads at step 6 of the next
       row and the pixel unit takes the means only when all six arrive
       together, so every pixel is unchanged. The valid only saves power.
       The RTL's own assertions in ``slsc_lag_unit`` and ``slsc_recip``
       catch it in every bench run, but the mutation runs leave assertions
       out.
   * - ``g_lane[0].u_lane.select_active`` never reset
     - When a core reset cuts a running row, the flag stays 1 until the next
       clock edge, where lane 0 reads a bank word on port A and loads its
       operand registers. The operand and sum stages are reset, so nothing
       is written, and the read data is never used.

An earlier draw on the RTL of commit 231b14e left a survivor in the
register interface (a read offered while a response waits), which the
``axi`` run now covers, and one in the input's fourth-beat timing, which
the flow-control checks of every run now cover.

Checkers for both
-----------------

``tb/slsc_assertions.sv`` binds a checker into every lane and into the pair
buffer.

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - Checker
     - Asserts
     - Survivor caught
   * - ``slsc_lane_checks``, in every lane
     - Port A reads only the cycle after a scheduled step, and port B writes
       only four cycles after one. The schedule of the last four cycles is
       cleared by the lane's reset, so the rule also holds across a core
       reset.
     - ``select_active`` never reset
   * - ``slsc_pair_buffer_checks``
     - Each lag's pair valid is 1 exactly five cycles after a step of a row
       at or above the lag, and 0 between rows.
     - lag 6 ``delay_valid`` stuck at 1

The checkers run in ``make check-assertions``, which is part of
``make check``. It simulates the testbench and the checker file on the RTL
files of ``design.json`` with the kit's memory and cell models, once for
every bench run of ``design.json``, with ``+period_ns=7.518`` added as
sign-off adds it. A run passes only when the simulator exits with 0, the
last line is ``BENCH PASS`` and no line reports a failed assertion or an
error. Each run is kept in ``build/checks/assertions/`` under its plusargs
(``test=core_reset``). All nine runs pass on the RTL of commit 08fc238.

Sign-off's design check refuses a bench that binds into the design
(``fail bench/inside: 2 places where the bench reaches inside the design``),
so the file is not among the bench files of ``design.json``. Listed there,
it would not change the mutation check either, because its runs simulate a
flattened copy of the RTL, in which ``slsc_lane`` and
``slsc_pair_buffer`` have no instance. Runs of the RTL of commit 08fc238,
with the checker file not listed, sign-off 1.6d, the second with
``make check-assertions`` in place:

.. code-block:: text

   signoff run signoff/slsc.toml --only lock,design,bench,mutants,coverage \
       --out build/eco-rtl/base
   signoff run signoff/slsc.toml --only lock,design,bench,mutants,coverage \
       --out build/assertions-dev/function

Both gave the same figures:

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Bar
     - Survivors
   * - all modules
     - 29 of 30 (2 proved equivalent, 2 set aside and redrawn)
     - 26
     - lag 6 ``delay_valid`` stuck at 1
   * - control logic
     - 19 of 20 (1 set aside and redrawn)
     - 14
     - ``select_active`` never reset

Coverage was 100% of 482 lines and 98.8% of 171 branches. The same run
with the checker file among the bench files (``build/eco-rtl/base-bind``)
failed the design check and gave the same draw and the same two survivors.
The checkers therefore leave sign-off's mutation figures unchanged, and the
two survivors are answered by ``make check-assertions`` alone.

Each mutant was then written into a copy of the RTL and the bench
run through sign-off's bench check, without and with the checkers
(``build/eco-rtl/mutant_select_active``, ``build/eco-rtl/mutant_delay_valid``;
in the second copy the RTL's assertions were disabled, as in the mutation
runs). Without the checkers all nine runs passed. With them:

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - Mutant
     - Runs failed
     - Message
   * - ``select_active`` never reset (lane 0)
     - ``core_reset``
     - ``Assertion failed in slsc_tb.dut.g_lane[0].u_lane.u_lane_checks:
       bank read without a scheduled step``
   * - lag 6 pair valid stuck at 1
     - all nine
     - ``Assertion failed in slsc_tb.dut.u_pair_buffer.u_pair_buffer_checks:
       lag pairs 100000 where the row's steps give 000000``

``make check-assertions-fixture`` repeats this with the project's simulator
on every run of ``make check``. ``checks/assertions_break.py`` writes each
mutant into a copy of the RTL in ``build/checks/assertions_bad/``, and the
target fails unless the check fails on the copy with the checker's own
message in the run named below. The copies keep the RTL's assertions, and
those in ``slsc_lag_unit`` and ``slsc_recip`` fail on the lag 6 mutant as
well.

.. code-block:: text

   make check-assertions
   make check-assertions-fixture

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Mutant
     - Runs failed
     - Checker's message, instance
   * - ``select_active`` never reset (lane 0)
     - all nine, ``core_reset`` at 20 edges and the others at one
     - ``bank read without a scheduled step``,
       ``slsc_tb.dut.g_lane[0].u_lane.u_lane_checks``
   * - lag 6 pair valid stuck at 1
     - all nine, ``workload`` at 1368 edges
     - ``lag pairs 100000 where the row's steps give 000000``,
       ``slsc_tb.dut.u_pair_buffer.u_pair_buffer_checks``

The simulator starts registers unknown, so without its reset lane 0's flag,
and with it the port A enable, is unknown at the first edge in reset. The
lane's checker fails every run there. Sign-off's bench starts the flag at
0, and only the core resets that cut a row show the mutant. The check takes
about 10 s on the RTL and the fixture about 20 s.

ECO revision
------------

The ECO revision (both patches applied by ``make eco-source``) was checked
with its own cases:

.. code-block:: text

   signoff run signoff/slsc_eco.toml --only lock,design,bench,mutants,coverage \
       --out build/eco-rtl/function

The bench caught 30 of 30 mutants over all modules and 19 of 20 in control
logic; ``select_active`` never reset is the one survivor, and the lag 6 bit
was not drawn. Three mutants fell in the new logic (the input of
``saturated_seen`` stuck at 1, the clear strobe of bit 1 stuck at 0 and
``saturated_set`` stuck at 0), and the ``saturation`` run caught each. Coverage was 100% of 494
lines and 98.3% of 177 branches. The new branch not taken is the hold at
65535 in the align stage, which no rows can reach (specification, section
Numeric formats).

ECO D revision
--------------

The ECO D revision (``eco/d_clamp.patch`` on the ECO C revision, applied by
``make eco-source``) was checked with its own cases, which replace ECO C's
five (``tests/cases/eco_d``):

.. code-block:: text

   signoff run signoff/slsc_compact_d.toml --only lock,design,bench,mutants,coverage \
       --out build/eco-d-dev/signoff-function

All twelve bench runs passed (``SIGNOFF PARTIAL``, five checks passed). The
mutation check drew the same survivor as the ECO revision and no other:

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Bar
     - Survivors
   * - all modules
     - 30 of 30 (2 proved equivalent, 2 set aside and redrawn)
     - 26
     - none
   * - control logic
     - 19 of 20 (1 proved equivalent)
     - 14
     - ``select_active`` never reset

Coverage was 100% of 520 lines and 98.4% of 185 branches. The three
branches not taken are those of the ECO revision: the hold at 65535 in the
align stage and the test-mode bypass of ``slsc_reset_sync``. One mutant fell
in the new logic, the pixel gate's condition inverted, and the bench caught
it. Draws with ``--seed 2`` and ``--seed 3`` (``build/eco-d-dev/mutants-seed2``
and ``-seed3``) put no mutant in it. Their survivors lie in logic that ECO D
leaves as it is (the test-mode bypass and the align stage's hold at 65535
for seed 2, as in ECO C's draw with that seed, and bit 2 of ``u_input.beat_slot``
and lane 6's ``operand_active`` for seed 3) and are not answered here.

Eight mutants of the new logic were also written by hand into copies of the
RTL and run on all twelve cases (``build/eco-d-dev/hand``): ``clamp`` reset
to 1, written with ``wstrb[1]`` or from bit 6, left out of the CTRL read,
never loaded into the pixel unit, held in the scheduler, stuck at 1 in the
pair buffer's tag, and the gate reading bit 14 in place of the sign bit.
The last survived every run. No row can give a pixel below -0x4000, so
bit 14 and the sign bit differ only on a pixel of 0x4000 or more, which no
case sent with ``clamp`` set. The ``truncation`` case now has four coherent
first rows that give such pixels with ``clamp`` set:

.. list-table::
   :header-rows: 1

   * - Gate reads bit 14
     - Runs failed
     - First message
   * - before
     - none of 12
     -
   * - after
     - ``truncation``
     - ``pixel 350 is 0000, expected 47a5 (line 1)``

Clamp staging
~~~~~~~~~~~~~

``make check-clamp-staging-fixture`` runs ECO D's ``lines`` case with the
project's simulator on the ECO D RTL and on three copies of it, written by
``eco/d_staging_break.py`` into ``build/checks/clamp_staging/``, whose pixel
gate reads ``clamp`` from the register file, from the scheduler's row
register or from the pair buffer's row tag, in place of the pixel unit's own
row register. The target passes only when the RTL passes and each copy
fails with a pixel of the wrong value:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Copy, gate reads
     - Errors
     - First message
   * - register file
     - 102
     - ``ERROR cycle 20496: pixel 634 is 0000, expected f2dc (line 1)``
   * - scheduler's row register
     - 74
     - the same
   * - pair buffer's row tag
     - 74
     - the same

The two staged copies fail once in each of the 74 trials, on the last row
before the switch, whose pixel leaves after the next row has started. The
copy that reads the register file also fails on rows that started before
the write. The target was seen to fail, as it must, with ECO C's ``lines``
case in place of ECO D's, which switches no ``clamp``: the copy that reads
the register file passed it. The generator stops with an error when a write
that switches ``clamp`` lacks a negative pixel on either side; with ordinary
rows in place of the negative ones around the writes, 45 of the 74 writes
in ``lines`` lacked one.

Low-power derivative
~~~~~~~~~~~~~~~~~~~~

Sign-off's draw on the derivative's RTL (``build/sp/signoff``, and ``make
check-function-sp``) catches 29 of 30 mutants and 20 of 20 in control
logic, with 100% of lines and 98.4% of branches covered; the three branches
left are ECO D's (``slsc_lag_unit.sv`` line 95, ``slsc_reset_sync.sv`` lines
27 and 28). The survivor is mutant 4, lane 2's ``next_active`` stuck at 1.
Lane 2 then also runs steps 0 and 1, whose index wraps to word 15, a word
that lane 2 never reads, and the pair buffer never takes those sums, so no
output changes and no case can catch it. A copy of the lane with that
change passes all twelve runs, and the derivative's bank checker flags its
stray write.

Draws with seeds 2, 3 and 4 (``build/sp-fn/mutants-seed*``) leave three
survivors in the lanes, each invisible at the outputs and each flagged by
the bank checker on a copy with the change: lane 6's ``write_direct`` with
``!read_enable`` stuck at 0 (seed 4, the new bank logic: every due word
waits a cycle), lane 0's ``select_active`` stuck at 1 (seed 4) and lane 6's
``operand_active`` stuck at 1 (seed 3). The others are in ECO D's logic
(the reset synchronizer under ``test_mode``, a clock gate's scan pin, the
input's ``line_slot`` and the reciprocal square root). Sign-off's mutant
check runs the bench alone, without the bound checkers, so these count as
survivors there.

The derivative's cases catch what ECO D's could not: none of ECO D's
twelve runs has a reading row at gap 1, so lane 0 never waited, and a copy
whose lane 0 write-back register never fills passes ECO D's ``stalls``,
``core_reset``, ``lines`` and ``workload``, but fails the derivative's
``stalls`` (66 errors) and ``core_reset`` (7 errors).

``make check-sp-assertions-fixture`` runs the twelve runs on two wrong
copies of the lane, written by ``checks/sp_lane_break.py``. Between them
they break every rule of the bank checker:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Copy
     - Rules that fail
   * - write-back at a fixed cycle (the due cycle, reads or not)
     - one access a cycle, write address
   * - words paired by ``step[4:1]``
     - second word while one waits, lateness, write address, read while
       waiting

Low-power derivative, revision B
--------------------------------

Sign-off's mutant check on revision B's RTL (``signoff run
signoff/slsc_sp.toml --only lock,design,bench,mutants,coverage``, build
folder ``build/sp/function-revb``, RTL of commit 2dd93c7) draws other
mutants than on release 1.5, since the RTL changed: 28 of 30 caught and 3
proven equivalent (93.3%), control 20 of 20 with 2 proven equivalent and 1
set aside by the check's own rule; coverage 100% of lines and 98.5% of
branches.

Mutants of the new logic were all caught by the bench: a wrong tap for
lane 3's ``new_i``, a bit of lane 1's ``departing_i`` stuck at 0, the ring
slot's compare inverted in one entry's clock enable, a history entry's
address and a bit of a lag's ``mant_i`` inverted, and a bit of the common
``select_step`` stuck at 1. The two survivors are not in it:

- lane 2's ``next_active`` stuck at 1, as in release 1.5: lane 2 then also
  runs steps 0 and 1, whose only effect is a write of word 15, which no
  read of lane 2 uses;
- the scheduler's ``sum_valid`` without its reset: the flop loads the reset
  pipeline's 0 at the first edge in reset, and the core reset reaches the
  scheduler through its synchronizer for at least two edges, so no run can
  leave a reset with it set.

The first run of revision B (same folder, before commit cfdbb73) failed at
25 of 30 (83.3%): the pair ring's entries were an unpacked array, which the
check's front end kept as a memory cell, so its prover could not model the
design and tried no survivor for equivalence. Three survivors of that draw
(a clock gate's scan pin, lane 2's and lane 3's ``sum_active`` in
``write_waiting``) lie in logic that lanes 2 to 6 never reach or that scan
alone uses. With the ring as a packed vector, the prover ran and the three
were proven equivalent.
