# the area-reduced derivative: ECO C's revision at 133 MHz, laid out afresh
# in four fifths of the released outline
COMPACT := build/compact
COMPACT_FLOW := $(COMPACT)/flow
ifdef COMPACT_FLOORPLAN
export COMPACT_FLOORPLAN
COMPACT_FLOW := $(COMPACT)/fp$(COMPACT_FLOORPLAN)
endif
COMPACT_DESIGN := $(ECO_SOURCE)/abc/design.json
COMPACT_SETTINGS := flow/settings/compact.tcl
# the delivered layout, with ECO F, and its sign-off run
COMPACT_DELIVERED := $(ECO_F)/compact/eco/$(TOP)
COMPACT_SIGNOFF := $(ECO_F)/compact/signoff
COMPACT_MAKE = $(MAKE) --no-print-directory BUILD=$(COMPACT_FLOW) DESIGN_JSON=$(COMPACT_DESIGN) \
    GRADE_SETTINGS=$(COMPACT_SETTINGS) SYNTH_SDC=constraints/func.sdc \
    CONSTRAINTS="constraints/func.sdc constraints/margins.sdc" \
    STITCH_FROM=$(COMPACT_STITCH_FROM) SPARES_FROM=global SPARES_SCRIPT=$(COMPACT_SPARES_SCRIPT) SPARES_SETTINGS=flow/settings/spares_compact.tcl \
    DETAIL_FROM=stitch FINAL_FROM=closure CHECKS=$(COMPACT)/checks
COMPACT_STITCH_FROM ?= spares
COMPACT_SPARES_SCRIPT ?= flow/spare_groups.tcl

.PHONY: compact-synth compact-place compact-layout

compact-synth: $(COMPACT_DESIGN)
	$(COMPACT_MAKE) synth

compact-place: $(COMPACT_DESIGN)
	$(COMPACT_MAKE) place

compact-layout: $(COMPACT_DESIGN)
	$(COMPACT_MAKE) layout

# early sign-off on the synthesized netlist
.PHONY: ci-early-compact
ci-early-compact: $(COMPACT_DESIGN)
	$(COMPACT_MAKE) synth
	signoff run signoff/$(TOP)_compact.toml --early $(COMPACT_FLOW)/synth/$(TOP).v --out $(COMPACT)/signoff-early

# hand-off views, from the routed layout that compact-layout builds
COMPACT_ENV := GRADE_SETTINGS=$(COMPACT_SETTINGS)
$(eval $(call handoff_views,compact,$(ECO_F)/compact/eco,$(COMPACT_ENV),$(COMPACT_SETTINGS)))

.PHONY: compact-handoff compact-pin-order compact-checks compact-reset-x-routed compact-fixtures

compact-handoff: eco-f-compact
	$(MAKE) --no-print-directory handoff-compact

# the derivative's pin page, committed
compact-pin-order: $(COMPACT_DESIGN)
	$(COMPACT_MAKE) $(COMPACT_FLOW)/final/$(TOP).odb
	python3 flow/pin_order.py $(COMPACT_FLOW)/final/$(TOP).def doc/pin_order_compact.rst --derivative

# four-state reset on the routed netlist
compact-reset-x-routed: $(COMPACT_DESIGN)
	$(COMPACT_MAKE) $(COMPACT_FLOW)/final/$(TOP).odb
	$(RESET_X) --label "derivative's routed netlist" --work $(COMPACT)/checks/reset_x/routed --netlist $(COMPACT_FLOW)/final/$(TOP).v

# the project's own checks of the routed derivative
compact-checks: $(COMPACT_DESIGN) $(HANDOFF)/compact/$(TOP).lef
	@mkdir -p $(COMPACT)/checks
	python3 flow/pin_order.py $(COMPACT_FLOW)/final/$(TOP).def $(COMPACT)/checks/pin_order.rst --derivative
	python3 checks/pin_order.py doc/pin_order_compact.rst --layout $(COMPACT)/checks/pin_order.rst \
	    --same-order doc/pin_order.rst --lef compact=$(HANDOFF)/compact/$(TOP).lef
	$(COMPACT_MAKE) check-scan-shift SCAN_NETLIST=$(COMPACT_FLOW)/final/$(TOP).v
	$(COMPACT_MAKE) check-reset-x check-clocks
	$(MAKE) --no-print-directory compact-reset-x-routed
	$(COMPACT_MAKE) check-floorplan FLOORPLAN_STAGE=final
	$(COMPACT_MAKE) equiv EQUIV_STAGE=final
	$(COMPACT_MAKE) check-spares-compact check-spares-compact-fixture
	$(MAKE) --no-print-directory compact-scan-gate-fixture compact-pin-order-fixture compact-floorplan-fixture

