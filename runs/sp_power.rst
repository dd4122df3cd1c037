Power readings of the low-power derivative
==========================================

``make sp-power-table`` (build folder ``build/sp-power``, commit a07d272;
rerun by the release 1.5 rebuild with the same table) reads sign-off runs
``build/compact/signoff`` and ``build/sp/signoff``, runs the full-rate
workload on both derivatives' RTL with access counters, and simulates both
synthesized netlists on it. It decided two things: that sign-off charges a
memory's Liberty states by the product of its pins' duties, and that the
low-power derivative meets 86 mW on sign-off's figure but not charged cycle
by cycle.

The pin-duty rule reproduces sign-off's instance table on both runs, for
example on the low-power derivative (``build/sp-power/table.log``):

::

    reproduction build/sp/signoff g_lane[0].u_lane.u_bank.u_macro: sign-off 4.5863 mW, pin-duty rule 4.5863 mW (-0.0000%)
    reproduction build/sp/signoff u_window.u_ring0.u_macro: sign-off 0.3937 mW, pin-duty rule 0.3937 mW (+0.0001%)

.. list-table:: Power on the full-rate workload, mW, typical corner
   :header-rows: 1

   * - Reading
     - Area-reduced derivative
     - Low-power, estimate before layout
     - Low-power, sign-off run
   * - sign-off's
     - 93.26
     - 80.46
     - 82.09
   * - cycle-accurate macros, other groups as sign-off
     - 100.52
     - 90.74
     - 92.37

The cycle-accurate reading of the low-power derivative is 6.37 mW over the
goal of 86 mW. Its banks take 37.35 mW charged by the cycles counted
(19,776 reads at 37.8 pJ and 20,600 writes at 48.4 pJ), against 28.27 mW on
sign-off's rule, which charges reads and writes about half their energy and
adds 8.81 mW for the write-with-read state that never occurs. The miss is
carried in ``signoff/pending`` as ``sp_power_cycle_accurate``.

The table refuses five bad inputs (``make sp-power-table-fixture``): an
instance table without a bank or with a line cut short, for each run, and a
bank's power raised by 10% on the new run, which the reproduction check
finds 9.09% off.
