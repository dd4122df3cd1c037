# ECO D (negative-pixel clamp) on the derivative's routed layout, made in
# the metal layers from its spare cells
COMPACT_D := build/compact_d
COMPACT_D_ECO := $(COMPACT_D)/eco
COMPACT_D_DESIGN := $(ECO_SOURCE)/abcd/design.json
COMPACT_D_START := $(COMPACT)/flow/final/$(TOP)
COMPACT_D_SIGNOFF := $(COMPACT_D)/signoff
COMPACT_D_CHECKS := $(COMPACT_D)/checks
COMPACT_D_SCRIPTS := eco/eco_d.tcl eco/spares.tcl $(ECO_SCRIPTS) $(COMPACT_SETTINGS)

.PHONY: compact-d-eco compact-d-synth compact-d-handoff compact-d-checks compact-d-masks compact-d-signoff

# nets of the derivative's layout that the change enters
# The derivative's DEF is written with its database and stamped through it.
$(eval $(call content_stamp,$(COMPACT_D_ECO)/nets.md5,$(COMPACT_D_START).odb eco/find_nets.py))
$(COMPACT_D_ECO)/nets.tcl: $(COMPACT_D_ECO)/nets.md5
	$(ECO_FIND) --eco d --def $(COMPACT_D_START).def --out $@ > $(@D)/nets.log || (cat $(@D)/nets.log; exit 1)

$(eval $(call content_stamp,$(COMPACT_D_ECO)/inputs.md5,$(COMPACT_D_ECO)/nets.tcl $(COMPACT_D_SCRIPTS) $(COMPACT_D_START).odb))
$(COMPACT_D_ECO)/$(TOP).odb: $(COMPACT_D_ECO)/inputs.md5
	STAGE_IN=$(COMPACT_D_START).odb STAGE_OUT=$(@D) ECO_NETS=$(@D)/nets.tcl $(COMPACT_ENV) \
	$(PNR_RUN) eco/eco_d.tcl > $(@D)/log.txt 2>&1 || (grep -v '^read' $(@D)/log.txt | tail -20; exit 1)

$(COMPACT_D_ECO)/$(TOP).gds: $(COMPACT_D_ECO)/$(TOP).odb flow/gds.py
	GDS_TECH=$(KIT)/sg13g2.lyt GDS_LEFS="$(LEFS)" GDS_CELLS="$(GDS_CELLS)" GDS_DEF=$(COMPACT_D_ECO)/$(TOP).def GDS=$@ \
	    $(GDS_RUN) flow/gds.py > $(COMPACT_D_ECO)/gds.log 2>&1 || (tail -20 $(COMPACT_D_ECO)/gds.log; exit 1)

compact-d-eco: $(COMPACT_DESIGN)
	$(COMPACT_MAKE) $(COMPACT_FLOW)/final/$(TOP).gds
	$(MAKE) --no-print-directory $(COMPACT_D_ECO)/$(TOP).gds
	@grep '^eco: spare_\|^eco: pixel' $(COMPACT_D_ECO)/log.txt
	@cat $(COMPACT_D_ECO)/summary.txt

# the ECO D RTL synthesized afresh at the derivative's period, for sign-off's equiv
compact-d-synth: $(COMPACT_D_DESIGN)
	$(MAKE) --no-print-directory BUILD=$(COMPACT_D) DESIGN_JSON=$(COMPACT_D_DESIGN) GRADE_SETTINGS=$(COMPACT_SETTINGS) \
	    SYNTH_SDC=constraints/func.sdc CONSTRAINTS="constraints/func.sdc constraints/margins.sdc" synth

# hand-off views of ECO D, from the changed layout
$(eval $(call handoff_views,compact_d,$(ECO_F)/compact_d/eco,$(COMPACT_ENV),$(COMPACT_SETTINGS)))

compact-d-handoff: eco-f-compact_d
	$(MAKE) --no-print-directory handoff-compact_d

