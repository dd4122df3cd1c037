# layout of the ECO revisions: a (rounding) on the routed base, ab (saturated
# flag) on a
ECO_FLOW := build/eco/flow
ECO_BASE ?= $(BUILD)/final/$(TOP).odb
ECO_BASE_FLOW = $(patsubst %/final/,%,$(dir $(ECO_BASE)))
ECO_LIMIT := 300
ECO_FILL := 'sg13g2_fill_*'
ECO_FIND = python3 eco/find_nets.py $(addprefix --lef ,$(LEFS)) --liberty $(firstword $(SLOW_LIBS))
ECO_SCRIPTS := eco/common.tcl flow/common.tcl flow/settings/kit.tcl flow/settings/floorplan.tcl $(PNR_HOOKS) \
               flow/settings/route.tcl flow/settings/repair.tcl flow/settings/scan.tcl flow/settings/cts.tcl \
               flow/spef_scale.py constraints/func.sdc constraints/margins.sdc

.PHONY: eco-a eco-ab eco-compare eco-equiv eco-scan-shift eco-nets-fixture eco-synth

# Each ECO step keeps the md5 sums of the files it reads in its own folder,
# and runs again only when one of them changes. A DEF, or another file
# written beside a database, is stamped through that database, because make
# has no rule for the file itself.

# nets of the layout that each ECO starts from
$(eval $(call content_stamp,$(ECO_FLOW)/a/nets.md5,eco/find_nets.py $(ECO_BASE)))
$(ECO_FLOW)/a/nets.tcl: $(ECO_FLOW)/a/nets.md5
	@mkdir -p $(@D)
	$(ECO_FIND) --eco a --def $(ECO_BASE:.odb=.def) --out $@ > $(@D)/nets.log || (cat $(@D)/nets.log; exit 1)

$(eval $(call content_stamp,$(ECO_FLOW)/ab/nets.md5,eco/find_nets.py $(ECO_FLOW)/a/$(TOP).odb))
$(ECO_FLOW)/ab/nets.tcl: $(ECO_FLOW)/ab/nets.md5
	@mkdir -p $(@D)
	$(ECO_FIND) --eco b --def $(ECO_FLOW)/a/$(TOP).def --out $@ > $(@D)/nets.log || (cat $(@D)/nets.log; exit 1)

# each ECO on its script, the scripts and settings that it sources, its nets
# and the layout it starts from
$(eval $(call content_stamp,$(ECO_FLOW)/a/inputs.md5,eco/eco_a.tcl $(ECO_SCRIPTS) $(GRADE_SETTINGS) $(ECO_FLOW)/a/nets.tcl $(ECO_BASE)))
$(ECO_FLOW)/a/$(TOP).odb: $(ECO_FLOW)/a/inputs.md5
	STAGE_IN=$(ECO_BASE) STAGE_OUT=$(@D) ECO_NETS=$(ECO_FLOW)/a/nets.tcl \
	$(PNR_RUN) eco/eco_a.tcl > $(@D)/log.txt 2>&1 || (grep -v '^read' $(@D)/log.txt | tail -20; exit 1)

$(eval $(call content_stamp,$(ECO_FLOW)/ab/inputs.md5,eco/eco_b.tcl $(ECO_SCRIPTS) $(GRADE_SETTINGS) $(ECO_FLOW)/ab/nets.tcl $(ECO_FLOW)/a/$(TOP).odb))
$(ECO_FLOW)/ab/$(TOP).odb: $(ECO_FLOW)/ab/inputs.md5
	STAGE_IN=$(ECO_FLOW)/a/$(TOP).odb STAGE_OUT=$(@D) ECO_NETS=$(ECO_FLOW)/ab/nets.tcl \
	$(PNR_RUN) eco/eco_b.tcl > $(@D)/log.txt 2>&1 || (grep -v '^read' $(@D)/log.txt | tail -20; exit 1)

# GDS of each revision, stamped on its layout and the merge script
$(foreach revision,a ab,$(eval $(call content_stamp,$(ECO_FLOW)/$(revision)/gds.md5,$(ECO_FLOW)/$(revision)/$(TOP).odb flow/gds.py)))
$(ECO_FLOW)/%/$(TOP).gds: $(ECO_FLOW)/%/gds.md5
	GDS_TECH=$(KIT)/sg13g2.lyt GDS_LEFS="$(LEFS)" GDS_CELLS="$(GDS_CELLS)" GDS_DEF=$(ECO_FLOW)/$*/$(TOP).def GDS=$@ \
	    $(GDS_RUN) flow/gds.py > $(ECO_FLOW)/$*/gds.log 2>&1 || (tail -20 $(ECO_FLOW)/$*/gds.log; exit 1)

