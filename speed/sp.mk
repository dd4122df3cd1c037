# the low-power derivative: ECO D's function with single-port pair-sum banks,
# laid out afresh at 133 MHz in a smaller L
SP := build/sp
SP_FLOW := $(SP)/flow
ifdef SP_FLOORPLAN
export SP_FLOORPLAN
SP_FLOW := $(SP)/fp$(SP_FLOORPLAN)
endif
ifdef SP_FLOW_PLAN
export SP_FLOW_PLAN
SP_FLOW := $(SP)/pw$(SP_FLOW_PLAN)
endif
SP_DESIGN := $(ECO_SOURCE)/sp/design.json
SP_SETTINGS := flow/settings/sp.tcl
# the delivered layout, with ECO F, and its sign-off run
SP_DELIVERED := $(ECO_F)/sp/eco/$(TOP)
SP_SIGNOFF := $(ECO_F)/sp/signoff
SP_MEMORIES := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
SP_MAKE = $(MAKE) --no-print-directory BUILD=$(SP_FLOW) DESIGN_JSON=$(SP_DESIGN) MEMORIES="$(SP_MEMORIES)" \
    GRADE_SETTINGS=$(SP_SETTINGS) SYNTH_SDC=constraints/func.sdc \
    CONSTRAINTS="constraints/func.sdc constraints/margins.sdc" \
    STITCH_FROM=spares SPARES_FROM=global SPARES_SCRIPT=flow/spare_groups.tcl SPARES_SETTINGS=flow/settings/spares_sp.tcl \
    DETAIL_FROM=stitch FINAL_FROM=closure CHECKS=$(SP)/checks

.PHONY: sp-synth sp-place sp-layout

