# ECO C (rounding select) on the speed grade's routed layout, made in the
# metal layers from its spare gates
G160C := build/g160c
G160C_ECO := $(G160C)/eco
G160C_DESIGN := $(ECO_SOURCE)/abc/design.json
G160C_START := $(G160_FLOW)/final/$(TOP).odb
G160C_SCRIPTS := eco/eco_c.tcl eco/spares.tcl $(ECO_SCRIPTS) flow/settings/g160.tcl

.PHONY: g160c-eco g160c-synth g160c-handoff

# nets of the grade's layout that the change enters
$(eval $(call content_stamp,$(G160C_ECO)/nets.md5,eco/find_nets.py $(G160C_START)))
$(G160C_ECO)/nets.tcl: $(G160C_ECO)/nets.md5
	@mkdir -p $(@D)
	$(ECO_FIND) --eco c --def $(G160C_START:.odb=.def) --out $@ > $(@D)/nets.log || (cat $(@D)/nets.log; exit 1)

# the change, stamped as the ECOs of the 133 MHz layout are
$(eval $(call content_stamp,$(G160C_ECO)/inputs.md5,$(G160C_SCRIPTS) $(G160C_ECO)/nets.tcl $(G160C_START)))
$(G160C_ECO)/$(TOP).odb: $(G160C_ECO)/inputs.md5
	STAGE_IN=$(G160C_START) STAGE_OUT=$(@D) ECO_NETS=$(G160C_ECO)/nets.tcl $(G160_ENV) \
	$(PNR_RUN) eco/eco_c.tcl > $(@D)/log.txt 2>&1 || (grep -v '^read' $(@D)/log.txt | tail -20; exit 1)

# its GDS, stamped on the layout and the merge script
$(eval $(call content_stamp,$(G160C_ECO)/gds.md5,$(G160C_ECO)/$(TOP).odb flow/gds.py))
$(G160C_ECO)/$(TOP).gds: $(G160C_ECO)/gds.md5
	GDS_TECH=$(KIT)/sg13g2.lyt GDS_LEFS="$(LEFS)" GDS_CELLS="$(GDS_CELLS)" GDS_DEF=$(G160C_ECO)/$(TOP).def GDS=$@ \
	    $(GDS_RUN) flow/gds.py > $(G160C_ECO)/gds.log 2>&1 || (tail -20 $(G160C_ECO)/gds.log; exit 1)

g160c-eco: $(G160C_ECO)/$(TOP).gds
	@cat $(G160C_ECO)/summary.txt $(G160C_ECO)/lag_stages.txt $(G160C_ECO)/chains.txt

# the ECO C RTL synthesized afresh at the grade's period, for sign-off's equiv
g160c-synth: $(G160C_DESIGN)
	$(MAKE) --no-print-directory BUILD=$(G160C) DESIGN_JSON=$(G160C_DESIGN) CORE_PERIOD_NS=$(G160_PERIOD) \
	    GRADE_SETTINGS=flow/settings/g160.tcl SYNTH_SDC=constraints/func.sdc synth

# setup at the slow corner and hold at the fast one on every path that the
# change touches, before and after, on the flow's extraction and on sign-off's
G160C_REPORT := $(G160C)/report
G160C_SPEF_slow := parasitics/slow_1p08V_125C.spef
G160C_SPEF_fast := parasitics/fast_1p32V_m40C.spef
G160C_BEFORE_SIGNOFF := $(G160_FLOW)/signoff
G160C_AFTER_SIGNOFF := $(G160C)/signoff
G160C_REPORT_SCRIPTS := eco/report_c.tcl flow/common.tcl flow/settings/kit.tcl flow/settings/floorplan.tcl $(PNR_HOOKS) \
                        flow/settings/g160.tcl constraints/func.sdc constraints/margins.sdc

