# four-state reset on the routed netlists that ship with ungated scan
# outputs: the base, the ECO revision, the speed grade and ECO C
# Six chains end on a data register without reset, so each fails and is
# listed in signoff/pending.
RESET_X_ROUTED_base := $(ECO_F)/base/eco/$(TOP).v
RESET_X_ROUTED_eco := $(ECO_F)/eco/eco/$(TOP).v
RESET_X_ROUTED_g160 := $(ECO_F)/g160/eco/$(TOP).v
RESET_X_ROUTED_g160c := $(ECO_F)/g160c/eco/$(TOP).v
RESET_X_ROUTED := base eco g160 g160c

.PHONY: reset-x-routed $(addprefix reset-x-routed-,$(RESET_X_ROUTED))
$(foreach name,$(RESET_X_ROUTED),$(eval reset-x-routed-$(name): ; \
    $$(RESET_X) --label "$(name) routed netlist" --work $(CHECKS)/reset_x_routed/$(name) --netlist $(RESET_X_ROUTED_$(name))))

# every configuration in turn, failing if one fails
reset-x-routed:
	@failed=""; for name in $(RESET_X_ROUTED); do \
	    $(MAKE) --no-print-directory reset-x-routed-$$name || failed="$$failed $$name"; done; \
	    if [ -n "$$failed" ]; then echo "reset check failed on:$$failed"; exit 1; fi

# ECO E: every scan output held low outside test by an AND with test_mode,
# on the ECO revision from new cells and on ECO C from its spares
ECO_E := build/eco_e
ECO_E_ECO := $(ECO_E)/eco
ECO_E_START := $(ECO_FLOW)/ab/$(TOP)
ECO_E_DESIGN := $(ECO_SOURCE)/ab/design.json
G160E := build/g160e
G160E_ECO := $(G160E)/eco
G160E_START := $(G160C_ECO)/$(TOP)
G160E_DESIGN := $(G160C_DESIGN)
ECO_E_SCRIPTS := eco/eco_e.tcl eco/spares.tcl $(ECO_SCRIPTS)

.PHONY: eco-e g160e-eco

$(eval $(call content_stamp,$(ECO_E_ECO)/inputs.md5,$(ECO_E_SCRIPTS) $(ECO_E_START).odb))
$(ECO_E_ECO)/$(TOP).odb: $(ECO_E_ECO)/inputs.md5
	STAGE_IN=$(ECO_E_START).odb STAGE_OUT=$(@D) \
	$(PNR_RUN) eco/eco_e.tcl > $(@D)/log.txt 2>&1 || (grep -v '^read' $(@D)/log.txt | tail -20; exit 1)

$(eval $(call content_stamp,$(G160E_ECO)/inputs.md5,$(ECO_E_SCRIPTS) flow/settings/g160.tcl $(G160E_START).odb))
$(G160E_ECO)/$(TOP).odb: $(G160E_ECO)/inputs.md5
	STAGE_IN=$(G160E_START).odb STAGE_OUT=$(@D) ECO_E_SPARES=1 $(G160_ENV) \
	$(PNR_RUN) eco/eco_e.tcl > $(@D)/log.txt 2>&1 || (grep -v '^read' $(@D)/log.txt | tail -20; exit 1)

# GDS of each line, stamped on its layout and the merge script
$(foreach line,$(ECO_E_ECO) $(G160E_ECO),$(eval $(call content_stamp,$(line)/gds.md5,$(line)/$(TOP).odb flow/gds.py)))
$(ECO_E_ECO)/$(TOP).gds $(G160E_ECO)/$(TOP).gds: %/$(TOP).gds: %/gds.md5
	GDS_TECH=$(KIT)/sg13g2.lyt GDS_LEFS="$(LEFS)" GDS_CELLS="$(GDS_CELLS)" GDS_DEF=$*/$(TOP).def GDS=$@ \
	    $(GDS_RUN) flow/gds.py > $*/gds.log 2>&1 || (tail -20 $*/gds.log; exit 1)

eco-e: $(ECO_E_ECO)/$(TOP).gds
	@cat $(ECO_E_ECO)/summary.txt $(ECO_E_ECO)/gates.txt

g160e-eco: $(G160E_ECO)/$(TOP).gds
	@grep '^eco: spare_\|^eco: chain\|takes test_mode' $(G160E_ECO)/log.txt
	@cat $(G160E_ECO)/summary.txt $(G160E_ECO)/gates.txt

