Mutants and coverage
====================

Sign-off's mutation check drew 30 mutants over all modules and 20 more in
control logic on the RTL of commit 08fc238 (full sign-off run of commit
2881460, ``build/signoff/full1``). The bench caught 27 of 30 (bar 26) and
19 of 20 (bar 14); four mutants were set aside by the tool's rule as
changing only a memory's idle pins. Coverage was 100% of lines and 98.8%
of branches; the branches not taken are the test-mode bypass of
``slsc_reset_sync``, which no functional run selects.

Two mutants survive. Neither can be seen at a port, so no better test can
catch them, and they stand here as known weaknesses of the bench.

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
   * - ``g_lane[0].u_lane.select_active`` never reset
     - From a random start the lane may make one spurious update after
       reset, which writes a bank word. Every line restarts after a core
       reset, and a line's first row reads its old sums as zero and rewrites
       them, so the stray word is never read.

An earlier draw on the RTL of commit 231b14e left a survivor in the
register interface (a read offered while a response waits), which the
``axi`` run now covers, and one in the input's fourth-beat timing, which
the flow-control checks of every run now cover.