# when, extraction, corner, layout, spares used, environment, and the files
# that the extraction reads
# Each report is stamped on the change's layout, which stands for the
# touched nets and spares that the change writes beside it.
define g160c_report
$(eval $(call content_stamp,$(G160C_REPORT)/$(1)_$(2)_$(3)/inputs.md5,$(G160C_REPORT_SCRIPTS) $(7) $(G160C_ECO)/nets.tcl $(sort $(4) $(G160C_ECO)/$(TOP).odb)))
$(G160C_REPORT)/$(1)_$(2)_$(3)/touched_$(3).txt: $(G160C_REPORT)/$(1)_$(2)_$(3)/inputs.md5
	@mkdir -p $$(@D)
	STAGE_IN=$(4) STAGE_OUT=$$(@D) CORNER=$(3) ECO_NETS=$(G160C_ECO)/nets.tcl ECO_TOUCHED=$(G160C_ECO)/touched.tcl \
	ECO_USED=$(5) $(6) $(G160_ENV) $(PNR_RUN) eco/report_c.tcl > $$(@D)/log.txt 2>&1 || (tail -20 $$(@D)/log.txt; exit 1)
endef
$(foreach corner,slow fast,$(eval $(call g160c_report,before,flow,$(corner),$(G160C_START),none,,flow/spef_scale.py)))
$(foreach corner,slow fast,$(eval $(call g160c_report,after,flow,$(corner),$(G160C_ECO)/$(TOP).odb,$(G160C_ECO)/used.txt,,flow/spef_scale.py)))
$(eval $(call g160c_report,after,lef,fast,$(G160C_ECO)/$(TOP).odb,$(G160C_ECO)/used.txt,ECO_VIAS=lef,flow/spef_scale.py eco/spares.tcl))
$(foreach corner,slow fast,$(eval $(call g160c_report,before,signoff,$(corner),$(G160C_START),none,STAGE_SPEF=$(G160C_BEFORE_SIGNOFF)/$(G160C_SPEF_$(corner)),$(G160C_BEFORE_SIGNOFF)/$(G160C_SPEF_$(corner)))))
$(foreach corner,slow fast,$(eval $(call g160c_report,after,signoff,$(corner),$(G160C_ECO)/$(TOP).odb,$(G160C_ECO)/used.txt,STAGE_SPEF=$(G160C_AFTER_SIGNOFF)/$(G160C_SPEF_$(corner)),$(G160C_AFTER_SIGNOFF)/$(G160C_SPEF_$(corner)))))

.PHONY: g160c-report-flow g160c-report-signoff
g160c-report-flow: $(foreach when,before after,$(foreach corner,slow fast,$(G160C_REPORT)/$(when)_flow_$(corner)/touched_$(corner).txt))
	python3 eco/touched_table.py $^ > $(G160C_REPORT)/touched_flow.txt
	@cat $(G160C_REPORT)/touched_flow.txt

g160c-report-signoff: $(foreach when,before after,$(foreach corner,slow fast,$(G160C_REPORT)/$(when)_signoff_$(corner)/touched_$(corner).txt))
	python3 eco/touched_table.py $^ > $(G160C_REPORT)/touched_signoff.txt
	@cat $(G160C_REPORT)/touched_signoff.txt

# The change is judged for hold on sign-off's extraction, and its worst
# endpoints are read on both.
.PHONY: g160c-hold
g160c-hold: $(foreach source,signoff lef flow,$(G160C_REPORT)/after_$(source)_fast/touched_fast.txt)
	python3 eco/hold_readings.py signoff $(G160C_REPORT)/after_signoff_fast/worst_fast.txt \
	    stage $(G160C_REPORT)/after_lef_fast/worst_fast.txt flow $(G160C_REPORT)/after_flow_fast/worst_fast.txt \
	    > $(G160C_REPORT)/hold_readings.txt
	@cat $(G160C_REPORT)/hold_readings.txt

# the trial of a change in the metal layers alone, with spares at the
# rounding nets too, timed as the change is
G160C_TRIAL := $(G160C)/spares_only
$(eval $(call content_stamp,$(G160C_TRIAL)/inputs.md5,$(G160C_SCRIPTS) $(G160C_ECO)/nets.tcl $(G160C_START)))
$(G160C_TRIAL)/$(TOP).odb: $(G160C_TRIAL)/inputs.md5
	@mkdir -p $(@D)
	STAGE_IN=$(G160C_START) STAGE_OUT=$(@D) ECO_NETS=$(G160C_ECO)/nets.tcl ECO_SPARES_ONLY=1 $(G160_ENV) \
	$(PNR_RUN) eco/eco_c.tcl > $(@D)/log.txt 2>&1 || (grep -v '^read' $(@D)/log.txt | tail -20; exit 1)