# shift mode on each line, before and after, with the scan outputs' slack
# and the test_mode tree's slews
# scan_en is timed as a scan input on both lines, though the ECO
# revision's sign-off holds it by case analysis.
# line folder, layout, environment
define eco_e_shift
$(eval $(call content_stamp,$(1)/inputs.md5,eco/shift_timing.tcl flow/common.tcl flow/settings/scan.tcl constraints/shift.sdc constraints/margins.sdc eco/eco_e.mk $(2).odb))
$(1)/scan_out.txt: $(1)/inputs.md5
	STAGE_IN=$(2).odb STAGE_OUT=$$(@D) $(3) \
	$(PNR_RUN) eco/shift_timing.tcl > $$(@D)/log.txt 2>&1 || (grep -v '^read' $$(@D)/log.txt | tail -20; exit 1)
endef
$(eval $(call eco_e_shift,$(ECO_E)/shift,$(ECO_E_ECO)/$(TOP),SCAN_ENABLE_TIMED=1))
$(eval $(call eco_e_shift,$(ECO_E)/shift_before,$(ECO_E_START),SCAN_ENABLE_TIMED=1))
$(eval $(call eco_e_shift,$(G160E)/shift,$(G160E_ECO)/$(TOP),SCAN_ENABLE_TIMED=1 $(G160_ENV)))
$(eval $(call eco_e_shift,$(G160E)/shift_before,$(G160E_START),SCAN_ENABLE_TIMED=1 $(G160_ENV)))

.PHONY: eco-e-shift g160e-shift
eco-e-shift: $(ECO_E)/shift/scan_out.txt $(ECO_E)/shift_before/scan_out.txt
	@for when in shift_before shift; do echo $$when; cat $(ECO_E)/$$when/shift_timing.txt $(ECO_E)/$$when/scan_out.txt; done
g160e-shift: $(G160E)/shift/scan_out.txt $(G160E)/shift_before/scan_out.txt
	@for when in shift_before shift; do echo $$when; cat $(G160E)/$$when/shift_timing.txt $(G160E)/$$when/scan_out.txt; done

# hand-off views of each line, from its changed layout
$(eval $(call handoff_views,eco_e,$(ECO_F)/eco_e/eco,,))
$(eval $(call handoff_views,g160e,$(ECO_F)/g160e/eco,$(G160_ENV),flow/settings/g160.tcl))

# the changed netlist against its revision's RTL
# The revision's own synthesis gives the hints, since the change leaves its
# logic in place. Neither side keeps scan_out, so the scan checks hold the
# gates.
define eco_e_equiv
rm -rf $(1)/equiv && mkdir -p $(1)/equiv/in
$(EQUIV_REF) --top $(TOP) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --remove-port scan_out -o $(1)/equiv/in/ref.v \
    $$(python3 -c 'import json; print(" ".join(json.load(open("$(2)"))["files"]))') \
    > $(1)/equiv/ref.log 2>&1 || (tail -5 $(1)/equiv/ref.log; exit 1)
$(EQUIV_STRIP) $(1)/eco/$(TOP).v $(1)/equiv/in/net.v scan_out
cp -r $(3)/synth/stages $(1)/equiv/in/stages
sed -e 's#@LIBS@#$(foreach lib,$(SLOW_LIBS),'"'"'$(lib)'"'"',)#; s#,]#]#; s#@THREADS@#$(THREADS)#' \
    $(EQUIV_JOB) > $(1)/equiv/job.yaml
cd $(1)/equiv && $(EQUIV_RUN) job.yaml > log.txt 2>&1; status=$$?; tail -3 log.txt; exit $$status
endef

.PHONY: eco-e-equiv g160e-equiv
eco-e-equiv: $(ECO_E_ECO)/$(TOP).odb $(ECO_E_DESIGN)
	$(call eco_e_equiv,$(shell mkdir -p $(ECO_E) && realpath $(ECO_E)),$(ECO_E_DESIGN),$(realpath $(BUILD)))
g160e-equiv: $(G160E_ECO)/$(TOP).odb $(G160E_DESIGN)
	$(call eco_e_equiv,$(shell mkdir -p $(G160E) && realpath $(G160E)),$(G160E_DESIGN),$(realpath $(G160_FLOW)))

# the project's own checks of each line
# The reset check must pass on the changed netlist and still refuse the
# starting one.
define eco_e_reset
$(RESET_X) --label "$(1) routed netlist" --work $(2)/checks/reset_x/routed --netlist $(2)/eco/$(TOP).v
@if $(RESET_X) --label "$(1)'s starting netlist" --work $(2)/checks/reset_x/start --netlist $(3).v \
    > $(2)/checks/reset_x/start.log 2>&1; then echo "reset check passed the starting netlist"; exit 1; fi
@grep -q '^RESET X FAIL' $(2)/checks/reset_x/start.log && grep -q '^unknown: scan_out' $(2)/checks/reset_x/start.log || \
    (tail $(2)/checks/reset_x/start.log; exit 1)