# The net search must refuse revision a's layout as a start for a, whose
# align registers no longer take the plain shift.
eco-nets-fixture: $(ECO_FLOW)/a/$(TOP).odb
	@if $(ECO_FIND) --eco a --def $(ECO_FLOW)/a/$(TOP).def --out $(ECO_FLOW)/bad/nets.tcl \
	    > $(ECO_FLOW)/a/nets_bad.log 2>&1; then echo "net search passed a layout that has the rounding"; exit 1; fi
	@grep -q '^NET SEARCH FAIL: u_lag1 align_sum\[.*\] D: .* does not compute the reference' $(ECO_FLOW)/a/nets_bad.log || \
	    (cat $(ECO_FLOW)/a/nets_bad.log; exit 1)
	@cat $(ECO_FLOW)/a/nets_bad.log
	@echo "net search refused the rounded align registers, as it should"

eco-a: $(ECO_FLOW)/a/$(TOP).gds
	@cat $(ECO_FLOW)/a/summary.txt $(ECO_FLOW)/a/lag_stages.txt

eco-ab: $(ECO_FLOW)/ab/$(TOP).gds
	@cat $(ECO_FLOW)/ab/summary.txt $(ECO_FLOW)/ab/lag_stages.txt $(ECO_FLOW)/ab/chains.txt

# the base, timed as the ECOs are
$(eval $(call content_stamp,$(ECO_FLOW)/base/inputs.md5,eco/timing.tcl $(ECO_SCRIPTS) $(GRADE_SETTINGS) $(ECO_BASE)))
$(ECO_FLOW)/base/timing.txt: $(ECO_FLOW)/base/inputs.md5
	@mkdir -p $(@D)
	STAGE_IN=$(ECO_BASE) STAGE_OUT=$(@D) \
	$(PNR_RUN) eco/timing.tcl > $(@D)/log.txt 2>&1 || (grep -v '^read' $(@D)/log.txt | tail -20; exit 1)

# cells added, removed, resized and moved by each ECO
# The comparison must also refuse a copy of the base with a memory moved and
# 301 cells added.
ECO_COMPARE = python3 eco/compare_layouts.py --limit $(ECO_LIMIT) --fill $(ECO_FILL)
eco-compare: $(ECO_FLOW)/a/$(TOP).odb $(ECO_FLOW)/ab/$(TOP).odb $(ECO_FLOW)/base/timing.txt
	$(ECO_COMPARE) $(ECO_BASE:.odb=.def) $(ECO_FLOW)/a/$(TOP).def | tee $(ECO_FLOW)/a/compare.txt
	$(ECO_COMPARE) $(ECO_FLOW)/a/$(TOP).def $(ECO_FLOW)/ab/$(TOP).def | tee $(ECO_FLOW)/ab/compare.txt
	@mkdir -p $(ECO_FLOW)/bad
	python3 eco/compare_fixture.py $(ECO_BASE:.odb=.def) $(ECO_FLOW)/bad/$(TOP).def
	@if $(ECO_COMPARE) $(ECO_BASE:.odb=.def) $(ECO_FLOW)/bad/$(TOP).def > $(ECO_FLOW)/bad/compare.txt 2>&1; then \
	    echo "layout comparison passed a moved memory and 301 added cells"; exit 1; fi
	@grep -q '^fail: fixed cell .* moved' $(ECO_FLOW)/bad/compare.txt && \
	    grep -q '^fail: 302 cells .* over the limit of $(ECO_LIMIT)' $(ECO_FLOW)/bad/compare.txt || \
	    (cat $(ECO_FLOW)/bad/compare.txt; exit 1)
	@grep '^fail:\|^LAYOUT' $(ECO_FLOW)/bad/compare.txt
	@echo "layout comparison refused the bad copy, as it should"
	@rm $(ECO_FLOW)/bad/$(TOP).def
	@cat $(ECO_FLOW)/base/timing.txt $(ECO_FLOW)/base/lag_stages.txt

