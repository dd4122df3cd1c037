Full DRC deck on the released layouts
=====================================

Sign-off runs the kit's main DRC rules. The kit's whole deck, with the
extra rules and the density rules, was run once on each released GDS
outside sign-off and CI (``make drc-full-base``, ``make drc-full-eco``,
``make drc-full-g160``, ``make drc-full-g160c``, two threads, the extra
rules on one core). The base took 75 minutes, the ECO revision 81, the
speed grade of release 1.1 84 and ECO C 86. The two 133 MHz revisions gave
the same markers in the same places, as did the speed grade and ECO C.

::

    Number of DRC errors for maximum rule set: 4
    Violated rules are : {'TM1.c', 'M1.j', 'M5.j', 'M2.j', 'M3Fil.h', 'M4Fil.h', 'AFil.g2', 'M3.j', 'M4.j',
                          'AFil.g', 'M2.c1', 'M2Fil.h', 'M5Fil.h', 'metal1_pin_Offgrid', 'TM2.c', 'M1Fil.h'}

.. list-table::
   :header-rows: 1
   :widths: 26 10 10 10 10 34

   * - Rules
     - Base
     - ECO revision
     - Speed grade
     - ECO C
     - Cause and action
   * - AFil.g, M1.j to M5.j, TM1.c, TM2.c (global minimum density of
       Activ, Metal1 to Metal5, TopMetal1 and TopMetal2)
     - 1 each
     - 1 each
     - 1 each
     - 1 each
     - The block carries no fill shapes and no TopMetal2. Listed: the
       chip's fill step fills the block together with the rest of the die,
       and TopMetal2 belongs to the chip.
   * - AFil.g2, M1Fil.h to M5Fil.h (coverage in every 800 x 800 um window)
     - 7, 20, 24, 23, 23, 24
     - 7, 20, 24, 23, 23, 24
     - 6, 19, 24, 23, 23, 24
     - 6, 19, 24, 23, 23, 24
     - The same cause, window by window. Listed, as above.
   * - M2.c1 (Metal2 end-cap enclosure of Via1)
     - 4
     - 4
     - 4
     - 4
     - Inside the kit's two-port memory, in ``RM_IHPSG13_2P_ROWDEC6``;
       sign-off treats the kit's memories as black boxes. Listed.
   * - metal1_pin_Offgrid
     - 2,048
     - 2,048
     - 2,048
     - 2,048
     - Inside the kit's two single-port memories, 1,024 in each, as seen
       before on the trial outline. Listed.

No marker lies in the block's own cells, wires or vias: every violation is
either a density rule, which the block cannot meet without fill, or inside
the kit's memory layouts.

Area-reduced derivative
-----------------------

The derivative's GDS (sign-off run ``build/compact/signoff``, flow of
commit 30ca253) took 59 minutes with the whole deck on eight threads
(``make drc-full-compact``), beside the release rebuild. It gives the same
rules as the released layouts, with fewer density windows on the smaller
die:

