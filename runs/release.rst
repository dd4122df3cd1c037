Releases
========

Release 1.0 hands over both revisions: the base and the ECO revision with
both ECOs. Three runs decided it.

Clean rebuild
-------------

``make signoff`` from a clean clone of commit 1870df9, with an empty build
folder, rebuilt both revisions to GDS (synthesis, layout, both ECOs, the
patched RTL's synthesis, the hand-off views), signed off both and ran the
project's own checks of each, in 24 minutes 39 seconds on eight threads:

::

    SIGNOFF PASS slsc: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS slsc_eco: 31 passed; not applicable: lock, levels, faults
    SCAN SHIFT PASS: 8 chains, lengths 30 600 600 600 600 600 600 598
    SCAN SHIFT PASS: 8 chains, lengths 31 600 600 600 601 601 600 598
    RESET X PASS: rtl / synthesized netlist / ECO rtl / ECO synthesized netlist
    CLOCK CHECK PASS (base and ECO revision)
    FLOORPLAN CHECK PASS (base and ECO revision)
    Verdict: EQUIVALENT (base routed netlist, ECO A, both ECOs)
    LAYOUT COMPARE PASS (ECO A 276 cells, ECO B 28)
    PIN ORDER CHECK PASS
    SDC CHECK PASS (both revisions)

Each check's fixture failed as it should (clock check, layout comparison,
scan splices, net search, pin order, stand-alone SDC). The lock is not
applicable outside the project's home; the release runs below check it.
The routed DEFs of both revisions are byte for byte those of the working
build.

Release runs
------------

``signoff run signoff/slsc.toml --release`` (``build/release/base``) and
``signoff run signoff/slsc_eco.toml --release`` (``build/release/eco``), on
the layouts of that rebuild's content, commit 2ec93f4:

::

    SIGNOFF PASS slsc: 31 passed; not applicable: frozen, levels, faults
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    SIGNOFF PASS slsc_eco: 32 passed; not applicable: levels, faults

The kit's extra and density rules, which a release of this size leaves
out, were run once on each GDS (:doc:`drc_full`).

CI
--

``.ci/run`` (``make check``) from a clean clone with an empty HOME passed
10 checks in 4 minutes 23 seconds, commit dfbf601: sign-off's function
checks of both revisions, the regeneration of both revisions' cases, the
flow through placement with its floorplan, equivalence and early checks,
scan shift and reset checks and the bound assertion checkers, each with
its fixture.

Release 1.1
-----------

Release 1.1 adds the 160 MHz speed grade and leaves release 1.0's two
revisions as they were.

``make signoff`` from a clean clone of commit 21221b4, with an empty build
folder and HOME, rebuilt the base, the ECO revision and the speed grade to
GDS with their hand-off views, signed off all three and ran the project's
own checks of each, in 33 minutes 42 seconds on this machine (15 cores,
48 GiB), with the flow's default of eight threads and, for its first five
minutes, a CI run beside it. Every fixture failed as it should.