# each revision's routed netlist against its patched RTL
# The base synthesis gives the hints, since the ECOs leave its logic in place.
$(ECO_SOURCE)/a/design.json $(ECO_SOURCE)/ab/design.json $(ECO_SOURCE)/abc/design.json &: eco/a_rounding.patch \
    eco/b_saturation_flag.patch eco/c_truncate.patch eco/copy_design.py eco/source.mk design.json $(wildcard rtl/*.sv)
	$(MAKE) --no-print-directory eco-source

ECO_EQUIV := $(shell mkdir -p build/eco && realpath build/eco)/equiv
define eco_equiv
rm -rf $(ECO_EQUIV)/$(1) && mkdir -p $(ECO_EQUIV)/$(1)/in
$(EQUIV_REF) --top $(TOP) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --remove-port scan_out -o $(ECO_EQUIV)/$(1)/in/ref.v \
    $$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SOURCE)/$(1)/design.json"))["files"]))') \
    > $(ECO_EQUIV)/$(1)/ref.log 2>&1 || (tail -5 $(ECO_EQUIV)/$(1)/ref.log; exit 1)
$(EQUIV_STRIP) $(ECO_FLOW)/$(1)/$(TOP).v $(ECO_EQUIV)/$(1)/in/net.v scan_out
cp -r $(ECO_BASE_FLOW)/synth/stages $(ECO_EQUIV)/$(1)/in/stages
sed -e 's#@LIBS@#$(foreach lib,$(SLOW_LIBS),'"'"'$(lib)'"'"',)#; s#,]#]#; s#@THREADS@#$(THREADS)#' \
    $(EQUIV_JOB) > $(ECO_EQUIV)/$(1)/job.yaml
cd $(ECO_EQUIV)/$(1) && $(EQUIV_RUN) job.yaml > log.txt 2>&1; status=$$?; tail -3 log.txt; exit $$status
endef

eco-equiv: $(ECO_FLOW)/a/$(TOP).odb $(ECO_FLOW)/ab/$(TOP).odb $(ECO_SOURCE)/a/design.json $(ECO_SOURCE)/ab/design.json
	$(call eco_equiv,a)
	$(call eco_equiv,ab)

# scan shift through every chain of both revisions, the new flops included
# The check must refuse revision a's netlist against the splices of ab.
ECO_SCAN = $(SIM_ENV) python3 checks/scan_shift.py --record $(ECO_BASE_FLOW)/stitch/log.txt $(addprefix --model ,$(SIM_MODELS))
eco-scan-shift: $(ECO_FLOW)/a/$(TOP).odb $(ECO_FLOW)/ab/$(TOP).odb
	$(ECO_SCAN) --work $(CHECKS)/eco_scan_shift/a $(ECO_FLOW)/a/$(TOP).v
	$(ECO_SCAN) --record $(ECO_FLOW)/ab/chains.txt --work $(CHECKS)/eco_scan_shift/ab $(ECO_FLOW)/ab/$(TOP).v
	@if $(ECO_SCAN) --record $(ECO_FLOW)/ab/chains.txt --work $(CHECKS)/eco_scan_shift/bad $(ECO_FLOW)/a/$(TOP).v \
	    > $(CHECKS)/eco_scan_shift/bad.log 2>&1; then \
	    echo "scan shift check passed a netlist without the spliced flops"; exit 1; fi
	@grep -q '^fail: u_status.saturated.* is not on chain' $(CHECKS)/eco_scan_shift/bad.log || \
	    (tail $(CHECKS)/eco_scan_shift/bad.log; exit 1)
	@grep '^fail:\|^SCAN' $(CHECKS)/eco_scan_shift/bad.log
	@echo "scan shift check refused the missing splices, as it should"

# the patched RTL synthesized as the base is, for the ECO revision's sign-off
ECO_RTL = $$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SOURCE)/ab/design.json"))["files"]))')
$(ECO_FLOW)/synth/$(TOP).v: $(ECO_SOURCE)/ab/design.json tools/synth.tcl constraints/func.sdc constraints/reserve.sdc
	@mkdir -p $(@D)
	SYNTH_DIR=$(@D) DESIGN_TOP=$(TOP) THREADS=$(THREADS) RTL_FILES="$(ECO_RTL)" \
	SYNTH_SDC="constraints/func.sdc constraints/reserve.sdc" SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_LEFS="$(LEFS)" \
	$(SYNTH_RUN) > $(@D)/log.txt 2>&1 || (tail -20 $(@D)/log.txt; exit 1)

eco-synth: $(ECO_FLOW)/synth/$(TOP).v
