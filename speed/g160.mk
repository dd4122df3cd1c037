# the 160 MHz speed grade of the ECO revision: the same function, outline and
# pins, its own synthesis and layout at a 6.25 ns core clock
G160 := build/g160
G160_FLOW := $(G160)/flow
G160_DESIGN := $(ECO_SOURCE)/ab/design.json
G160_PERIOD := 6.25
G160_MAKE = $(MAKE) --no-print-directory BUILD=$(G160_FLOW) DESIGN_JSON=$(G160_DESIGN) \
    CORE_PERIOD_NS=$(G160_PERIOD) GRADE_SETTINGS=flow/settings/g160.tcl \
    SYNTH_SDC=constraints/func.sdc CONSTRAINTS="constraints/func.sdc constraints/margins.sdc constraints/reserve_g160.sdc" \
    DETAIL_FROM=$(G160_DETAIL_FROM) FINAL_FROM=closure CHECKS=$(G160)/checks
G160_DETAIL_FROM ?= spares

.PHONY: g160-synth g160-place g160-layout g160-checks g160-spare-list g160-handoff

g160-synth: $(G160_DESIGN)
	$(G160_MAKE) synth

g160-place: $(G160_DESIGN)
	$(G160_MAKE) place

g160-layout: $(G160_DESIGN)
	$(G160_MAKE) layout

# early sign-off on the synthesized netlist
.PHONY: ci-early-g160
ci-early-g160: $(G160_DESIGN)
	$(G160_MAKE) synth
	signoff run signoff/$(TOP)_160.toml --early $(G160_FLOW)/synth/$(TOP).v --out $(G160)/signoff-early

# hand-off views, from the routed layout that g160-layout builds
G160_ENV := CORE_PERIOD_NS=$(G160_PERIOD) GRADE_SETTINGS=flow/settings/g160.tcl
$(eval $(call handoff_views,g160,$(ECO_F)/g160/eco,$(G160_ENV),flow/settings/g160.tcl))

# 133 MHz layouts' setup paths at the speed grade's period, by class
# The ECO revision's routed layout is timed on sign-off's slow extraction.
.PHONY: g160-plan-paths
g160-plan-paths: $(ECO_FLOW)/ab/$(TOP).odb
	@mkdir -p $(G160)/plan_paths
	STAGE_IN=$< STAGE_OUT=$(G160)/plan_paths STAGE_SPEF=$(ECO_FLOW)/signoff/parasitics/slow_1p08V_125C.spef \
	CORE_PERIOD_NS=$(G160_PERIOD) $(PNR_RUN) flow/report_paths.tcl > $(G160)/plan_paths/log.txt 2>&1 \
	    || (tail -20 $(G160)/plan_paths/log.txt; exit 1)
	@cat $(G160)/plan_paths/path_classes.txt

# the layout first, in a make of its own, then its views
g160-handoff: eco-f-g160
	$(MAKE) --no-print-directory handoff-g160

# the project's own checks of the routed speed grade, its pin order against
# release 1.0's included
g160-checks: $(G160_DESIGN)
	python3 checks/pin_order.py doc/pin_order.rst --lef g160=$(HANDOFF)/g160/$(TOP).lef
	$(G160_MAKE) check-scan-shift SCAN_NETLIST=$(G160_FLOW)/final/$(TOP).v
	$(G160_MAKE) check-reset-x check-clocks
	$(G160_MAKE) check-floorplan FLOORPLAN_STAGE=final
	$(G160_MAKE) equiv EQUIV_STAGE=final
	$(G160_MAKE) check-spares check-spares-fixture

# the spare gates' list, committed
g160-spare-list: $(G160_DESIGN)
	$(G160_MAKE) spare-list

# ten worst hold endpoints at the fast corner, on sign-off's extraction
.PHONY: g160-report-hold
g160-report-hold: $(G160_FLOW)/signoff/parasitics/fast_1p32V_m40C.spef
	@mkdir -p $(G160)/hold_report
	STAGE_IN=$(G160_FLOW)/final/$(TOP).odb STAGE_OUT=$(G160)/hold_report STAGE_SPEF=$< $(G160_ENV) \
	$(PNR_RUN) flow/report_hold.tcl > $(G160)/hold_report/log.txt 2>&1 || (tail -20 $(G160)/hold_report/log.txt; exit 1)
	@cat $(G160)/hold_report/hold_fast.txt

# the speed grade's own setup paths by class, on sign-off's slow extraction
.PHONY: g160-paths
g160-paths: $(G160_FLOW)/signoff/parasitics/slow_1p08V_125C.spef
	@mkdir -p $(G160)/paths
	STAGE_IN=$(G160_FLOW)/final/$(TOP).odb STAGE_OUT=$(G160)/paths STAGE_SPEF=$< $(G160_ENV) \
	$(PNR_RUN) flow/report_paths.tcl > $(G160)/paths/log.txt 2>&1 || (tail -20 $(G160)/paths/log.txt; exit 1)
	@cat $(G160)/paths/path_classes.txt

# the scan enable's tree, which shift mode times here
.PHONY: g160-scan-enable
g160-scan-enable: $(G160_DESIGN)
	$(G160_MAKE) report-scan-enable SCAN_ENABLE_TIMED=1 SCAN_ENABLE_OUT=$(G160)/scan_enable

# the speed grade's picture, committed
$(eval $(call content_stamp,$(G160)/image.md5,flow/image.tcl flow/settings/kit.tcl $(G160_FLOW)/final/$(TOP).odb))
doc/layout_g160.png: $(G160)/image.md5
	IMAGE_DEF=$(G160_FLOW)/final/$(TOP).def IMAGE=$@ IMAGE_WIDTH=640 $(VIEWER_RUN) flow/image.tcl > $(G160)/image.log 2>&1