# lag units' stage slack on sign-off's slow extraction, and the spare page
# that reads it
COMPACT_ROUTED := $(COMPACT)/routed_report
.PHONY: compact-routed-report compact-spare-list
compact-routed-report: $(COMPACT_SIGNOFF)/parasitics/slow_1p08V_125C.spef
	@mkdir -p $(COMPACT_ROUTED)
	STAGE_IN=$(COMPACT_DELIVERED).odb STAGE_OUT=$(COMPACT_ROUTED) STAGE_SPEF=$< $(COMPACT_ENV) \
	$(PNR_RUN) flow/report_routed.tcl > $(COMPACT_ROUTED)/log.txt 2>&1 || (tail -20 $(COMPACT_ROUTED)/log.txt; exit 1)
	@cat $(COMPACT_ROUTED)/lag_stages.txt $(COMPACT_ROUTED)/memory_reads.txt

compact-spare-list: compact-routed-report
	$(COMPACT_MAKE) spare-list-compact SPARE_SLACKS=$(COMPACT_ROUTED)/lag_stages.txt

# hold at the fast corner on the flow's extraction and on sign-off's, the
# worst endpoints side by side
COMPACT_HOLD := $(COMPACT)/hold
COMPACT_HOLD_SPEF_signoff := STAGE_SPEF=$(COMPACT_SIGNOFF)/parasitics/fast_1p32V_m40C.spef
COMPACT_HOLD_SPEF_flow :=

.PHONY: compact-hold
compact-hold: $(foreach source,signoff flow,$(COMPACT_HOLD)/$(source)/hold_endpoints.txt)
	python3 eco/hold_readings.py signoff $(COMPACT_HOLD)/signoff/hold_endpoints.txt flow $(COMPACT_HOLD)/flow/hold_endpoints.txt \
	    | tee $(COMPACT_HOLD)/readings.txt

# each extraction's reading, stamped on the files that the report reads
COMPACT_HOLD_SCRIPTS := flow/report_hold.tcl flow/common.tcl flow/settings/kit.tcl flow/settings/floorplan.tcl $(PNR_HOOKS) \
                        $(COMPACT_SETTINGS) constraints/func.sdc constraints/margins.sdc
$(foreach source,signoff flow,$(eval $(call content_stamp,$(COMPACT_HOLD)/$(source)/inputs.md5,$(COMPACT_HOLD_SCRIPTS) \
    $(patsubst STAGE_SPEF=%,%,$(COMPACT_HOLD_SPEF_$(source))) $(COMPACT_DELIVERED).odb)))
$(COMPACT_HOLD)/%/hold_endpoints.txt: $(COMPACT_HOLD)/%/inputs.md5
	@mkdir -p $(@D)
	STAGE_IN=$(COMPACT_DELIVERED).odb STAGE_OUT=$(@D) $(COMPACT_HOLD_SPEF_$*) $(COMPACT_ENV) \
	$(PNR_RUN) flow/report_hold.tcl > $(@D)/log.txt 2>&1 || (tail -20 $(@D)/log.txt; exit 1)

# the scan check must refuse an output gate that ands with scan_en
COMPACT_GATE := $(COMPACT)/checks/scan_gate
.PHONY: compact-scan-gate-fixture
compact-scan-gate-fixture: $(COMPACT_DESIGN)
	python3 checks/scan_shift_break.py --gate $(COMPACT_FLOW)/final/$(TOP).v $(COMPACT_GATE)/$(TOP).v
	@if $(SCAN_SHIFT:$(BUILD)/stitch/log.txt=$(COMPACT_FLOW)/stitch/log.txt) --work $(COMPACT_GATE) $(COMPACT_GATE)/$(TOP).v \
	    > $(COMPACT_GATE)/check.log 2>&1; then \
	    echo "scan shift check passed an output gate on scan_en"; exit 1; fi
	@grep -q '^fail: chain 0: sg13g2_and2_1 scan_out_gate0 before scan_out\[0\] ands ' $(COMPACT_GATE)/check.log || \
	    (tail $(COMPACT_GATE)/check.log; exit 1)
	@grep '^fail:\|^SCAN' $(COMPACT_GATE)/check.log
	@echo "scan shift check refused the output gate on scan_en, as it should"