# the changed layout's netlist against the ECO D RTL
# The derivative's synthesis gives the hints, since the change leaves its
# logic in place.
COMPACT_D_EQUIV := $(shell mkdir -p $(COMPACT_D) && realpath $(COMPACT_D))/equiv
.PHONY: compact-d-equiv
compact-d-equiv: $(COMPACT_D_ECO)/$(TOP).odb $(COMPACT_D_DESIGN)
	rm -rf $(COMPACT_D_EQUIV) && mkdir -p $(COMPACT_D_EQUIV)/in
	$(EQUIV_REF) --top $(TOP) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --remove-port scan_out -o $(COMPACT_D_EQUIV)/in/ref.v \
	    $$(python3 -c 'import json; print(" ".join(json.load(open("$(COMPACT_D_DESIGN)"))["files"]))') \
	    > $(COMPACT_D_EQUIV)/ref.log 2>&1 || (tail -5 $(COMPACT_D_EQUIV)/ref.log; exit 1)
	$(EQUIV_STRIP) $(COMPACT_D_ECO)/$(TOP).v $(COMPACT_D_EQUIV)/in/net.v scan_out
	cp -r $(COMPACT)/flow/synth/stages $(COMPACT_D_EQUIV)/in/stages
	sed -e 's#@LIBS@#$(foreach lib,$(SLOW_LIBS),'"'"'$(lib)'"'"',)#; s#,]#]#; s#@THREADS@#$(THREADS)#' \
	    $(EQUIV_JOB) > $(COMPACT_D_EQUIV)/job.yaml
	cd $(COMPACT_D_EQUIV) && $(EQUIV_RUN) job.yaml > log.txt 2>&1; status=$$?; tail -3 log.txt; exit $$status

# cells added, removed, resized and moved, and the mask layers that differ
# from the derivative's GDS, layer by layer: the metal-only target
compact-d-masks: $(COMPACT_D_ECO)/$(TOP).gds
	@mkdir -p $(COMPACT_D_CHECKS)
	$(ECO_COMPARE) $(COMPACT_D_START).def $(COMPACT_D_ECO)/$(TOP).def | tee $(COMPACT_D_CHECKS)/cells.txt
	$(PYTHON_EXE) checks/gds_layers.py $(COMPACT_D_START).gds $< --allow $(ECO_LAYERS) | tee $(COMPACT_D_CHECKS)/masks.txt

# the project's own checks of the changed layout, pin order against release
# 1.0's page included
compact-d-checks: $(COMPACT_D_ECO)/$(TOP).gds $(COMPACT_D_DESIGN) $(HANDOFF)/compact_d/$(TOP).lef
	@mkdir -p $(COMPACT_D_CHECKS)
	python3 flow/pin_order.py $(COMPACT_D_ECO)/$(TOP).def $(COMPACT_D_CHECKS)/pin_order.rst --derivative
	python3 checks/pin_order.py doc/pin_order_compact.rst --layout $(COMPACT_D_CHECKS)/pin_order.rst \
	    --same-order doc/pin_order.rst --lef compact_d=$(HANDOFF)/compact_d/$(TOP).lef
	$(SIM_ENV) python3 checks/scan_shift.py --record $(COMPACT)/flow/stitch/log.txt \
	    $(addprefix --model ,$(SIM_MODELS)) --work $(COMPACT_D_CHECKS)/scan_shift $(COMPACT_D_ECO)/$(TOP).v
	$(RESET_X) --label "ECO D rtl" --work $(COMPACT_D_CHECKS)/reset_x/rtl \
	    $$(python3 -c 'import json; print(" ".join(json.load(open("$(COMPACT_D_DESIGN)"))["files"]))')
	$(RESET_X) --label "ECO D routed netlist" --work $(COMPACT_D_CHECKS)/reset_x/routed --netlist $(COMPACT_D_ECO)/$(TOP).v
	@rm -rf $(COMPACT_D_CHECKS)/clocks && mkdir -p $(COMPACT_D_CHECKS)/clocks
	@export $(COMPACT_ENV); $(call clock_corners,$(COMPACT_D_ECO)/$(TOP).odb,$(COMPACT_D_CHECKS)/clocks)
	@$(COMPACT_ENV) CHECK_WORK=$(COMPACT_D_CHECKS)/clocks $(PNR_RUN) checks/clock_check.tcl
	$(COMPACT_ENV) CHECK_DEF=$(COMPACT_D_ECO)/$(TOP).def $(PNR_RUN) checks/floorplan_check.tcl 2>&1 | grep -v '^read\|^\[INFO'
	python3 checks/spares_check.py $(COMPACT_D_ECO)/$(TOP).def $(SPARES_STITCHED) --used $(COMPACT_D_ECO)/used.txt
	python3 checks/grid_unchanged.py $(COMPACT_D_START).def $(COMPACT_D_ECO)/$(TOP).def
	$(MAKE) --no-print-directory compact-d-masks compact-d-equiv

