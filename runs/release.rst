Release 1.0
===========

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