@grep '^unknown\|^RESET' $(2)/checks/reset_x/start.log
@echo "reset check refused the starting netlist, as it should"
endef

# A gate moved from test_mode to scan_en must stop the scan shift check,
# found by structure, since the change's gates keep no stitch name.
define eco_e_gate_fixture
python3 checks/scan_shift_break.py --gate $(2)/eco/$(TOP).v $(2)/checks/scan_gate_bad/$(TOP).v
@if $(1) --work $(2)/checks/scan_gate_bad $(2)/checks/scan_gate_bad/$(TOP).v > $(2)/checks/scan_gate_bad/check.log 2>&1; then \
    echo "scan shift check passed a scan output gate on scan_en"; exit 1; fi
@grep -q '^fail: chain 0: sg13g2_and2_1 .* before scan_out\[0\] ands .*, not the chain with test_mode' \
    $(2)/checks/scan_gate_bad/check.log || (tail $(2)/checks/scan_gate_bad/check.log; exit 1)
@grep '^fail:\|^SCAN' $(2)/checks/scan_gate_bad/check.log
@echo "scan shift check refused the gate on scan_en, as it should"
endef

ECO_E_SCAN = $(ECO_SCAN) --record $(ECO_FLOW)/ab/chains.txt
G160E_SCAN = $(SIM_ENV) python3 checks/scan_shift.py --record $(G160_FLOW)/stitch/log.txt --record $(G160C_ECO)/chains.txt \
    $(addprefix --model ,$(SIM_MODELS))

.PHONY: eco-e-checks g160e-checks g160e-fixtures eco-e-masks g160e-masks g160e-spare-list
eco-e-checks: $(ECO_E_ECO)/$(TOP).gds $(HANDOFF)/eco_e/$(TOP).lef $(ECO_E)/shift/scan_out.txt
	@mkdir -p $(ECO_E)/checks
	python3 checks/pin_order.py doc/pin_order.rst --lef eco_e=$(HANDOFF)/eco_e/$(TOP).lef
	$(ECO_E_SCAN) --work $(ECO_E)/checks/scan_shift $(ECO_E_ECO)/$(TOP).v
	$(call eco_e_gate_fixture,$(ECO_E_SCAN),$(ECO_E))
	$(call eco_e_reset,ECO E on the ECO revision,$(ECO_E),$(ECO_E_START))
	@rm -rf $(ECO_E)/checks/clocks && mkdir -p $(ECO_E)/checks/clocks
	@$(call clock_corners,$(ECO_E_ECO)/$(TOP).odb,$(ECO_E)/checks/clocks)
	@CHECK_WORK=$(ECO_E)/checks/clocks $(PNR_RUN) checks/clock_check.tcl
	CHECK_DEF=$(ECO_E_ECO)/$(TOP).def $(PNR_RUN) checks/floorplan_check.tcl 2>&1 | grep -v '^read\|^\[INFO'
	python3 checks/grid_unchanged.py $(ECO_E_START).def $(ECO_E_ECO)/$(TOP).def
	$(MAKE) --no-print-directory eco-e-masks eco-e-equiv
	@cat $(ECO_E)/shift/scan_out.txt

# cells added, removed, resized and moved against the ECO revision
eco-e-masks: $(ECO_E_ECO)/$(TOP).gds
	@mkdir -p $(ECO_E)/checks
	$(ECO_COMPARE) $(ECO_E_START).def $(ECO_E_ECO)/$(TOP).def | tee $(ECO_E)/checks/cells.txt

g160e-checks: $(G160E_ECO)/$(TOP).gds $(HANDOFF)/g160e/$(TOP).lef $(G160E)/shift/scan_out.txt
	@mkdir -p $(G160E)/checks
	python3 checks/pin_order.py doc/pin_order.rst --lef g160e=$(HANDOFF)/g160e/$(TOP).lef
	$(G160E_SCAN) --work $(G160E)/checks/scan_shift $(G160E_ECO)/$(TOP).v
	$(call eco_e_reset,ECO E on ECO C,$(G160E),$(G160E_START))
	@rm -rf $(G160E)/checks/clocks && mkdir -p $(G160E)/checks/clocks
	@export $(G160_ENV); $(call clock_corners,$(G160E_ECO)/$(TOP).odb,$(G160E)/checks/clocks)
	@$(G160_ENV) CHECK_WORK=$(G160E)/checks/clocks $(PNR_RUN) checks/clock_check.tcl
	$(G160_ENV) CHECK_DEF=$(G160E_ECO)/$(TOP).def $(PNR_RUN) checks/floorplan_check.tcl 2>&1 | grep -v '^read\|^\[INFO'
	python3 checks/spares_check.py $(G160E_ECO)/$(TOP).def $(SPARES_LEFS) --used $(G160C_ECO)/used.txt --used $(G160E_ECO)/used.txt
	python3 checks/grid_unchanged.py $(G160E_START).def $(G160E_ECO)/$(TOP).def
	$(MAKE) --no-print-directory g160e-masks g160e-equiv
	@cat $(G160E)/shift/scan_out.txt

