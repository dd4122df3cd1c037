# the low-power derivative in the smaller outline: revision B's RTL laid out
# in the largest L of the released shape within 2,900,000 um2
SP_SMALL := build/sp_small
SP_SMALL_FLOW := $(SP_SMALL)/flow
ifdef SP_SMALL_FLOORPLAN
export SP_SMALL_FLOORPLAN
SP_SMALL_FLOW := $(SP_SMALL)/fp$(SP_SMALL_FLOORPLAN)
endif
SP_SMALL_SETTINGS := flow/settings/sp_small.tcl
# the delivered layout, with ECO F, and its sign-off run
SP_SMALL_DELIVERED := $(ECO_F)/sp_small/eco/$(TOP)
SP_SMALL_SIGNOFF := $(ECO_F)/sp_small/signoff
SP_SMALL_CHECKS := $(SP_SMALL)/checks
SP_SMALL_MAKE = $(MAKE) --no-print-directory BUILD=$(SP_SMALL_FLOW) DESIGN_JSON=$(SP_DESIGN) MEMORIES="$(SP_MEMORIES)" \
    GRADE_SETTINGS=$(SP_SMALL_SETTINGS) GRADE_SETTINGS_BASE=$(SP_SETTINGS) SYNTH_SDC=constraints/func.sdc \
    CONSTRAINTS="constraints/func.sdc constraints/margins.sdc" \
    STITCH_FROM=spares SPARES_FROM=global SPARES_SCRIPT=flow/spare_groups.tcl SPARES_SETTINGS=flow/settings/spares_sp.tcl \
    DETAIL_FROM=stitch FINAL_FROM=closure CHECKS=$(SP_SMALL_CHECKS)
SP_SMALL_ENV := GRADE_SETTINGS=$(SP_SMALL_SETTINGS)

.PHONY: sp-small-synth sp-small-place sp-small-layout sp-small-trials ci-flow-sp-small

sp-small-synth: $(SP_DESIGN)
	$(SP_SMALL_MAKE) synth

sp-small-place: $(SP_DESIGN)
	$(SP_SMALL_MAKE) place

sp-small-layout: $(SP_DESIGN)
	$(SP_SMALL_MAKE) layout

# what CI runs on the new level: the floorplan check on the placed design
# and sign-off's early checks on it
ci-flow-sp-small: $(SP_DESIGN)
	$(SP_SMALL_MAKE) place
	$(SP_SMALL_MAKE) check-floorplan FLOORPLAN_STAGE=detail
	$(MAKE) --no-print-directory sp-small-floorplan-fixture SP_SMALL_FIXTURE_STAGE=detail
	signoff run signoff/$(TOP)_sp_small.toml --early $(SP_SMALL_FLOW)/detail/$(TOP).def

# the floorplans routed, one build folder each, and their table at
# placement and at the route stage's global route
SP_SMALL_TRIALS := 1 2
sp-small-trials: $(SP_DESIGN)
	for plan in $(SP_SMALL_TRIALS); do \
	    $(MAKE) --no-print-directory sp-small-place sp-small-route SP_SMALL_FLOORPLAN=$$plan || exit 1; done
	python3 flow/floorplan_table.py --route $(foreach plan,$(SP_SMALL_TRIALS),$(SP_SMALL)/fp$(plan)) | tee $(SP_SMALL)/trials.txt

.PHONY: sp-small-route
sp-small-route: $(SP_DESIGN)
	$(SP_SMALL_MAKE) route

# hand-off views, from the routed layout that sp-small-layout builds
$(eval $(call handoff_views,sp_small,$(ECO_F)/sp_small/eco,$(SP_SMALL_ENV),$(SP_SMALL_SETTINGS) $(SP_SETTINGS)))

.PHONY: sp-small-handoff sp-small-pin-order sp-small-checks sp-small-fixtures sp-small-signoff

sp-small-handoff: eco-f-sp_small
	$(MAKE) --no-print-directory handoff-sp_small

# the new level's pin page, committed
sp-small-pin-order: $(SP_DESIGN)
	$(SP_SMALL_MAKE) $(SP_SMALL_FLOW)/final/$(TOP).odb
	python3 flow/pin_order.py $(SP_SMALL_FLOW)/final/$(TOP).def doc/pin_order_sp_small.rst --derivative sp_small

# spare groups, whose flops are on the chains
SP_SMALL_SPARES = $(addprefix --lef ,$(LEFS)) --stitched --settings flow/settings/spares_sp.tcl