# sign-off of ECO D and its own checks, after its views
compact-d-signoff:
	$(MAKE) --no-print-directory eco-f-signoff-compact_d

# the kit's whole DRC deck on ECO D's GDS
$(eval $(call drc_full,compact_d,$(COMPACT_D_ECO)/$(TOP).gds))

# ECO D's spare page, committed
.PHONY: compact-d-spare-list
compact-d-spare-list: $(COMPACT_D_ECO)/$(TOP).odb
	python3 flow/spare_list.py $(COMPACT_D_ECO)/$(TOP).def doc/spare_cells_eco_d.rst $(SPARES_STITCHED) \
	    --used $(COMPACT_D_ECO)/used.txt --title "Spare cells after ECO D"

# the change before routing, for the plan's timing estimate
$(eval $(call content_stamp,$(COMPACT_D)/estimate/inputs.md5,$(COMPACT_D_ECO)/nets.tcl $(COMPACT_D_SCRIPTS) $(COMPACT_D_START).odb))
$(COMPACT_D)/estimate/$(TOP).odb: $(COMPACT_D)/estimate/inputs.md5
	STAGE_IN=$(COMPACT_D_START).odb STAGE_OUT=$(@D) ECO_NETS=$(COMPACT_D_ECO)/nets.tcl ECO_ESTIMATE=1 $(COMPACT_ENV) \
	$(PNR_RUN) eco/eco_d.tcl > $(@D)/log.txt 2>&1 || (grep -v '^read' $(@D)/log.txt | tail -20; exit 1)

# setup at the slow corner and hold at the fast one on every path that the
# change touches: before on sign-off's extraction of the derivative, as
# estimated from placement, and after on sign-off's extraction of ECO D
COMPACT_D_REPORT := $(COMPACT_D)/report
COMPACT_D_SPEF_slow := parasitics/slow_1p08V_125C.spef
COMPACT_D_SPEF_fast := parasitics/fast_1p32V_m40C.spef

define compact_d_report
$(COMPACT_D_REPORT)/$(1)_$(2)/touched_$(2).txt: $(3) eco/report_d.tcl $(COMPACT_D_ECO)/$(TOP).odb FORCE
	@mkdir -p $$(@D)
	STAGE_IN=$(3) STAGE_OUT=$$(@D) CORNER=$(2) ECO_NETS=$(COMPACT_D_ECO)/nets.tcl ECO_TOUCHED=$(COMPACT_D_ECO)/touched.tcl \
	ECO_USED=$(4) $(5) $(COMPACT_ENV) $(PNR_RUN) eco/report_d.tcl > $$(@D)/log.txt 2>&1 || (tail -20 $$(@D)/log.txt; exit 1)
endef
$(foreach corner,slow fast,$(eval $(call compact_d_report,before,$(corner),$(COMPACT_D_START).odb,none,STAGE_SPEF=$(COMPACT_SIGNOFF)/$(COMPACT_D_SPEF_$(corner)))))
$(foreach corner,slow fast,$(eval $(call compact_d_report,estimate,$(corner),$(COMPACT_D)/estimate/$(TOP).odb,$(COMPACT_D)/estimate/used.txt,ECO_ESTIMATE=1)))
$(foreach corner,slow fast,$(eval $(call compact_d_report,after,$(corner),$(COMPACT_D_ECO)/$(TOP).odb,$(COMPACT_D_ECO)/used.txt,STAGE_SPEF=$(COMPACT_D_SIGNOFF)/$(COMPACT_D_SPEF_$(corner)))))

.PHONY: compact-d-report
compact-d-report: $(foreach when,before estimate after,$(foreach corner,slow fast,$(COMPACT_D_REPORT)/$(when)_$(corner)/touched_$(corner).txt))
	python3 eco/touched_table.py $^ > $(COMPACT_D_REPORT)/touched.txt
	@cat $(COMPACT_D_REPORT)/touched.txt

# map of the change, committed: spares used and the pins their nets join
$(eval $(call content_stamp,$(COMPACT_D)/map.md5,flow/eco_map.py $(COMPACT_D_ECO)/$(TOP).odb))
doc/layout_compact_d.png: $(COMPACT_D)/map.md5
	$(PYTHON_EXE) flow/eco_map.py $(COMPACT_D_ECO)/$(TOP).def $(COMPACT_D_ECO)/used.txt $@ --metal-only
