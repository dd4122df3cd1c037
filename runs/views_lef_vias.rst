Timing views on the technology LEF's via resistance
===================================================

The hand-off step extracts each revision's parasitics from its routed
database as the database stands. The platform's RC script, which every
stage of the layout flow sources, sets Via1 to Via4, TopVia1 and TopVia2 to
a tenth of the technology LEF's resistance, and the released databases of
the base, the ECO revision and the speed grade keep those values. Their
timing views in release 1.2 were therefore extracted on a tenth of the via
resistance that sign-off extracts with, and read ``core_clk``'s insertion
0.05 to 0.10 ns early. ECO C's database was saved after its ECO stage had
set the LEF's values, so its views were already right.

The hand-off script now sets every cut layer to the LEF's resistance right
after it reads the database, before extraction, in every session of every
revision, and prints the values. The layout flow, the databases, the DEFs
and the GDS were left as they were. The run took the tree of commit 0cbdcd7
with the new hand-off script, eight threads, and ran ``make handoff-base
handoff-eco handoff-g160 handoff-g160c`` two revisions at a time, then
``make views``. Each revision took under 20 s. Every session's log holds
the line::

    handoff: cut layer resistance from the technology LEF in ohms, Cont 22.0 Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4.0 TopVia2 2.2

The ECO revision's and ECO C's GDS rules go by file times, and a settings
file newer than their databases would have started the ECO scripts again.
The run therefore gave make the four released GDS as old files (``-o``),
and no layout stage or ECO script ran.

Results
-------

Insertion delay and the pixel stream's valid output at the slow corner,
from each revision's hand-off summary before and after the run (``make
handoff-base``, ``make handoff-eco``, ``make handoff-g160``, ``make
handoff-g160c``), in ns:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Base
     - ECO revision
     - Speed grade
     - ECO C
   * - ``core_clk`` insertion, minimum
     - 1.587 to 1.641
     - 1.588 to 1.642
     - 1.438 to 1.513
     - 1.515, unchanged
   * - ``core_clk`` insertion, maximum
     - 1.803 to 1.893
     - 1.815 to 1.900
     - 1.980 to 2.054
     - 2.055, unchanged
   * - ``reg_clk`` insertion, minimum
     - 1.776 to 1.782
     - 1.776 to 1.782
     - 2.011 to 2.019
     - 2.018, unchanged
   * - ``reg_clk`` insertion, maximum
     - 1.796 to 1.801
     - 1.797 to 1.803
     - 2.036 to 2.043
     - 2.034, unchanged
   * - ``m_pix_tvalid`` clock to output
     - 2.229 to 2.303
     - 2.231 to 2.305
     - 2.553 to 2.607
     - 2.614, unchanged

The speed grade's views now agree with ECO C's, which share its tree,
within 2 ps on ``core_clk``. The insertion delays and the worst port arcs
of every corner, as ``make views-compare`` gives them against release 1.2's
commit e9ac910, are tabulated in the integration notes (section Hand-off
views). ECO C's views came out byte for byte unchanged. The abstracts,
netlists and SDC of all four are the same files as before, and so is the
total capacitance of each SPEF. The extractor reports more pieces of metal
and coupling capacitors with the LEF's values (base, slow corner)::

    [INFO RCX-0045] Extract 45533 nets, 735337 pieces of metal, 681701 ccs    (before)
    [INFO RCX-0045] Extract 45533 nets, 737659 pieces of metal, 711667 ccs    (after)

The hand-off script of commit 0cbdcd7, run once more on the same base and
speed grade databases at the slow corner, gave release 1.2's views byte
for byte, so the moves above come from the via resistance alone.

The committed views were then checked against the views just built, one
configuration at a time (``signoff run signoff/slsc.toml --only rebuilt``
and the same for the ECO revision, the speed grade and ECO C). Each run
printed the same check line::

    PASS  rebuilt      3 of 3 items passed, 0 s

and its verdict::

    SIGNOFF PARTIAL slsc (not signed off): 1 passed; not run: lock, design, ...
    SIGNOFF PARTIAL slsc_eco (not signed off): 1 passed; not run: lock, design, ...
    SIGNOFF PARTIAL slsc_160 (not signed off): 1 passed; not run: lock, design, ...
    SIGNOFF PARTIAL slsc_160c (not signed off): 1 passed; not run: lock, design, ...

The md5 sums of the four released DEFs are those of the release. The
hand-off folders took fresh copies of the released GDS files, which the run
left as they were.

Not checked
-----------

The whole sign-off was not run, so its other checks, the record check
against the run table among them, have not seen the new views. No chip-level
timing was run with them. The flow's own stages still time on the RC
script's values, so the stage reports of releases 1.0 to 1.2 keep their
figures.