# The project's own checks of the routed layout: pin order against release
# 1.0's page and the new pin page, scan shift, four-state reset on all three
# netlists, clocks, floorplan, the grid's straps, equivalence with revision
# B's RTL and spares.
SP_SMALL_STRAPS := checks/sp_grid_straps_release_1_6.txt
SP_SMALL_STRAP_LEFS = $(foreach m,$(SP_MEMORIES),--lef $(SRAM)/lef/$(m).lef)
sp-small-checks: $(SP_DESIGN) $(HANDOFF)/sp_small/$(TOP).lef
	@mkdir -p $(SP_SMALL_CHECKS)
	python3 flow/pin_order.py $(SP_SMALL_FLOW)/final/$(TOP).def $(SP_SMALL_CHECKS)/pin_order.rst --derivative sp_small
	python3 checks/pin_order.py doc/pin_order_sp_small.rst --layout $(SP_SMALL_CHECKS)/pin_order.rst \
	    --same-order doc/pin_order.rst --lef sp_small=$(HANDOFF)/sp_small/$(TOP).lef
	$(SP_SMALL_MAKE) check-scan-shift SCAN_NETLIST=$(SP_SMALL_FLOW)/final/$(TOP).v
	$(SP_SMALL_MAKE) check-reset-x check-clocks
	$(SP_SMALL_MAKE) $(SP_SMALL_FLOW)/final/$(TOP).odb
	$(SP_SMALL_MAKE) sp-small-reset-x-routed-run
	$(SP_SMALL_MAKE) check-floorplan FLOORPLAN_STAGE=final
	python3 checks/grid_straps.py $(SP_SMALL_FLOW)/final/$(TOP).def $(SP_SMALL_STRAP_LEFS) --reference $(SP_SMALL_STRAPS)
	$(SP_SMALL_MAKE) equiv EQUIV_STAGE=final
	$(SP_SMALL_MAKE) sp-spares-run SP_FLOW=$(SP_SMALL_FLOW)
	$(MAKE) --no-print-directory sp-small-fixtures

# four-state reset on the routed netlist, with the derivative's memory models
.PHONY: sp-small-reset-x-routed-run
sp-small-reset-x-routed-run:
	$(RESET_X) --label "low-power derivative's routed netlist in the smaller outline" \
	    --work $(SP_SMALL_CHECKS)/reset_x/routed --netlist $(SP_SMALL_FLOW)/final/$(TOP).v

# The scan check must refuse an output gate on scan_en, the order check two
# exchanged pins, the floorplan check ring 1 at release 1.6's y 676 with its
# 17.92 um strip, the strap check a strap moved by 1 um, and the spare check
# a tie net with a ninth load and a spare flop that ends its chain.
SP_SMALL_FLOORPLAN_BAD := $(SP_SMALL_CHECKS)/floorplan_bad
SP_SMALL_PIN_ORDER_BAD := $(SP_SMALL_CHECKS)/pin_order_bad
SP_SMALL_STRAPS_BAD := $(SP_SMALL_CHECKS)/straps_bad
SP_SMALL_RING1_Y := $(shell echo '634 10.50' | awk '{ printf "%d", ($$1 + $$2) * 1000 }')
sp-small-fixtures: $(SP_DESIGN)
	$(SP_SMALL_MAKE) sp-scan-gate-fixture SP_FLOW=$(SP_SMALL_FLOW) SP=$(SP_SMALL)
	python3 checks/pin_order_break.py --swap doc/pin_order_sp_small.rst $(SP_SMALL_PIN_ORDER_BAD)/pin_order.rst
	@if python3 checks/pin_order.py $(SP_SMALL_PIN_ORDER_BAD)/pin_order.rst --same-order doc/pin_order.rst \
	    > $(SP_SMALL_PIN_ORDER_BAD)/check.log 2>&1; then \
	    echo "pin order check passed two exchanged pins"; exit 1; fi
	@grep -q '^fail: West edge: pin 1 is scan_in\[0\] input Metal3, scan_en input Metal3 in doc/pin_order.rst$$' \
	    $(SP_SMALL_PIN_ORDER_BAD)/check.log || (tail $(SP_SMALL_PIN_ORDER_BAD)/check.log; exit 1)
	@grep '^fail:\|^PIN' $(SP_SMALL_PIN_ORDER_BAD)/check.log
	@echo "pin order check refused the exchanged pins, as it should"
	$(MAKE) --no-print-directory sp-small-floorplan-fixture
	@mkdir -p $(SP_SMALL_STRAPS_BAD)
	python3 checks/grid_straps_break.py $(SP_SMALL_FLOW)/final/$(TOP).def $(SP_SMALL_STRAPS_BAD)/$(TOP).def
	@if python3 checks/grid_straps.py $(SP_SMALL_STRAPS_BAD)/$(TOP).def $(SP_SMALL_STRAP_LEFS) --reference $(SP_SMALL_STRAPS) \
	    > $(SP_SMALL_STRAPS_BAD)/check.log 2>&1; then echo "strap check passed a moved strap"; exit 1; fi
	@grep -q '^GRID STRAPS FAIL' $(SP_SMALL_STRAPS_BAD)/check.log || (tail $(SP_SMALL_STRAPS_BAD)/check.log; exit 1)
	@grep '^fail:\|^GRID' $(SP_SMALL_STRAPS_BAD)/check.log
	@echo "strap check refused the moved strap, as it should"
	$(SP_SMALL_MAKE) sp-small-spares-fixture-run