.PHONY: g160c-spares-only
g160c-spares-only: $(G160C_TRIAL)/$(TOP).odb
	@grep '^eco: spare_' $(G160C_TRIAL)/log.txt
	@cat $(G160C_TRIAL)/summary.txt $(G160C_TRIAL)/lag_stages.txt

# the changed layout's netlist against the ECO C RTL
# The grade's synthesis gives the hints, since the change leaves its logic
# in place.
G160C_EQUIV := $(shell mkdir -p $(G160C) && realpath $(G160C))/equiv
.PHONY: g160c-equiv
g160c-equiv: $(G160C_ECO)/$(TOP).odb $(G160C_DESIGN)
	rm -rf $(G160C_EQUIV) && mkdir -p $(G160C_EQUIV)/in
	$(EQUIV_REF) --top $(TOP) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --remove-port scan_out -o $(G160C_EQUIV)/in/ref.v \
	    $$(python3 -c 'import json; print(" ".join(json.load(open("$(G160C_DESIGN)"))["files"]))') \
	    > $(G160C_EQUIV)/ref.log 2>&1 || (tail -5 $(G160C_EQUIV)/ref.log; exit 1)
	$(EQUIV_STRIP) $(G160C_ECO)/$(TOP).v $(G160C_EQUIV)/in/net.v scan_out
	cp -r $(G160_FLOW)/synth/stages $(G160C_EQUIV)/in/stages
	sed -e 's#@LIBS@#$(foreach lib,$(SLOW_LIBS),'"'"'$(lib)'"'"',)#; s#,]#]#; s#@THREADS@#$(THREADS)#' \
	    $(EQUIV_JOB) > $(G160C_EQUIV)/job.yaml
	cd $(G160C_EQUIV) && $(EQUIV_RUN) job.yaml > log.txt 2>&1; status=$$?; tail -3 log.txt; exit $$status

# hand-off views of ECO C, from the changed layout
$(eval $(call handoff_views,g160c,$(ECO_F)/g160c/eco,$(G160_ENV),flow/settings/g160.tcl))

g160c-handoff: eco-f-g160c
	$(MAKE) --no-print-directory handoff-g160c

# the project's own checks of the changed layout, pin order against release
# 1.0's page included
G160C_CHECKS := $(G160C)/checks
.PHONY: g160c-checks g160c-masks
g160c-checks: $(G160C_ECO)/$(TOP).gds $(G160C_DESIGN)
	python3 checks/pin_order.py doc/pin_order.rst --lef g160c=$(HANDOFF)/g160c/$(TOP).lef
	$(SIM_ENV) python3 checks/scan_shift.py --record $(G160_FLOW)/stitch/log.txt --record $(G160C_ECO)/chains.txt \
	    $(addprefix --model ,$(SIM_MODELS)) --work $(G160C_CHECKS)/scan_shift $(G160C_ECO)/$(TOP).v
	$(RESET_X) --label "ECO C rtl" --work $(G160C_CHECKS)/reset_x/rtl \
	    $$(python3 -c 'import json; print(" ".join(json.load(open("$(G160C_DESIGN)"))["files"]))')
	$(RESET_X) --label "ECO C synthesized netlist" --work $(G160C_CHECKS)/reset_x/synth --netlist $(G160C)/synth/$(TOP).v
	@rm -rf $(G160C_CHECKS)/clocks && mkdir -p $(G160C_CHECKS)/clocks
	@export $(G160_ENV); $(call clock_corners,$(G160C_ECO)/$(TOP).odb,$(G160C_CHECKS)/clocks)
	@$(G160_ENV) CHECK_WORK=$(G160C_CHECKS)/clocks $(PNR_RUN) checks/clock_check.tcl
	$(G160_ENV) CHECK_DEF=$(G160C_ECO)/$(TOP).def $(PNR_RUN) checks/floorplan_check.tcl 2>&1 | grep -v '^read\|^\[INFO'
	python3 checks/spares_check.py $(G160C_ECO)/$(TOP).def $(SPARES_LEFS) --used $(G160C_ECO)/used.txt
	python3 checks/grid_unchanged.py $(G160C_START:.odb=.def) $(G160C_ECO)/$(TOP).def
	$(MAKE) --no-print-directory g160c-equiv