::

    AFil.g, M1.j to M5.j, TM1.c, TM2.c     1 each
    AFil.g2                                4
    M1Fil.h, M2Fil.h, M3Fil.h               7, 15, 12
    M4Fil.h, M5Fil.h                        13, 15
    M2.c1                                  4 (RM_IHPSG13_2P_ROWDEC6, inside the kit's memory)
    metal1_pin_Offgrid                     2048 (inside the kit's single-port memories)
    markers 2126 in 16 rules, 1 report databases

As on the released layouts, every marker is a density rule, which the
block cannot meet without the chip's fill, or lies inside the kit's memory
layouts. No marker lies in the block's own cells, wires or vias.

ECO D on the derivative
-----------------------

ECO D's GDS (sign-off run ``build/compact_d/signoff``, ECO stage of commit
24c6f19) took 54 minutes with the whole deck on eight threads (``make
drc-full-compact_d``). It gives exactly the derivative's markers, so the
change's new wiring in Metal1 to Metal5 adds none:

::

    AFil.g, M1.j to M5.j, TM1.c, TM2.c     1 each
    AFil.g2                                4
    M1Fil.h, M2Fil.h, M3Fil.h               7, 15, 12
    M4Fil.h, M5Fil.h                        13, 15
    M2.c1                                  4 (RM_IHPSG13_2P_ROWDEC6, inside the kit's memory)
    metal1_pin_Offgrid                     2048 (inside the kit's single-port memories)
    markers 2126 in 16 rules, 1 report databases

Low-power derivative
--------------------

The low-power derivative's GDS (sign-off run ``build/sp/signoff``, flow of
commit f49698c) took 52 minutes with the whole deck on six threads (``make
drc-full-sp``). Its density markers are those of a die without fill, and
every ``metal1_pin_Offgrid`` marker lies inside a memory: 1024 in each ring,
as before, and 768 in each single-port bank. The two-port banks' ``M2.c1``
markers are gone with them.

::

    AFil.g, M1.j to M5.j, TM1.c, TM2.c     1 each
    AFil.g2                                5
    M1Fil.h, M2Fil.h, M3Fil.h               9, 15, 15
    M4Fil.h, M5Fil.h                        15, 15
    metal1_pin_Offgrid                     7424 (all inside the kit's single-port memories)
    markers 7506 in 15 rules, 1 report databases

No marker lies in the block's own cells, wires or vias.

Low-power derivative, revision B
--------------------------------

Revision B's GDS (sign-off run ``build/sp/signoff``, flow of commit
785d51e) took 59 minutes with the whole deck on six threads (``make
drc-full-sp``), beside the release rebuild and a CI run. It gives release
1.5's markers but one more ``M1Fil.h`` density window: the die has no fill.
All 7424 ``metal1_pin_Offgrid`` markers lie inside the memories' outlines
(1024 in each ring, 768 in each bank).

::

    AFil.g, M1.j to M5.j, TM1.c, TM2.c     1 each
    AFil.g2                                5
    M1Fil.h, M2Fil.h, M3Fil.h               10, 15, 15
    M4Fil.h, M5Fil.h                        15, 15
    metal1_pin_Offgrid                     7424 (all inside the kit's single-port memories)
    markers 7507 in 15 rules, 1 report databases

No marker lies in the block's own cells, wires or vias.

Low-power derivative in the smaller outline
-------------------------------------------

The smaller outline's GDS (sign-off run ``build/sp_small/signoff``, flow of
commit 02affef) took 62 minutes with the whole deck on six threads (``make
drc-full-sp_small``), beside sign-off runs, a CI run and the release
rebuild. It gives revision B's markers but one ``M3Fil.h`` density window
fewer: the die has no fill. All 7424 ``metal1_pin_Offgrid`` markers lie
inside the memories' outlines, read from the report database against the
nine macro places of the routed DEF.

::

    AFil.g, M1.j to M5.j, TM1.c, TM2.c     1 each
    AFil.g2                                5
    M1Fil.h, M2Fil.h, M3Fil.h               10, 15, 14
    M4Fil.h, M5Fil.h                        15, 15
    metal1_pin_Offgrid                     7424 (all inside the kit's single-port memories)
    markers 7506 in 15 rules, 1 report databases

No marker lies in the block's own cells, wires or vias.

ECO E on the ECO revision and on ECO C
--------------------------------------

Both ECO E layouts (sign-off runs ``build/eco_e/signoff`` and
``build/g160e/signoff``, stage of commit 090de20) took 96 minutes each with
the whole deck on four threads (``make drc-full-eco_e``, ``make
drc-full-g160e``), side by side and beside sign-off runs, a CI run and the
release rebuild. Each gives exactly its starting revision's markers, rule
by rule (the columns ECO revision and ECO C above):

::

    rules                                  ECO E on the ECO revision   ECO E on ECO C
    AFil.g, M1.j to M5.j, TM1.c, TM2.c     1 each                      1 each
    AFil.g2                                7                           6
    M1Fil.h, M2Fil.h, M3Fil.h              20, 24, 23                  19, 24, 23
    M4Fil.h, M5Fil.h                       23, 24                      23, 24
    M2.c1                                  4 (RM_IHPSG13_2P_ROWDEC6)   4 (RM_IHPSG13_2P_ROWDEC6)
    metal1_pin_Offgrid                     2048                        2048
    markers                                2181 in 16 rules            2179 in 16 rules

All 2,048 ``metal1_pin_Offgrid`` markers of each lie inside the outlines
of the nine memories, read from the report databases against the macro
places of the routed DEF, and the ``M2.c1`` markers are reported in the
memory's own row decoder cell. No marker lies in the block's own cells,
wires or vias, so neither the new cells nor the rewired spares add one.