# the floorplans judged at global route, one build folder each, and their table
COMPACT_TRIALS := 1 2 3 4
.PHONY: compact-trials
compact-trials: $(COMPACT_DESIGN)
	for plan in $(COMPACT_TRIALS); do $(MAKE) --no-print-directory compact-place COMPACT_FLOORPLAN=$$plan || exit 1; done
	python3 flow/floorplan_table.py $(foreach plan,$(COMPACT_TRIALS),$(COMPACT)/fp$(plan)) | tee $(COMPACT)/trials.txt

# the order check must refuse a page with two west pins exchanged
COMPACT_PIN_ORDER := $(COMPACT)/checks/pin_order_bad
.PHONY: compact-pin-order-fixture
compact-pin-order-fixture:
	python3 checks/pin_order_break.py --swap doc/pin_order_compact.rst $(COMPACT_PIN_ORDER)/pin_order.rst
	@if python3 checks/pin_order.py $(COMPACT_PIN_ORDER)/pin_order.rst --same-order doc/pin_order.rst \
	    > $(COMPACT_PIN_ORDER)/check.log 2>&1; then \
	    echo "pin order check passed two exchanged pins"; exit 1; fi
	@grep -q '^fail: West edge: pin 1 is scan_in\[0\] input Metal3, scan_en input Metal3 in doc/pin_order.rst$$' \
	    $(COMPACT_PIN_ORDER)/check.log || (tail $(COMPACT_PIN_ORDER)/check.log; exit 1)
	@grep '^fail:\|^PIN' $(COMPACT_PIN_ORDER)/check.log
	@echo "pin order check refused the exchanged pins, as it should"

# the floorplan check takes its plan from the settings, so the derivative's
# layout must fail it under the released settings
COMPACT_FLOORPLAN_BAD := $(COMPACT)/checks/floorplan_bad
.PHONY: compact-floorplan-fixture
compact-floorplan-fixture:
	@mkdir -p $(COMPACT_FLOORPLAN_BAD)
	@if CHECK_DEF=$(COMPACT_FLOW)/final/$(TOP).def GRADE_SETTINGS= $(PNR_RUN) checks/floorplan_check.tcl \
	    > $(COMPACT_FLOORPLAN_BAD)/check.log 2>&1; then \
	    echo "floorplan check passed the derivative on the released settings"; exit 1; fi
	@grep -q '^FLOORPLAN CHECK FAIL' $(COMPACT_FLOORPLAN_BAD)/check.log && \
	    grep -q '^fail: utilization .* (plan 44.0% within 0.5;' $(COMPACT_FLOORPLAN_BAD)/check.log || \
	    (tail $(COMPACT_FLOORPLAN_BAD)/check.log; exit 1)
	@grep '^fail:\|^FLOORPLAN' $(COMPACT_FLOORPLAN_BAD)/check.log
	@echo "floorplan check refused the derivative on the released settings, as it should"

# sign-off of the derivative and its own checks, after its views
.PHONY: compact-signoff
compact-signoff:
	$(MAKE) --no-print-directory eco-f-signoff-compact

# the kit's whole DRC deck on the derivative's GDS
$(eval $(call drc_full,compact,$(COMPACT_FLOW)/final/$(TOP).gds))

# the derivative's picture, committed
$(eval $(call content_stamp,$(COMPACT)/image.md5,flow/image.tcl flow/settings/kit.tcl $(COMPACT_FLOW)/final/$(TOP).odb))
doc/layout_compact.png: $(COMPACT)/image.md5
	IMAGE_DEF=$(COMPACT_FLOW)/final/$(TOP).def IMAGE=$@ IMAGE_WIDTH=640 $(VIEWER_RUN) flow/image.tcl > $(COMPACT)/image.log 2>&1