# the derivative's sources, written with every revision's
$(SP_DESIGN): eco/a_rounding.patch eco/b_saturation_flag.patch eco/c_truncate.patch eco/d_clamp.patch eco/sp_banks.patch eco/sp_rev_b.patch \
    eco/copy_design.py eco/source.mk design.json $(wildcard rtl/*.sv tb/*.sv model/*.py tests/cases/sp/*)
	$(MAKE) --no-print-directory eco-source

sp-synth: $(SP_DESIGN)
	$(SP_MAKE) synth

sp-place: $(SP_DESIGN)
	$(SP_MAKE) place

sp-layout: $(SP_DESIGN)
	$(SP_MAKE) layout

# what CI runs on the derivative's layout: the floorplan check with its
# restated band on the placed design and on the routed one
.PHONY: ci-flow-sp
ci-flow-sp: $(SP_DESIGN)
	$(SP_MAKE) place
	$(SP_MAKE) check-floorplan FLOORPLAN_STAGE=detail
	$(SP_MAKE) layout
	$(SP_MAKE) check-floorplan FLOORPLAN_STAGE=final

# early sign-off on the placed design
.PHONY: ci-early-sp
ci-early-sp: $(SP_DESIGN)
	$(SP_MAKE) $(SP_FLOW)/detail/$(TOP).odb
	signoff run signoff/$(TOP)_sp.toml --early $(SP_FLOW)/detail/$(TOP).def --out $(SP)/signoff-early

# the floorplans judged at global route, one build folder each, and their table
SP_TRIALS := 1 2 3
.PHONY: sp-trials
sp-trials: $(SP_DESIGN)
	for plan in $(SP_TRIALS); do $(MAKE) --no-print-directory sp-place SP_FLOORPLAN=$$plan || exit 1; done
	python3 flow/floorplan_table.py $(foreach plan,$(SP_TRIALS),$(SP)/fp$(plan)) | tee $(SP)/trials.txt

# hand-off views, from the routed layout that sp-layout builds
SP_ENV := GRADE_SETTINGS=$(SP_SETTINGS)
$(eval $(call handoff_views,sp,$(ECO_F)/sp/eco,$(SP_ENV),$(SP_SETTINGS)))

.PHONY: sp-handoff sp-pin-order sp-checks sp-reset-x-routed sp-fixtures sp-signoff

sp-handoff: eco-f-sp
	$(MAKE) --no-print-directory handoff-sp

# the derivative's pin page, committed
sp-pin-order: $(SP_DESIGN)
	$(SP_MAKE) $(SP_FLOW)/final/$(TOP).odb
	python3 flow/pin_order.py $(SP_FLOW)/final/$(TOP).def doc/pin_order_sp.rst --derivative sp

# four-state reset on the routed netlist
sp-reset-x-routed: $(SP_DESIGN)
	$(SP_MAKE) $(SP_FLOW)/final/$(TOP).odb
	$(SP_MAKE) RESET_X_LABEL=x sp-reset-x-routed-run

.PHONY: sp-reset-x-routed-run
sp-reset-x-routed-run:
	$(RESET_X) --label "low-power derivative's routed netlist" --work $(SP)/checks/reset_x/routed --netlist $(SP_FLOW)/final/$(TOP).v

# spare groups, whose flops are on the chains
SP_SPARES = $(addprefix --lef ,$(LEFS)) --stitched --settings flow/settings/spares_sp.tcl

.PHONY: sp-spares sp-spares-fixture sp-spare-list
sp-spares:
	$(SP_MAKE) sp-spares-run

.PHONY: sp-spares-run
sp-spares-run:
	python3 checks/spares_check.py $(SP_FLOW)/final/$(TOP).def $(SP_SPARES)

# the check must refuse a tie net with a ninth load and a spare flop that ends its chain
sp-spares-fixture:
	$(SP_MAKE) sp-spares-fixture-run

.PHONY: sp-spares-fixture-run
sp-spares-fixture-run:
	$(MAKE) --no-print-directory check-spares-compact-fixture SPARE_DEF=$(SP_FLOW)/final/$(TOP).def \
	    SPARES_STITCHED="$(SP_SPARES)" SPARES=$(SP)/checks/spares

# the project's own checks of the routed derivative, pin order against
# release 1.0's page included, and its power grid and macros against
# release 1.5's
SP_GRID_REFERENCE := checks/sp_grid_release_1_5.txt
sp-checks: $(SP_DESIGN) $(HANDOFF)/sp/$(TOP).lef
	@mkdir -p $(SP)/checks
	python3 flow/pin_order.py $(SP_FLOW)/final/$(TOP).def $(SP)/checks/pin_order.rst --derivative sp
	python3 checks/pin_order.py doc/pin_order_sp.rst --layout $(SP)/checks/pin_order.rst \
	    --same-order doc/pin_order.rst --lef sp=$(HANDOFF)/sp/$(TOP).lef
	$(SP_MAKE) check-scan-shift SCAN_NETLIST=$(SP_FLOW)/final/$(TOP).v
	$(SP_MAKE) check-reset-x check-clocks
	$(MAKE) --no-print-directory sp-reset-x-routed
	$(SP_MAKE) check-floorplan FLOORPLAN_STAGE=final
	python3 checks/grid_unchanged.py --digest $(SP_GRID_REFERENCE) $(SP_FLOW)/final/$(TOP).def
	$(SP_MAKE) equiv EQUIV_STAGE=final
	$(MAKE) --no-print-directory sp-spares sp-spares-fixture sp-fixtures

# the scan check must refuse an output gate on scan_en, the order check two
# exchanged pins, the floorplan check a die one row taller, and the grid
# check a strap moved by 1 um and a ring moved by 0.36 um
SP_FLOORPLAN_BAD := $(SP)/checks/floorplan_bad
SP_PIN_ORDER_BAD := $(SP)/checks/pin_order_bad
SP_GRID_BAD := $(SP)/checks/grid_bad
sp-fixtures: $(SP_DESIGN)
	$(SP_MAKE) sp-scan-gate-fixture
	python3 checks/pin_order_break.py --swap doc/pin_order_sp.rst $(SP_PIN_ORDER_BAD)/pin_order.rst
	@if python3 checks/pin_order.py $(SP_PIN_ORDER_BAD)/pin_order.rst --same-order doc/pin_order.rst \
	    > $(SP_PIN_ORDER_BAD)/check.log 2>&1; then \
	    echo "pin order check passed two exchanged pins"; exit 1; fi
	@grep -q '^fail: West edge: pin 1 is scan_in\[0\] input Metal3, scan_en input Metal3 in doc/pin_order.rst$$' \
	    $(SP_PIN_ORDER_BAD)/check.log || (tail $(SP_PIN_ORDER_BAD)/check.log; exit 1)
	@grep '^fail:\|^PIN' $(SP_PIN_ORDER_BAD)/check.log
	@echo "pin order check refused the exchanged pins, as it should"
	@mkdir -p $(SP_FLOORPLAN_BAD)
	sed -e '/^DIEAREA/s/ 1457400 / 1461180 /g' $(SP_FLOW)/final/$(TOP).def > $(SP_FLOORPLAN_BAD)/$(TOP).def
	@if CHECK_DEF=$(SP_FLOORPLAN_BAD)/$(TOP).def $(SP_ENV) $(PNR_RUN) checks/floorplan_check.tcl \
	    > $(SP_FLOORPLAN_BAD)/check.log 2>&1; then \
	    echo "floorplan check passed a die one row taller"; exit 1; fi
	@grep -q '^FLOORPLAN CHECK FAIL' $(SP_FLOORPLAN_BAD)/check.log && \
	    grep -q '^fail: die is an L of six corners around the 2165.76 x 1436.40 um core' $(SP_FLOORPLAN_BAD)/check.log || \
	    (tail $(SP_FLOORPLAN_BAD)/check.log; exit 1)
	@grep '^fail:\|^FLOORPLAN' $(SP_FLOORPLAN_BAD)/check.log
	@echo "floorplan check refused the taller die, as it should"
	python3 checks/grid_unchanged_break.py $(SP_FLOW)/final/$(TOP).def $(SP_GRID_BAD)/strap/$(TOP).def
	@if python3 checks/grid_unchanged.py --digest $(SP_GRID_REFERENCE) $(SP_GRID_BAD)/strap/$(TOP).def \
	    > $(SP_GRID_BAD)/strap/check.log 2>&1; then echo "grid check passed a moved strap"; exit 1; fi
	@grep -q '^fail: only in .*: shapes VDD TopMetal1 ' $(SP_GRID_BAD)/strap/check.log || \
	    (tail $(SP_GRID_BAD)/strap/check.log; exit 1)
	@mkdir -p $(SP_GRID_BAD)/macro
	sed -e '/u_window.u_ring1.u_macro RM_/s/( 970080 /( 970440 /' $(SP_FLOW)/final/$(TOP).def > $(SP_GRID_BAD)/macro/$(TOP).def
	@if python3 checks/grid_unchanged.py --digest $(SP_GRID_REFERENCE) $(SP_GRID_BAD)/macro/$(TOP).def \
	    > $(SP_GRID_BAD)/macro/check.log 2>&1; then echo "grid check passed a moved ring"; exit 1; fi
	@grep -q '^fail: only in .*: macro u_window.u_ring1.u_macro .* 970440 ' $(SP_GRID_BAD)/macro/check.log || \
	    (tail $(SP_GRID_BAD)/macro/check.log; exit 1)
	@grep -h '^fail:\|^GRID' $(SP_GRID_BAD)/strap/check.log $(SP_GRID_BAD)/macro/check.log
	@echo "grid check refused the moved strap and the moved ring, as it should"

SP_GATE := $(SP)/checks/scan_gate
.PHONY: sp-scan-gate-fixture
sp-scan-gate-fixture:
	python3 checks/scan_shift_break.py --gate $(SP_FLOW)/final/$(TOP).v $(SP_GATE)/$(TOP).v
	@if $(SCAN_SHIFT:$(BUILD)/stitch/log.txt=$(SP_FLOW)/stitch/log.txt) --work $(SP_GATE) $(SP_GATE)/$(TOP).v \
	    > $(SP_GATE)/check.log 2>&1; then \
	    echo "scan shift check passed an output gate on scan_en"; exit 1; fi
	@grep -q '^fail: chain 0: sg13g2_and2_1 scan_out_gate0 before scan_out\[0\] ands ' $(SP_GATE)/check.log || \
	    (tail $(SP_GATE)/check.log; exit 1)
	@grep '^fail:\|^SCAN' $(SP_GATE)/check.log
	@echo "scan shift check refused the output gate on scan_en, as it should"

# setup and hold of every bank pin, and the read data, on sign-off's extraction
SP_BANK_PINS := $(SP)/bank_pins
.PHONY: sp-bank-pins
sp-bank-pins: $(foreach corner,slow_1p08V_125C fast_1p32V_m40C,$(SP_BANK_PINS)/$(corner).txt)
	@cat $^

$(SP_BANK_PINS)/%.txt: $(SP_SIGNOFF)/parasitics/%.spef flow/report_bank_pins.tcl $(SP_DELIVERED).odb
	@mkdir -p $(@D)
	STAGE_IN=$(SP_DELIVERED).odb STAGE_OUT=$(@D) STAGE_SPEF=$< CORNER=$* $(SP_ENV) \
	$(PNR_RUN) flow/report_bank_pins.tcl > $(@D)/$*.log 2>&1 || (tail -20 $(@D)/$*.log; exit 1)

# lag units' stage slack on sign-off's slow extraction, and the spare page
# that reads it
SP_ROUTED := $(SP)/routed_report
.PHONY: sp-routed-report
sp-routed-report: $(SP_SIGNOFF)/parasitics/slow_1p08V_125C.spef
	@mkdir -p $(SP_ROUTED)
	STAGE_IN=$(SP_DELIVERED).odb STAGE_OUT=$(SP_ROUTED) STAGE_SPEF=$< $(SP_ENV) \
	$(PNR_RUN) flow/report_routed.tcl > $(SP_ROUTED)/log.txt 2>&1 || (tail -20 $(SP_ROUTED)/log.txt; exit 1)
	@cat $(SP_ROUTED)/lag_stages.txt $(SP_ROUTED)/memory_reads.txt

sp-spare-list: sp-routed-report
	$(SP_MAKE) sp-spare-list-run

.PHONY: sp-spare-list-run
sp-spare-list-run:
	python3 flow/spare_list.py $(SP_FLOW)/final/$(TOP).def doc/spare_cells_sp.rst $(SP_SPARES) \
	    --slacks $(SP_ROUTED)/lag_stages.txt --title "Spare cells of the low-power derivative" \
	    --layout-name "low-power derivative" --target-name sp-spare-list

# sign-off of the derivative and its own checks, after its views
sp-signoff:
	$(MAKE) --no-print-directory eco-f-signoff-sp

# the kit's whole DRC deck on the derivative's GDS
$(eval $(call drc_full,sp,$(SP_FLOW)/final/$(TOP).gds))

# the derivative's picture, committed
$(eval $(call content_stamp,$(SP)/image.md5,flow/image.tcl flow/settings/kit.tcl $(SP_SETTINGS) $(SP_FLOW)/final/$(TOP).odb))
doc/layout_sp.png: $(SP)/image.md5
	IMAGE_DEF=$(SP_FLOW)/final/$(TOP).def IMAGE=$@ IMAGE_WIDTH=640 $(SP_ENV) $(VIEWER_RUN) flow/image.tcl > $(SP)/image.log 2>&1
