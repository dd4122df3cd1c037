Scan enable tree in shift mode
==============================

The scan enable port scan_en drives the scan mux (SCE) of every scan flop
and the test enable of every clock gate through a buffer tree, which is
built at detailed placement for the inputs that case analysis holds. Both timing
modes hold scan_en at a constant, so neither the flow nor sign-off times
this tree. This run times it on the routed base of release 1.0 with scan_en
released in shift mode.

Layout and parasitics
---------------------

The database is ``build/flow/final/slsc.odb``, timed with the scripts of
commit aca5cd7 and ``flow/report_scan_enable.tcl``. Its DEF has the SHA-256
that ``build/signoff/final44/report.json`` lists as sign-off's input, and
the name map of sign-off's SPEFs holds 245,602 entries, the DEF's 199,789
instances and 45,813 nets. The parasitics are therefore sign-off's own
extraction of this layout:

- ``build/signoff/final44/parasitics/slow_1p08V_125C.spef``
- ``build/signoff/final44/parasitics/typ_1p20V_25C.spef``
- ``build/signoff/final44/parasitics/fast_1p32V_m40C.spef``

Each corner ran in a session of its own with only that corner's libraries.
The typical corner reads ``sg13g2_stdcell_typ_1p20V_25C.lib`` and the
memories' ``typ_1p20V_25C`` files. Every one of the tree's 860 nets is
annotated at all three corners. The timer lists 309 drivers elsewhere in the
block as unannotated, which are input ports and memory outputs that drive
nothing and carry no wire.

The script reads ``constraints/shift.sdc`` once the tree is built, so
scan_clk (40 ns on both clock ports), test_mode and the resets are as in
sign-off's shift mode. It then removes the case analysis on scan_en and
gives it the scan ports' input delays (8.0 ns max, 0.0 ns min) from
scan_clk's mean clock arrival, as shift.sdc does for scan_in. The
uncertainties, derates and port driver of ``constraints/margins.sdc`` apply.
An insertion delay is a sink's arrival less the port's, so it includes the
modeled port driver (52 ps at the slow corner) and the late derate. The
three corners are run by
``make report-scan-enable SCAN_ENABLE_SPEFS=build/signoff/final44``.

Tree
----

The tree has 859 cells on 860 nets, with 2 to 23 cells between the port and
a sink and at most 8 loads on a net. Its nets hold 368.4 mm of routed wire,
about a tenth of the block's 3.69 m, and the port's own net 72.5 um. Every
sink sees scan_en through an even number of inverters.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
   * - sg13g2_buf_1 / _2 / _4
     - 405 / 31 / 3
   * - sg13g2_inv_1 / _2 / _4 / _8
     - 315 / 63 / 29 / 13

.. list-table::
   :header-rows: 1

   * - Sink
     - Count
   * - SCE of sg13g2_sdfrbpq_1 and sg13g2_sdfrbpq_2 (every register)
     - 4,228
   * - SCE of sg13g2_slgcp_1 (clock gates)
     - 63
   * - other loads
     - 0

Results
-------

Insertion delays are late arrivals, the later of rise and fall at each
sink. Slack is against the shift budget above.

.. list-table::
   :header-rows: 1

   * - Corner
     - Sinks
     - Buffers and inverters
     - Levels
     - Insertion delay min / mean / max (ns)
     - Largest slew at a sink (ns)
     - Setup slack (ns)
     - Hold slack (ns)
   * - slow
     - 4,291
     - 859
     - 2 to 23
     - 0.359 / 4.000 / 10.538
     - 2.238
     - +19.673
     - +0.407
   * - typical
     - 4,291
     - 859
     - 2 to 23
     - 0.217 / 2.387 / 6.096
     - 1.360
     - +24.741
     - +0.278
   * - fast
     - 4,291
     - 859
     - 2 to 23
     - 0.147 / 1.479 / 3.564
     - 0.840
     - +27.630
     - +0.180

The latest sink at every corner is the test enable of the clock gate
``u_recip.u_history_gate.u_cell``, which also has the worst setup slack and
the largest slew. Its branch has single-strength cells driving long nets:

::

    Fanout      Cap     Slew    Delay     Time   Description
    ...
         6    0.263    1.652    1.158   11.939 ^ rebuffer1591/Y (sg13g2_inv_1)
         6    0.203    1.302    1.786   13.726 v rebuffer1592/Y (sg13g2_inv_1)
    ...
         8    0.212    1.331    1.037   18.412 ^ rebuffer1497/X (sg13g2_buf_1)
         6    0.348    2.189    1.822   20.234 ^ rebuffer1498/X (sg13g2_buf_1)
                   2.238    0.273   20.507 ^ u_recip.u_history_gate.u_cell/SCE (sg13g2_slgcp_1)

The sink farthest from the port (``u_lag5.align_sum[2]``, 3,342 um away)
is reached in 5.158 ns at the slow corner. No pin of the tree exceeds
Liberty's slew limit of 2.507 ns. The least margin is 0.269 ns, at the same
clock gate at the slow corner, and every other corner keeps at least
1.148 ns.

Within the 40 ns shift period and the 8.0 ns input delay, the tree could
take 30.2 ns to the latest sink at the slow corner and takes 10.5 ns, which
leaves 19.7 ns of setup slack. With the 8.0 ns input delay kept, setup at
the slow corner holds down to a shift period of about 20.3 ns (49 MHz). A
shift at 50 MHz or faster would need the slow branches rebuffered, in the
first place that of the clock gate above.

Hold is met at every corner, by 0.180 ns at the fast corner at
``u_reg_if.max_lag[1]``, the sink nearest the port in delay. This assumes
that the tester changes scan_en no earlier than scan_clk's edge at the port
(the 0.0 ns minimum delay).

Not checked
-----------

Capture at the core_clk rate after scan_en falls was not timed. The fall
of scan_en is timed here against the 40 ns shift clock only. Crosstalk on
the tree's nets, their capacitance and fanout limits, and the scan chain
paths at a faster shift were not checked either.