# The routed netlist's scan outputs come from the last flop of each chain,
# which for six chains is a data register without reset, so they are
# unknown until the register first loads. This check fails on release 1.1's
# routed netlist as on this one, and is listed as a miss.
.PHONY: g160c-reset-x-routed
g160c-reset-x-routed: $(G160C_ECO)/$(TOP).odb
	$(RESET_X) --label "ECO C routed netlist" --work $(G160C_CHECKS)/reset_x/routed --netlist $(G160C_ECO)/$(TOP).v

# the mask layers that differ from release 1.1's GDS, layer by layer
# The comparison fails, since the new gates change the base layers; its
# table is the record.
g160c-masks: $(G160C_ECO)/$(TOP).gds
	@mkdir -p $(G160C_CHECKS)
	$(PYTHON_EXE) checks/gds_layers.py $(G160C_START:.odb=.gds) $< --allow $(ECO_LAYERS) \
	    > $(G160C_CHECKS)/masks.txt 2>&1 || true
	@grep -q '^GDS LAYERS \(PASS\|FAIL\): ' $(G160C_CHECKS)/masks.txt || (cat $(G160C_CHECKS)/masks.txt; exit 1)
	@grep -v '^fail: .* is only in the' $(G160C_CHECKS)/masks.txt

# The floorplan check follows a flop spliced behind a mux on scan_en, and
# must refuse the same mux on test_mode.
.PHONY: g160c-floorplan-fixture
g160c-floorplan-fixture: $(G160C_ECO)/$(TOP).odb
	python3 checks/floorplan_splice_break.py $(G160C_ECO)/$(TOP).def $(G160C_CHECKS)/floorplan_bad/$(TOP).def \
	    $$(awk '/through/ {print $$NF; exit}' $(G160C_ECO)/chains.txt)
	@if $(G160_ENV) CHECK_DEF=$(G160C_CHECKS)/floorplan_bad/$(TOP).def $(PNR_RUN) checks/floorplan_check.tcl \
	    > $(G160C_CHECKS)/floorplan_bad/check.log 2>&1; then echo "floorplan check passed a splice off scan_en"; exit 1; fi
	@grep -q '^fail: chain 0: .* ends at ' $(G160C_CHECKS)/floorplan_bad/check.log && \
	    grep -q '^FLOORPLAN CHECK FAIL' $(G160C_CHECKS)/floorplan_bad/check.log || \
	    (grep -v '^read' $(G160C_CHECKS)/floorplan_bad/check.log | tail; exit 1)
	@grep '^fail:\|^FLOORPLAN' $(G160C_CHECKS)/floorplan_bad/check.log | cut -c1-160
	@echo "floorplan check refused the splice off scan_en, as it should"

# setup by path class after the change, on sign-off's slow extraction
.PHONY: g160c-paths
g160c-paths: $(G160C_AFTER_SIGNOFF)/$(G160C_SPEF_slow)
	@mkdir -p $(G160C)/paths
	STAGE_IN=$(G160C_ECO)/$(TOP).odb STAGE_OUT=$(G160C)/paths STAGE_SPEF=$< $(G160_ENV) \
	$(PNR_RUN) flow/report_paths.tcl > $(G160C)/paths/log.txt 2>&1 || (tail -20 $(G160C)/paths/log.txt; exit 1)
	@cat $(G160C)/paths/path_classes.txt

# each check that ECO C brought must refuse its bad input
.PHONY: g160c-fixtures
g160c-fixtures: $(G160C_ECO)/$(TOP).gds
	$(MAKE) --no-print-directory g160c-floorplan-fixture check-gds-layers-fixture check-grid-fixture
	$(G160_MAKE) check-spares-used-fixture
	$(G160_MAKE) check-scan-splice-fixture SCAN_NETLIST=$(G160_FLOW)/final/$(TOP).v

# map of the change, committed: spares used, new gates and their nets
$(eval $(call content_stamp,$(G160C)/map.md5,flow/eco_map.py $(G160C_ECO)/$(TOP).odb))
doc/layout_g160c.png: $(G160C)/map.md5
	$(PYTHON_EXE) flow/eco_map.py $(G160C_ECO)/$(TOP).def $(G160C_ECO)/used.txt $@