.PHONY: sp-small-spares-fixture-run
sp-small-spares-fixture-run:
	$(MAKE) --no-print-directory check-spares-compact-fixture SPARE_DEF=$(SP_SMALL_FLOW)/final/$(TOP).def \
	    SPARES_STITCHED="$(SP_SMALL_SPARES)" SPARES=$(SP_SMALL_CHECKS)/spares

# the floorplan check on ring 1 at y 676, on the routed layout or, in CI, the
# placed one
SP_SMALL_FIXTURE_STAGE ?= final
.PHONY: sp-small-floorplan-fixture
sp-small-floorplan-fixture:
	@mkdir -p $(SP_SMALL_FLOORPLAN_BAD)
	sed -e '/u_window.u_ring1.u_macro RM_/s/ $(SP_SMALL_RING1_Y) ) / 686500 ) /' $(SP_SMALL_FLOW)/$(SP_SMALL_FIXTURE_STAGE)/$(TOP).def \
	    > $(SP_SMALL_FLOORPLAN_BAD)/$(TOP).def
	@grep -q 'u_window.u_ring1.u_macro RM_.* 686500 ) ' $(SP_SMALL_FLOORPLAN_BAD)/$(TOP).def || \
	    { echo "floorplan fixture: ring 1 was not moved"; exit 1; }
	@if CHECK_DEF=$(SP_SMALL_FLOORPLAN_BAD)/$(TOP).def $(SP_SMALL_ENV) $(PNR_RUN) checks/floorplan_check.tcl \
	    > $(SP_SMALL_FLOORPLAN_BAD)/check.log 2>&1; then \
	    echo "floorplan check passed ring 1 at y 676"; exit 1; fi
	@grep -q '^FLOORPLAN CHECK FAIL' $(SP_SMALL_FLOORPLAN_BAD)/check.log && \
	    grep -q '^fail: u_window.u_ring1.u_macro has 17.92 um up to the notch over its pins (at least 59.50)' \
	    $(SP_SMALL_FLOORPLAN_BAD)/check.log || (tail $(SP_SMALL_FLOORPLAN_BAD)/check.log; exit 1)
	@grep '^fail:\|^FLOORPLAN' $(SP_SMALL_FLOORPLAN_BAD)/check.log
	@echo "floorplan check refused ring 1 at y 676, as it should"

# setup and hold of every bank pin, and the read data, on sign-off's extraction
SP_SMALL_BANK_PINS := $(SP_SMALL)/bank_pins
.PHONY: sp-small-bank-pins
sp-small-bank-pins: $(foreach corner,slow_1p08V_125C fast_1p32V_m40C,$(SP_SMALL_BANK_PINS)/$(corner).txt)
	@cat $^

$(SP_SMALL_BANK_PINS)/%.txt: $(SP_SMALL_SIGNOFF)/parasitics/%.spef flow/report_bank_pins.tcl $(SP_SMALL_DELIVERED).odb
	@mkdir -p $(@D)
	STAGE_IN=$(SP_SMALL_DELIVERED).odb STAGE_OUT=$(@D) STAGE_SPEF=$< CORNER=$* $(SP_SMALL_ENV) \
	$(PNR_RUN) flow/report_bank_pins.tcl > $(@D)/$*.log 2>&1 || (tail -20 $(@D)/$*.log; exit 1)

# power charged cycle by cycle on the new layout, by the released table's
# method, which fails above 86 mW
.PHONY: sp-small-power-table
sp-small-power-table: $(foreach revision,abc sp,$(SP_POWER)/$(revision)/bench.log $(SP_POWER)/$(revision)/estimate/instances.tsv)
	@mkdir -p $(SP_SMALL)/power
	$(SP_POWER_TABLE) --run $(SP_POWER_RUN) --new-run $(SP_SMALL_SIGNOFF) -o $(SP_SMALL)/power/table.rst \
	    > $(SP_SMALL)/power/table.log || { cat $(SP_SMALL)/power/table.log; exit 1; }
	@grep '^reproduction ' $(SP_SMALL)/power/table.log
	@tail -1 $(SP_SMALL)/power/table.log

# sign-off of the new level and its own checks, after its views
sp-small-signoff:
	$(MAKE) --no-print-directory eco-f-signoff-sp_small

# the kit's whole DRC deck on the new level's GDS
$(eval $(call drc_full,sp_small,$(SP_SMALL_FLOW)/final/$(TOP).gds))

# the new level's picture, committed
$(eval $(call content_stamp,$(SP_SMALL)/image.md5,flow/image.tcl flow/settings/kit.tcl $(SP_SMALL_SETTINGS) $(SP_SETTINGS) $(SP_SMALL_FLOW)/final/$(TOP).odb))
doc/layout_sp_small.png: $(SP_SMALL)/image.md5
	IMAGE_DEF=$(SP_SMALL_FLOW)/final/$(TOP).def IMAGE=$@ IMAGE_WIDTH=640 $(SP_SMALL_ENV) $(VIEWER_RUN) flow/image.tcl > $(SP_SMALL)/image.log 2>&1