::

    SIGNOFF PASS slsc: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS slsc_eco: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS slsc_160: 31 passed; not applicable: lock, levels, faults
    SCAN SHIFT PASS: 8 chains, lengths 30 600 600 600 600 600 600 598
    SCAN SHIFT PASS: 8 chains, lengths 31 600 600 600 601 601 600 598
    SCAN SHIFT PASS: 8 chains, lengths 31 600 600 600 600 600 600 600
    RESET X PASS: rtl / synthesized netlist / ECO rtl / ECO synthesized netlist (and the grade's)
    CLOCK CHECK PASS (base, ECO revision, speed grade)
    FLOORPLAN CHECK PASS (base, ECO revision, speed grade)
    Verdict: EQUIVALENT (base routed netlist, ECO A, both ECOs, speed grade)
    LAYOUT COMPARE PASS (ECO A, ECO B)
    PIN ORDER CHECK PASS (both revisions; speed grade)
    SDC CHECK PASS (base, ECO revision, speed grade)
    SPARES CHECK PASS

The rebuilt base and ECO revision are byte for byte the layouts of release
1.0 (their routed DEFs equal those of the working build, and their hand-off
timing views equal the committed ones), so the constraints' period
variable and the flow's new settings leave both unchanged. The speed
grade's routed DEF equals the one signed off in ``runs/g160_signoff.rst``.

``signoff run signoff/slsc_160.toml --release`` (``build/release/g160``)
on that layout, commit 92b42f7:

::

    SIGNOFF PASS slsc_160: 32 passed; not applicable: levels, faults

``.ci/run`` (``make check``) from a clean clone of commit 21221b4 with an
empty HOME passed 10 checks in 4 minutes 20 seconds.

Release 1.2
-----------

Release 1.2 adds ECO C on the speed grade and leaves releases 1.0 and 1.1
as they were.

``make signoff`` from a clean clone of commit ca8f672, with an empty build
folder, rebuilt the base, the ECO revision, the speed grade and ECO C to GDS
with their hand-off views, signed off all four and ran the project's own
checks of each, in 53 minutes 40 seconds on this machine (15 cores,
48 GiB), with the flow's default of eight threads and, beside it, two runs
of the kit's whole DRC deck on two threads each and for eight minutes a CI
run. Every fixture failed as it should.

::

    SIGNOFF PASS slsc: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS slsc_eco: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS slsc_160: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS slsc_160c: 31 passed; not applicable: lock, levels, faults
    SCAN SHIFT PASS: 8 chains, lengths 32 600 600 601 600 600 601 600
    RESET X PASS: ECO C rtl / ECO C synthesized netlist (and the other three's)
    CLOCK CHECK PASS, FLOORPLAN CHECK PASS (all four)
    Verdict: EQUIVALENT (base, ECO A, both ECOs, speed grade, ECO C)
    SPARES CHECK PASS (speed grade; ECO C with 16 used)
    GRID UNCHANGED PASS: 58638 shapes of 2 special nets
    PIN ORDER CHECK PASS (both revisions; speed grade; ECO C)
    SDC CHECK PASS (base, ECO revision, speed grade, ECO C)

The rebuilt base, ECO revision and speed grade are byte for byte the
layouts of releases 1.0 and 1.1 (their routed DEFs equal those of the
release 1.1 rebuild and of the working build), and all twelve hand-off
timing views equal the committed ones, ECO C's included. ECO C's routed
DEF equals the one signed off in ``runs/eco_c.rst``.

``signoff run signoff/slsc_160c.toml --release`` (``build/g160c/release``)
on that layout, commit ca8f672:

::

    SIGNOFF PASS slsc_160c: 32 passed; not applicable: levels, faults

``.ci/run`` (``make check``) from a clean clone of commit 4e8b700 with an
empty HOME passed 11 checks in 7 minutes 49 seconds; ECO C's bench,
mutation and coverage checks are the new one.

Release 1.3
-----------

Release 1.3 adds the area-reduced derivative and re-extracts the timing
views of the base, the ECO revision and the speed grade with the technology
LEF's via resistance (``runs/views_lef_vias.rst``). The layouts of releases
1.0 to 1.2 are unchanged.

``make signoff`` from a clean clone of commit 9f2430b, with an empty build
folder, rebuilt the base, the ECO revision, the speed grade, ECO C and the
derivative to GDS with their hand-off views, signed off all five and ran
the project's own checks of each, the derivative last, in 58 minutes 28
seconds on this machine (15 cores, 48 GiB), with the flow's default of
eight threads and, beside it, the kit's whole DRC deck on the derivative
on eight threads and for seven minutes a CI run. Every one of the 16
fixtures failed as it should.

::

    SIGNOFF PASS slsc: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS slsc_eco: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS slsc_160: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS slsc_160c: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS slsc_compact: 31 passed; not applicable: lock, levels, faults
    SCAN SHIFT PASS: 8 chains, lengths 34 608 608 608 608 608 608 604 (and the other four's)
    RESET X PASS: derivative's routed netlist (and the RTL and synthesized netlists of all five)
    CLOCK CHECK PASS (five), FLOORPLAN CHECK PASS (five)
    Verdict: EQUIVALENT (base, ECO A, both ECOs, speed grade, ECO C, derivative)
    SPARES CHECK PASS (speed grade; ECO C with 16 used; derivative)
    PIN ORDER CHECK PASS (both revisions; speed grade; ECO C; derivative's order against release 1.0's)

The rebuilt base, ECO revision, speed grade and ECO C are byte for byte the
layouts of releases 1.0 to 1.2 (routed DEFs equal to those of the working
build before this release's changes to the flow), and the derivative's
routed DEF and timing views equal those of ``runs/compact_signoff.rst``.
The rebuilt check passes on all fifteen committed timing views.

``signoff run signoff/slsc_compact.toml --release``
(``build/release/compact``), commit 9f2430b's layout:

::

    SIGNOFF PASS slsc_compact: 32 passed; not applicable: levels, faults

``.ci/run`` (``make check``) from a clean clone of commit 1f583e4 with an
empty HOME passed 12 checks in 6 minutes 45 seconds beside the release
rebuild; the derivative's lock, design and bench checks are the new one.

Release 1.4
-----------

Release 1.4 adds ECO D on the area-reduced derivative, made in the metal
layers of release 1.3's routed layout from its spare cells. The layouts of
releases 1.0 to 1.3 are unchanged.

``make signoff`` from a clean clone of commit 6262a1f, with an empty build
folder, rebuilt the base, the ECO revision, the speed grade, ECO C, the
derivative and ECO D to GDS with their hand-off views, signed off all six
and ran the project's own checks of each, ECO D last, in 58 minutes 30
seconds on this machine (15 cores, 48 GiB), with the flow's default of
eight threads and, beside it, the end of the kit's whole DRC deck on ECO D
and a CI run. Every one of the 16 fixtures failed as it should.

::

    SIGNOFF PASS slsc: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS slsc_eco: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS slsc_160: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS slsc_160c: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS slsc_compact: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS slsc_compact_d: 31 passed; not applicable: lock, levels, faults
    SCAN SHIFT PASS: 8 chains, lengths 34 608 608 608 608 608 608 604 (derivative and ECO D, and the other four's)
    RESET X PASS: ECO D routed netlist (and the derivative's, and the RTL and synthesized netlists of all)
    CLOCK CHECK PASS (six), FLOORPLAN CHECK PASS (six)
    Verdict: EQUIVALENT (base, ECO A, both ECOs, speed grade, ECO C, derivative, ECO D)
    SPARES CHECK PASS (speed grade; ECO C with 16 used; derivative; ECO D with 44 used)
    GRID UNCHANGED PASS (ECO C, ECO D); LAYOUT COMPARE PASS (ECO D: 0 cells changed)
    GDS LAYERS PASS: differing layers all allowed: Metal1 to Metal5, Via1 to Via4 (ECO D)
    PIN ORDER CHECK PASS (both revisions; speed grade; ECO C; derivative and ECO D against release 1.0's order)

The routed DEFs of all six equal those of the working build: the base, the
ECO revision, the speed grade and ECO C are the layouts of releases 1.0 to
1.2, the derivative's is release 1.3's, and ECO D's is the one of
``runs/eco_d.rst``. The rebuilt check passes on all eighteen committed
timing views. The layer table of ECO C (``make g160c-masks``) lists its
base layers as before, its known miss.

``signoff run signoff/slsc_compact_d.toml --release``
(``build/release/compact_d``), on the layout of commit 24c6f19:

::

    SIGNOFF PASS slsc_compact_d: 32 passed; not applicable: levels, faults

``.ci/run`` (``make check``) from a clean clone of commit 331b68d with an
empty HOME passed 14 checks in 6 minutes 53 seconds beside the release
rebuild; ECO D's function checks and the clamp staging fixture are the
new ones.

Release 1.5
-----------

Release 1.5 adds the low-power derivative: ECO D's function with
single-port pair-sum banks, laid out afresh in a smaller outline. The
layouts of releases 1.0 to 1.4 are unchanged.

``make signoff`` from a clean clone of commit a07d272, with an empty build
folder, rebuilt the base, the ECO revision, the speed grade, ECO C, the
area-reduced derivative, ECO D and the low-power derivative to GDS with
their hand-off views, signed off all seven and ran the project's own checks
of each, the low-power derivative last with its bank pin report and power
table, in 72 minutes 6 seconds on this machine (15 cores, 48 GiB), with the
flow's default of eight threads and, beside it, the kit's whole DRC deck on
the low-power derivative and a CI run. Every one of the 20 fixtures failed
as it should.

::

    SIGNOFF PASS slsc: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS slsc_eco: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS slsc_160: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS slsc_160c: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS slsc_compact: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS slsc_compact_d: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS slsc_sp: 31 passed; not applicable: lock, levels, faults
    SCAN SHIFT PASS: 8 chains, lengths 35 692 692 692 692 692 692 688 (low-power derivative, and the other six's)
    RESET X PASS: low-power derivative's routed netlist (and the area-reduced derivative's and ECO D's)
    CLOCK CHECK PASS (seven), FLOORPLAN CHECK PASS (seven)
    Verdict: EQUIVALENT (eight runs: base, ECO A, both ECOs, speed grade, ECO C, both derivatives, ECO D)
    SPARES CHECK PASS (speed grade; ECO C; area-reduced derivative; ECO D; low-power derivative)
    PIN ORDER CHECK PASS (every revision; both derivatives against release 1.0's order)

The routed DEFs of all seven equal those of the working build: releases
1.0 to 1.4 byte for byte, and the low-power derivative's is the one of
``runs/sp_signoff.rst``. The rebuilt check passes on all 21 committed
timing views, and the power table equals the working build's. The stage
scripts that changed since release 1.4 (the spare stage's settings file,
the port nets kept through repair, the picture's settings) leave the
released layouts as they were.

``signoff run signoff/slsc_sp.toml --release`` (``build/release/sp``), on
the layout of commit f49698c:

::

    SIGNOFF PASS slsc_sp: 32 passed; not applicable: levels, faults

``.ci/run`` (``make check``) from a clean clone of commit b5398a1 with an
empty HOME passed 17 checks in 9 minutes 21 seconds beside the release
rebuild; the low-power derivative's function checks, its bank checker and
the checker's fixture are the new ones.

Release 1.6
-----------

Release 1.6 replaces the low-power derivative's layout with its revision
B (``runs/sp_power_recovery.rst``). Releases 1.0 to 1.4 are unchanged, and
release 1.5's layout stays buildable from its commit.

``make signoff`` from a clean clone of commit 4ca861a, with an empty build
folder, rebuilt the base, the ECO revision, the speed grade, ECO C, the
area-reduced derivative, ECO D and the low-power derivative to GDS with
their hand-off views, signed off all seven and ran the project's own checks
of each, the low-power derivative last with its bank pin report and power
table, in 92 minutes 30 seconds on this machine (15 cores, 48 GiB), with
the flow's default of eight threads and, beside it, the kit's whole DRC
deck on the low-power derivative, a CI run and ``--release``. Every one of
the 21 fixtures failed as it should, the grid and macro digest's among them.

::

    SIGNOFF PASS slsc: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS slsc_eco: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS slsc_160: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS slsc_160c: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS slsc_compact: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS slsc_compact_d: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS slsc_sp: 31 passed; not applicable: lock, levels, faults
    SCAN SHIFT PASS: 8 chains, lengths 35 625 625 625 625 625 625 619 (low-power derivative, and the other six's)
    RESET X PASS: low-power derivative's routed netlist (and the area-reduced derivative's and ECO D's)
    CLOCK CHECK PASS (seven), FLOORPLAN CHECK PASS (seven)
    GRID UNCHANGED PASS: 44035 shapes and 9 macros as in checks/sp_grid_release_1_5.txt
    Verdict: EQUIVALENT (eight runs: base, ECO A, both ECOs, speed grade, ECO C, both derivatives, ECO D)
    POWER TABLE PASS: build/sp-power/table.rst (72.65 mW by sign-off, 82.92 mW charged cycle by cycle)

The routed DEFs of all seven equal those of the working build: releases
1.0 to 1.4 byte for byte, and the low-power derivative's is the one of
``runs/sp_power_recovery.rst``. The rebuilt check passes on all 21
committed timing views, the clone's tree is unchanged after the run, and
the power table equals the working build's but for its time stamp. The
stage scripts that changed since release 1.5 (power recovery after repair,
off unless a grade sets it; the buffer for a kept port on several cells,
which only the low-power derivative's settings name) leave the other
layouts as they were.

``signoff run signoff/slsc_sp.toml --release`` (``build/release/sp``), on
the layout of commit 785d51e:

::

    SIGNOFF PASS slsc_sp: 32 passed; not applicable: levels, faults

``.ci/run`` (``make check``) from a clean clone of commit 4ca861a with an
empty HOME passed 18 checks in 13 minutes 40 seconds beside the release
rebuild; the low-power derivative's floorplan check on its placed and
routed layout (``ci-flow-sp``) is the new one.

Release 1.7
-----------

Release 1.7 adds the low-power derivative in the smaller outline (level
``slsc_sp_small``, ``runs/sp_small_signoff.rst``). Releases 1.0 to 1.4 and
1.6 are unchanged, and release 1.5's layout stays buildable from its
commit.

``make signoff`` from a clean clone of commit 1a658e6, with an empty build
folder, rebuilt the base, the ECO revision, the speed grade, ECO C, the
area-reduced derivative, ECO D, the low-power derivative and, last, the
smaller outline to GDS with their hand-off views, signed off all eight and
ran the project's own checks of each, with the bank pin reports and power
tables of both low-power layouts, in 104 minutes 31 seconds on this
machine (15 cores, 48 GiB), with the flow's default of eight threads and,
beside it, a CI run and the end of the kit's whole DRC deck on the smaller
outline. Every one of the 26 fixtures failed as it should, the five of the
smaller outline among them (an output gate on ``scan_en``, two exchanged
pins, ring 1 at y 676, a moved strap, a ninth load on a tie net with a
spare flop at a chain's end).

::

    SIGNOFF PASS slsc: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS slsc_eco: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS slsc_160: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS slsc_160c: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS slsc_compact: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS slsc_compact_d: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS slsc_sp: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS slsc_sp_small: 31 passed; not applicable: lock, levels, faults
    SCAN SHIFT PASS: 8 chains, lengths 35 625 625 625 625 625 625 619 (both low-power layouts, and the other six's)
    RESET X PASS: low-power derivative's routed netlist in the smaller outline (and three other routed netlists)
    CLOCK CHECK PASS (eight), FLOORPLAN CHECK PASS (eight)
    GRID STRAPS PASS: 6 strap classes keep the pitch and offset of checks/sp_grid_straps_release_1_6.txt
    Verdict: EQUIVALENT (nine runs: base, ECO A, both ECOs, speed grade, ECO C, both derivatives, ECO D, smaller outline)
    POWER TABLE PASS: build/sp_small/power/table.rst (72.73 mW by sign-off, 83.01 mW charged cycle by cycle)

The routed DEFs of all eight are byte for byte those of the working build
or of release 1.6's commit 0330255, built again in a clean clone for the
four that the working build did not hold (ECO revision, speed grade, ECO C
and ECO D): releases 1.0 to 1.4 and 1.6 are unchanged. The smaller
outline's sign-off figures equal those of ``build/sp_small/signoff``, and
the rebuilt check passes on all 24 committed timing views. The clone's
tree is unchanged after the run. The stage scripts that changed since
release 1.6 (the guides and the router's report kept at the route stage,
the demand report, both only where a configuration names demand boxes)
leave the other layouts as they were.

``signoff run signoff/slsc_sp_small.toml --release``
(``build/release/sp_small``), on the layout of commit 02affef:

::

    SIGNOFF PASS slsc_sp_small: 32 passed; not applicable: levels, faults

``.ci/run`` (``make check``) from a clean clone of commit 1a658e6 with an
empty HOME passed 19 checks in 14 minutes 49 seconds beside the release
rebuild; ``ci-flow-sp-small`` (the floorplan check and its ring 1 fixture
on the placed design, and ``signoff run --early``) is the new one and took
61 seconds.

Release 1.8
-----------

Release 1.8 adds ECO E on the ECO revision and on ECO C (configurations
``slsc_eco_e`` and ``slsc_160e``, ``runs/eco_e.rst``). Releases 1.0 to 1.4,
1.6 and 1.7 are unchanged, and release 1.5's layout stays buildable from
its commit.

``make signoff`` from a clean clone of commit bcae221, with an empty build
folder, rebuilt the eight configurations of release 1.7 and then, last,
both ECO E lines to GDS with their hand-off views, signed off all ten and
ran the project's own checks of each, in 130 minutes 5 seconds on this
machine (15 cores, 48 GiB), with the flow's default of eight threads and,
beside it, a CI run and the end of the kit's whole DRC deck on both ECO E
layouts. Every one of the 32 fixtures failed as it should, the six of ECO
E among them (the reset check on both starting netlists, a scan output
gate moved to ``scan_en`` on both lines, ECO C's ``spare_g32_and0``
offered to the stage, and that spare listed for both changes).

::

    SIGNOFF PASS slsc: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS slsc_eco: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS slsc_160: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS slsc_160c: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS slsc_compact: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS slsc_compact_d: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS slsc_sp: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS slsc_sp_small: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS slsc_eco_e: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS slsc_160e: 31 passed; not applicable: lock, levels, faults
    SCAN SHIFT PASS: 8 chains, lengths 32 600 600 601 600 600 601 600 (ECO C and ECO E on it, and ten others)
    RESET X PASS (21 runs, both ECO E routed netlists among them)
    CLOCK CHECK PASS (ten), FLOORPLAN CHECK PASS (ten), PIN ORDER CHECK PASS (nine)
    LAYOUT COMPARE PASS (five), GDS LAYERS PASS (three), GRID UNCHANGED PASS (five)
    Verdict: EQUIVALENT (eleven runs: the nine of release 1.7 and both ECO E lines)

The routed DEFs of the eight configurations of release 1.7 are byte for
byte those of release 1.7's rebuild, so releases 1.0 to 1.4, 1.6 and 1.7
are unchanged, and both ECO E DEFs are byte for byte those of the working
build. Both ECO E sign-offs repeat every figure of ``build/eco_e/signoff``
and ``build/g160e/signoff``, and the rebuilt check passes on all 30
committed timing views. The clone's tree is unchanged after the run.

``signoff run --release`` on both ECO E layouts of commit 090de20
(``build/release/eco_e``, ``build/release/g160e``):

::

    SIGNOFF PASS slsc_eco_e: 32 passed; not applicable: levels, faults
    SIGNOFF PASS slsc_160e: 32 passed; not applicable: levels, faults

``.ci/run`` (``make check``) from a clean clone of commit 6d31462 with an
empty HOME passed 22 checks in 19 minutes 45 seconds beside the release
rebuild and both DRC decks, with a load of about 28 on the 15 cores. The
three new checks run sign-off's early checks on the speed grade, the
area-reduced derivative and the low-power derivative, and took 52, 41 and
29 seconds there.
Run again on the idle machine from a clean clone of commit f463fde, the
head that names release 1.8, ``.ci/run`` passed the same 22 checks in 12
minutes 12 seconds, the three new early runs taking 25, 25 and 26 seconds.