# the metal-only target: no cell added, removed, resized or moved, and only
# Metal1 to Metal5 and Via1 to Via4 changed against release 1.2's GDS
g160e-masks: $(G160E_ECO)/$(TOP).gds
	@mkdir -p $(G160E)/checks
	python3 eco/compare_layouts.py --limit 0 --fill $(ECO_FILL) $(G160E_START).def $(G160E_ECO)/$(TOP).def \
	    | tee $(G160E)/checks/cells.txt
	$(PYTHON_EXE) checks/gds_layers.py $(G160E_START).gds $< --allow $(ECO_LAYERS) | tee $(G160E)/checks/masks.txt

# ECO C's spares must stay out of the change: the stage refuses ECO C's
# truncate gate offered for chain 0, and the spare check refuses it listed
# for both changes. A gate on scan_en must stop the scan shift check.
G160E_OFFER := $(G160E)/checks/offer
g160e-fixtures: $(G160E_ECO)/$(TOP).odb
	@rm -rf $(G160E_OFFER) && mkdir -p $(G160E_OFFER)
	@if STAGE_IN=$(G160E_START).odb STAGE_OUT=$(G160E_OFFER) ECO_E_SPARES=1 ECO_E_OFFER=spare_g32_and0 $(G160_ENV) \
	    $(PNR_RUN) eco/eco_e.tcl > $(G160E_OFFER)/log.txt 2>&1; then echo "the stage took ECO C's spare_g32_and0"; exit 1; fi
	@grep -q 'spare_g32_and0 is not a free spare: .* is on ' $(G160E_OFFER)/log.txt || (grep -v '^read' $(G160E_OFFER)/log.txt | tail; exit 1)
	@grep 'offered\|not a free spare' $(G160E_OFFER)/log.txt
	@echo "the stage refused ECO C's spare, as it should"
	(cat $(G160E_ECO)/used.txt; echo "spare_g32_and0 scan_out_held0") > $(G160E_OFFER)/used.txt
	@if python3 checks/spares_check.py $(G160E_ECO)/$(TOP).def $(SPARES_LEFS) --used $(G160C_ECO)/used.txt \
	    --used $(G160E_OFFER)/used.txt > $(G160E_OFFER)/spares.log 2>&1; then echo "spares check passed a spare used twice"; exit 1; fi
	@grep -q '^fail: spare_g32_and0 is listed as used twice' $(G160E_OFFER)/spares.log || (tail $(G160E_OFFER)/spares.log; exit 1)
	@grep '^fail:\|^SPARES' $(G160E_OFFER)/spares.log
	@echo "spares check refused the spare used twice, as it should"
	$(call eco_e_gate_fixture,$(G160E_SCAN),$(G160E))

# the spare page after ECO E, committed
g160e-spare-list: $(G160E_ECO)/$(TOP).odb
	python3 flow/spare_list.py $(G160E_ECO)/$(TOP).def doc/spare_cells_eco_e.rst $(SPARES_LEFS) \
	    --used $(G160C_ECO)/used.txt --change "ECO C" --used $(G160E_ECO)/used.txt --change "ECO E" \
	    --title "Spare cells after ECO E"

# sign-off of each line and its own checks, after its views
.PHONY: eco-e-signoff g160e-signoff
eco-e-signoff:
	$(MAKE) --no-print-directory eco-f-signoff-eco_e

g160e-signoff:
	$(MAKE) --no-print-directory eco-f-signoff-g160e

# the kit's whole DRC deck on each line's GDS
$(eval $(call drc_full,eco_e,$(ECO_E_ECO)/$(TOP).gds))
$(eval $(call drc_full,g160e,$(G160E_ECO)/$(TOP).gds))

# maps of each line's change, committed
$(eval $(call content_stamp,$(ECO_E)/map.md5,flow/eco_e_map.py $(ECO_E_ECO)/$(TOP).odb))
doc/layout_eco_e.png: $(ECO_E)/map.md5
	$(PYTHON_EXE) flow/eco_e_map.py $(ECO_E_ECO)/$(TOP).def $@ --new '(scan_out_held\d+|test_mode_scan)_cell'
$(eval $(call content_stamp,$(G160E)/map.md5,flow/eco_e_map.py $(G160E_ECO)/$(TOP).odb))
doc/layout_g160e.png: $(G160E)/map.md5
	$(PYTHON_EXE) flow/eco_e_map.py $(G160E_ECO)/$(TOP).def $@ --used $(G160E_ECO)/used.txt
