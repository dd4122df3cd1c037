THREADS ?= 8
TOP := slsc
BUILD ?= build/flow
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

include tools/tools.mk
include eco/source.mk
ECO_FLOW := build/eco/flow
# every configuration with ECO F, in eco/eco_f.mk
ECO_F := build/eco_f

DESIGN_JSON ?= design.json
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

KIT := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MEMORIES := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
SLOW_LIBS := $(KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(foreach m,$(MEMORIES),$(SRAM)/lib/$(m)_slow_1p08V_125C.lib)
LEFS := $(KIT)/lef/sg13g2_tech.lef $(KIT)/lef/sg13g2_stdcell.lef $(foreach m,$(MEMORIES),$(SRAM)/lef/$(m).lef)

# A speed grade sets its core period, its settings file, and its own
# constraints for synthesis and placement.
SYNTH_SDC ?= constraints/func.sdc constraints/reserve.sdc
CONSTRAINTS ?= constraints/func.sdc constraints/margins.sdc constraints/reserve.sdc
GRADE_SETTINGS ?=
export GRADE_SETTINGS
# settings that the grade's own file sources
GRADE_SETTINGS_BASE ?=
ifdef CORE_PERIOD_NS
export CORE_PERIOD_NS
endif
COMMON := flow/common.tcl flow/settings/kit.tcl flow/settings/floorplan.tcl $(PNR_HOOKS) $(GRADE_SETTINGS) $(GRADE_SETTINGS_BASE)

.PHONY: all synth floorplan place report image doc-image cts route gds layout check-floorplan \
        check-floorplan-fixture equiv signoff-early ci-flow clean FORCE
.DELETE_ON_ERROR:

all: layout handoff

# Each stage keeps the md5 sums of its inputs in inputs.md5, which is
# rewritten only when a sum changes. A stage then runs again exactly when
# the content of one of its inputs, or of the stage before, has changed.
define stamp
$(BUILD)/$(1)/inputs.md5: $(2) FORCE
	@mkdir -p $$(@D)
	@md5sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

# the same for a stage outside the layout flow, whose stamp is a file of its own
define content_stamp
$(1): $(2) FORCE
	+@mkdir -p $$(@D)
	+@md5sum $(2) > $$@.new
	+@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$$@: inputs changed"; fi
endef

# synthesis
$(eval $(call stamp,synth,$(RTL_FILES) tools/synth.tcl $(sort $(CONSTRAINTS) $(SYNTH_SDC))))
$(BUILD)/synth/$(TOP).v: $(BUILD)/synth/inputs.md5
	SYNTH_DIR=$(BUILD)/synth DESIGN_TOP=$(TOP) THREADS=$(THREADS) RTL_FILES="$(RTL_FILES)" \
	SYNTH_SDC="$(SYNTH_SDC)" SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_LEFS="$(LEFS)" \
	$(SYNTH_RUN) > $(BUILD)/synth/log.txt 2>&1 || (tail -20 $(BUILD)/synth/log.txt; exit 1)
	@grep -E 'FLOW-040' $(BUILD)/synth/log.txt

synth: $(BUILD)/synth/$(TOP).v

# layout stages, each reading the database of the one before
# stage name, script, inputs beside the previous database, previous stage
define layout_stage
$(eval $(call stamp,$(1),$(3) $(COMMON) $(if $(4),$(BUILD)/$(4)/$(TOP).odb)))
$(BUILD)/$(1)/$(TOP).odb: $(BUILD)/$(1)/inputs.md5
	STAGE_IN=$(if $(4),$(BUILD)/$(4)/$(TOP).odb) STAGE_OUT=$(BUILD)/$(1) NETLIST=$(BUILD)/synth/$(TOP).v \
	$(PNR_RUN) $(2) > $(BUILD)/$(1)/log.txt 2>&1 || (grep -v '^read' $(BUILD)/$(1)/log.txt | tail -20; exit 1)
endef

$(eval $(call layout_stage,floorplan,flow/floorplan.tcl,flow/floorplan.tcl flow/macros.tcl flow/pins.tcl $(BUILD)/synth/$(TOP).v,))
$(eval $(call layout_stage,grid,flow/grid.tcl,flow/grid.tcl,floorplan))
$(eval $(call layout_stage,scan,flow/scan_swap.tcl,flow/scan_swap.tcl flow/settings/scan.tcl,grid))
$(eval $(call layout_stage,global,flow/place_global.tcl,flow/place_global.tcl flow/settings/place.tcl flow/settings/route.tcl $(CONSTRAINTS),scan))
# A speed grade adds spare gates to the placed design before legalization,
# and the derivative before stitching, so that its spare flops join chains.
STITCH_FROM ?= global
$(eval $(call layout_stage,stitch,flow/scan_stitch.tcl,flow/scan_stitch.tcl flow/settings/scan.tcl $(CONSTRAINTS),$(STITCH_FROM)))
DETAIL_FROM ?= stitch
SPARES_FROM ?= stitch
SPARES_SCRIPT ?= flow/spares.tcl
SPARES_SETTINGS ?=
$(eval $(call layout_stage,spares,$(SPARES_SCRIPT),$(SPARES_SCRIPT) flow/settings/spares.tcl $(SPARES_SETTINGS),$(SPARES_FROM)))
$(eval $(call layout_stage,detail,flow/place_detail.tcl,flow/place_detail.tcl $(CONSTRAINTS),$(DETAIL_FROM)))
$(eval $(call layout_stage,report,flow/report_place.tcl,flow/report_place.tcl flow/guide_demand.py flow/settings/route.tcl $(CONSTRAINTS),detail))

$(eval $(call layout_stage,cts,flow/cts.tcl,flow/cts.tcl flow/settings/cts.tcl $(CONSTRAINTS),detail))
$(eval $(call layout_stage,repair,flow/repair.tcl,flow/repair.tcl flow/settings/repair.tcl $(CONSTRAINTS),cts))
$(eval $(call layout_stage,route,flow/route.tcl,flow/route.tcl flow/guide_demand.py flow/settings/route.tcl flow/settings/repair.tcl constraints/func.sdc constraints/margins.sdc,repair))
# A speed grade closes timing on extracted wires before the final stage.
FINAL_FROM ?= route
$(eval $(call layout_stage,closure,flow/closure.tcl,flow/closure.tcl flow/settings/route.tcl flow/settings/repair.tcl constraints/func.sdc constraints/margins.sdc,route))
$(eval $(call layout_stage,final,flow/final.tcl,flow/final.tcl flow/settings/route.tcl constraints/func.sdc constraints/margins.sdc,$(FINAL_FROM)))

floorplan: $(BUILD)/scan/$(TOP).odb

place: $(BUILD)/report/$(TOP).odb image
	@cat $(BUILD)/report/summary.txt

report: $(BUILD)/report/$(TOP).odb

cts: $(BUILD)/repair/$(TOP).odb
	@cat $(BUILD)/cts/clocks.txt $(BUILD)/repair/timing.txt

route: $(BUILD)/route/$(TOP).odb

# the block's GDS, merged with the kit's cells and memories
GDS_CELLS := $(KIT)/gds/sg13g2_stdcell.gds $(foreach m,$(MEMORIES),$(SRAM)/gds/$(m).gds)
$(BUILD)/final/$(TOP).gds: $(BUILD)/final/$(TOP).odb flow/gds.py
	GDS_TECH=$(KIT)/sg13g2.lyt GDS_LEFS="$(LEFS)" GDS_CELLS="$(GDS_CELLS)" GDS_DEF=$(BUILD)/final/$(TOP).def GDS=$@ \
	    $(GDS_RUN) flow/gds.py > $(BUILD)/final/gds.log 2>&1 || (tail -20 $(BUILD)/final/gds.log; exit 1)

gds: $(BUILD)/final/$(TOP).gds

layout: gds
	@cat $(BUILD)/cts/clocks.txt $(BUILD)/final/clocks.txt $(BUILD)/final/summary.txt

# picture of the placed design
$(BUILD)/report/$(TOP).png: $(BUILD)/detail/$(TOP).odb flow/image.tcl
	IMAGE_DEF=$(BUILD)/detail/$(TOP).def IMAGE=$@ $(VIEWER_RUN) flow/image.tcl > $(BUILD)/report/image.log 2>&1

image: $(BUILD)/report/$(TOP).png

# the README's small picture of the routed block, committed
doc/layout.png: $(BUILD)/final/$(TOP).odb flow/image.tcl
	IMAGE_DEF=$(BUILD)/final/$(TOP).def IMAGE=$@ IMAGE_WIDTH=640 $(VIEWER_RUN) flow/image.tcl > $(BUILD)/final/image.log 2>&1

doc-image: doc/layout.png

# floorplan and scan targets, on the placed design or, from make signoff, the routed one
FLOORPLAN_STAGE ?= detail
check-floorplan: $(BUILD)/$(FLOORPLAN_STAGE)/$(TOP).odb
	CHECK_DEF=$(BUILD)/$(FLOORPLAN_STAGE)/$(TOP).def $(PNR_RUN) checks/floorplan_check.tcl 2>&1 | grep -v '^read\|^\[INFO'

.PHONY: check-floorplan-eco
check-floorplan-eco: $(ECO_FLOW)/ab/$(TOP).odb
	CHECK_DEF=$(ECO_FLOW)/ab/$(TOP).def $(PNR_RUN) checks/floorplan_check.tcl 2>&1 | grep -v '^read\|^\[INFO'

# the same check must refuse a floorplan that breaks its rules
check-floorplan-fixture:
	@if CHECK_DEF=tests/cases/bad_floorplan.def $(PNR_RUN) checks/floorplan_check.tcl > $(BUILD)/fixture.log 2>&1; then \
	    echo "floorplan check passed a bad floorplan"; exit 1; fi
	@grep -q 'FLOORPLAN CHECK FAIL' $(BUILD)/fixture.log || (tail $(BUILD)/fixture.log; exit 1)
	@grep '^fail:' $(BUILD)/fixture.log
	@echo "floorplan check refused the bad fixture, as it should"

EQUIV_DIR := $(shell mkdir -p $(BUILD) && realpath $(BUILD))/equiv
# placed netlist against the RTL, or with EQUIV_STAGE=final the routed one
EQUIV_STAGE ?= detail
equiv: $(BUILD)/$(EQUIV_STAGE)/$(TOP).odb
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(EQUIV_REF) --top $(TOP) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --remove-port scan_out \
	    -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1
	$(EQUIV_STRIP) $(BUILD)/$(EQUIV_STAGE)/$(TOP).v $(EQUIV_DIR)/in/net.v scan_out
	cp -r $(BUILD)/synth/stages $(EQUIV_DIR)/in/stages
	sed -e 's#@LIBS@#$(foreach lib,$(SLOW_LIBS),'"'"'$(lib)'"'"',)#; s#,]#]#; s#@THREADS@#$(THREADS)#' \
	    $(EQUIV_JOB) > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV_RUN) job.yaml > log.txt 2>&1; status=$$?; tail -5 log.txt; exit $$status

# signoff's early checks on the placed layout
signoff-early: $(BUILD)/detail/$(TOP).odb
	signoff run signoff/$(TOP).toml --early $(BUILD)/detail/$(TOP).def

# what CI runs on the layout
ci-flow: $(BUILD)/report/$(TOP).odb check-floorplan check-floorplan-fixture equiv signoff-early
	@grep -q 'lag_stages_short 0' $(BUILD)/report/summary.txt || (cat $(BUILD)/report/lag_stages.txt; exit 1)
	@cat $(BUILD)/report/summary.txt

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/grid $(BUILD)/scan $(BUILD)/global \
	       $(BUILD)/stitch $(BUILD)/detail $(BUILD)/report $(BUILD)/equiv \
	       $(BUILD)/cts $(BUILD)/repair $(BUILD)/route $(BUILD)/final

# scan shift and reset checks
# Both simulate with the kit's memory and cell models. The scan check reads
# the placed netlist (SCAN_NETLIST) and the chain lengths that the stitch
# stage wrote into its log.
CHECKS ?= build/checks
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SIM_MODELS := $(foreach m,$(MEMORIES),$(SRAM)/verilog/$(m).v) \
              $(SRAM)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(SRAM)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
              $(CELL_MODELS)/sg13g2_stdcell.v $(CELL_MODELS)/sg13g2_udp.v
SIM_ENV = SIM_RUN="$(SIM_RUN)" SIM_TOP="$(SIM_TOP)" SIM_NETLIST="$(SIM_NETLIST)"
SCAN_NETLIST ?= $(BUILD)/detail/$(TOP).v
SCAN_SHIFT = $(SIM_ENV) python3 checks/scan_shift.py --record $(BUILD)/stitch/log.txt $(addprefix --model ,$(SIM_MODELS))
RESET_X = $(SIM_ENV) python3 checks/reset_x.py $(addprefix --model ,$(SIM_MODELS))

.PHONY: check-scan-shift check-scan-shift-fixture check-reset-x check-reset-x-fixture

check-scan-shift: $(BUILD)/detail/$(TOP).odb
	$(SCAN_SHIFT) --work $(CHECKS)/scan_shift $(SCAN_NETLIST)

# the scan check must refuse two chains crossed over
check-scan-shift-fixture: $(BUILD)/detail/$(TOP).odb
	python3 checks/scan_shift_break.py $(SCAN_NETLIST) $(CHECKS)/scan_shift_bad/$(TOP).v
	@if $(SCAN_SHIFT) --work $(CHECKS)/scan_shift_bad $(CHECKS)/scan_shift_bad/$(TOP).v \
	    > $(CHECKS)/scan_shift_bad/check.log 2>&1; then \
	    echo "scan shift check passed crossed chains"; exit 1; fi
	@grep -q '^SCAN SHIFT FAIL' $(CHECKS)/scan_shift_bad/check.log && \
	    grep -q '^fail: chain 0 holds .* on core_clk, not reg_clk' $(CHECKS)/scan_shift_bad/check.log || \
	    (tail $(CHECKS)/scan_shift_bad/check.log; exit 1)
	@grep '^fail:\|^SCAN' $(CHECKS)/scan_shift_bad/check.log
	@echo "scan shift check refused the crossed chains, as it should"

check-reset-x: $(BUILD)/synth/$(TOP).v
	$(RESET_X) --label rtl --work $(CHECKS)/reset_x/rtl $(RTL_FILES)
	$(RESET_X) --label "synthesized netlist" --work $(CHECKS)/reset_x/synth --netlist $(BUILD)/synth/$(TOP).v

.PHONY: check-reset-x-eco
check-reset-x-eco: $(ECO_FLOW)/synth/$(TOP).v
	$(RESET_X) --label "ECO rtl" --work $(CHECKS)/reset_x/eco_rtl \
	    $$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SOURCE)/ab/design.json"))["files"]))')
	$(RESET_X) --label "ECO synthesized netlist" --work $(CHECKS)/reset_x/eco_synth --netlist $<

# the reset check must refuse an RTL copy in which read_valid has no reset
check-reset-x-fixture:
	bash checks/reset_x_break.sh rtl/slsc_reg_if.sv $(CHECKS)/reset_x_bad
	@if $(RESET_X) --label "rtl without the reset of read_valid" --work $(CHECKS)/reset_x_bad \
	    $(filter-out rtl/slsc_reg_if.sv,$(RTL_FILES)) $(CHECKS)/reset_x_bad/slsc_reg_if.sv \
	    > $(CHECKS)/reset_x_bad/check.log 2>&1; then \
	    echo "reset check passed an RTL copy without the reset of read_valid"; exit 1; fi
	@grep -q '^RESET X FAIL' $(CHECKS)/reset_x_bad/check.log && \
	    grep -q '^unknown: s_axil_rvalid' $(CHECKS)/reset_x_bad/check.log || \
	    (tail $(CHECKS)/reset_x_bad/check.log; exit 1)
	@cat $(CHECKS)/reset_x_bad/check.log
	@echo "reset check refused the missing reset, as it should"

# bound checkers of the lanes and the pair buffer, on every bench run
ASSERTIONS = $(SIM_ENV) SIM_ASSERT_FAIL='$(SIM_ASSERT_FAIL)' SIM_ERROR='$(SIM_ERROR)' \
             python3 checks/assertions.py --checkers tb/slsc_assertions.sv $(addprefix --model ,$(SIM_MODELS))

.PHONY: check-assertions check-assertions-fixture

# on the base's RTL with ECO F, which the bench's checks of the stream
# ports ask for
BASE_F_DESIGN := $(ECO_SOURCE)/f/design.json
BASE_F_RTL_FILES := $(addprefix $(ECO_SOURCE)/f/,$(RTL_FILES))

check-assertions: eco-source
	$(ASSERTIONS) --design $(BASE_F_DESIGN) --work $(CHECKS)/assertions $(BASE_F_RTL_FILES)

# the checkers must catch both survivors of the mutation check
# mutant, a run it must fail, the checker's message and instance
define assertions_mutant
	@rm -rf $(CHECKS)/assertions_bad/$(1)
	python3 checks/assertions_break.py $(1) $(CHECKS)/assertions_bad/$(1) $(BASE_F_RTL_FILES)
	@if $(ASSERTIONS) --design $(BASE_F_DESIGN) --work $(CHECKS)/assertions_bad/$(1)/runs \
	    $(addprefix $(CHECKS)/assertions_bad/$(1)/,$(notdir $(BASE_F_RTL_FILES))) > $(CHECKS)/assertions_bad/$(1)/check.log 2>&1; then \
	    echo "assertion check passed the mutant $(1)"; exit 1; fi
	@grep -q '^ASSERTIONS FAIL' $(CHECKS)/assertions_bad/$(1)/check.log && \
	    grep -q '^fail $(2),' $(CHECKS)/assertions_bad/$(1)/check.log && \
	    grep -q '$(3).*$(4)' $(CHECKS)/assertions_bad/$(1)/check.log || \
	    (tail -20 $(CHECKS)/assertions_bad/$(1)/check.log; exit 1)
	@grep -v '^    ' $(CHECKS)/assertions_bad/$(1)/check.log
	@grep -m 1 '$(3).*$(4)' $(CHECKS)/assertions_bad/$(1)/check.log
endef

check-assertions-fixture: eco-source
	$(call assertions_mutant,select_active,test=core_reset,bank read without a scheduled step,slsc_tb\.dut\.g_lane\[0\]\.u_lane\.u_lane_checks)
	$(call assertions_mutant,delay_valid,test=workload,lag pairs 100000 where the row.s steps give 000000,slsc_tb\.dut\.u_pair_buffer\.u_pair_buffer_checks)
	@echo "assertion checkers caught both mutants, as they should"

# ECO D's switch case on copies of its RTL whose pixel unit takes clamp from
# the register file, the scheduler's row register or the pair buffer's tag
# The bench must pass on the ECO D RTL and fail on each copy with a pixel of
# the wrong value, so that a copy that does not build counts as a miss.
BENCH_CASE = $(SIM_ENV) SIM_ASSERT_FAIL='$(SIM_ASSERT_FAIL)' SIM_ERROR='$(SIM_ERROR)' \
             python3 checks/bench_case.py $(addprefix --model ,$(SIM_MODELS))
CLAMP_STAGING := $(CHECKS)/clamp_staging
CLAMP_COPIES := register scheduler tag

.PHONY: check-clamp-staging-fixture

check-clamp-staging-fixture: eco-source
	rm -rf $(CLAMP_STAGING) && mkdir -p $(CLAMP_STAGING)
	$(BENCH_CASE) --design $(ECO_SOURCE)/abcd/design.json --test lines --work $(CLAMP_STAGING)/abcd
	python3 eco/d_staging_break.py $(ECO_SOURCE)/abcd $(CLAMP_STAGING) $(CLAMP_COPIES)
	@for copy in $(CLAMP_COPIES); do \
	    log=$(CLAMP_STAGING)/$$copy/check.log; \
	    if $(BENCH_CASE) --design $(CLAMP_STAGING)/$$copy/design.json --test lines \
	        --work $(CLAMP_STAGING)/$$copy/runs > $$log 2>&1; then \
	        cat $$log; echo "clamp staging: the lines case passed the copy that takes clamp from the $$copy"; exit 1; fi; \
	    if ! grep -q '^BENCH CASE FAIL' $$log || ! grep -q 'ERROR cycle [0-9]*: pixel [0-9]* is ' $$log; then \
	        tail -20 $$log; echo "clamp staging: the copy with clamp from the $$copy failed for another reason"; exit 1; fi; \
	    echo "$$copy:"; grep -v '^    ' $$log; grep -m 1 'ERROR cycle [0-9]*: pixel [0-9]* is ' $$log; \
	done
	@echo "the lines case refused all three copies, as it should"

# what CI runs, one check at a time
FUNCTION_CHECKS := lock,design,bench,mutants,coverage
CHECKS_CI := check-function check-function-eco check-function-eco-c check-function-compact check-function-compact-d \
             check-function-sp check-cases ci-flow ci-early-g160 ci-early-compact check-scan-shift check-scan-shift-fixture \
             check-reset-x check-reset-x-fixture check-assertions check-assertions-fixture check-clamp-staging-fixture \
             check-sp-assertions check-sp-assertions-fixture ci-flow-sp ci-early-sp ci-flow-sp-small

.PHONY: check check-function check-function-eco check-function-eco-c check-function-compact \
        check-function-compact-d check-cases

check:
	@bash checks/run_checks.sh $(CHECKS_CI)

check-function: eco-source
	signoff run signoff/$(TOP).toml --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff-function

check-function-eco: eco-source
	signoff run signoff/$(TOP)_eco.toml --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff-function-eco

check-function-eco-c: eco-source
	signoff run signoff/$(TOP)_160c.toml --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff-function-eco-c

# the derivative runs ECO C's RTL, whose mutants and coverage the line above
# judges, so its lock, design and bench alone
check-function-compact: eco-source
	signoff run signoff/$(TOP)_compact.toml --only lock,design,bench --out $(BUILD)/signoff-function-compact

# ECO D on the derivative: the ECO D RTL's own mutants and coverage
check-function-compact-d: eco-source
	signoff run signoff/$(TOP)_compact_d.toml --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff-function-compact-d

# the committed cases of every revision are what the model generates now
check-cases:
	rm -rf $(CHECKS)/cases && mkdir -p $(CHECKS)/cases && cp -r model tests $(CHECKS)/cases/
	rm -f $(CHECKS)/cases/tests/cases/*.txt $(CHECKS)/cases/tests/cases/eco/*.txt $(CHECKS)/cases/tests/cases/eco_c/*.txt \
	      $(CHECKS)/cases/tests/cases/eco_d/*.txt $(CHECKS)/cases/tests/cases/sp/*.txt $(CHECKS)/cases/tests/cases/sp_f/*.txt
	cd $(CHECKS)/cases && python3 model/gen_cases.py > /dev/null
	cd $(CHECKS)/cases && python3 model/gen_cases.py --revision eco > /dev/null
	cd $(CHECKS)/cases && python3 model/gen_cases.py --revision eco_c > /dev/null
	cd $(CHECKS)/cases && python3 model/gen_cases.py --revision eco_d > /dev/null
	cd $(CHECKS)/cases && python3 model/gen_cases.py --revision sp > /dev/null
	cd $(CHECKS)/cases && python3 model/gen_cases.py --revision sp_f > /dev/null
	diff -r tests/cases $(CHECKS)/cases/tests/cases

# hand-off views of the routed block for the chip, one folder for each revision
# A revision's views are built from its routed database as it stands and never
# start its layout, because the ECO's database is built by its own scripts.
# Each corner gets a session of its own for its SPEF and timing view, with
# only that corner's libraries loaded.
HANDOFF := build/handoff
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_INPUTS := flow/handoff.tcl flow/spef_scale.py constraints/func.sdc constraints/margins.sdc $(COMMON)
HANDOFF_SOURCE_base := $(ECO_F)/base/eco
HANDOFF_SOURCE_eco := $(ECO_F)/eco/eco

.PHONY: handoff handoff-base handoff-eco views check-sdc-fixture

# revision, folder of its routed database and GDS, and the environment and
# settings of its grade
define handoff_views
HANDOFF_TIMING_$(1) := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(TOP)_$(corner).lib)

$(HANDOFF)/$(1)/inputs.md5: $(2)/$(TOP).gds FORCE
	@for file in $(2)/$(TOP).odb $(2)/$(TOP).gds; do test -s $$$$file || \
	    { echo "handoff-$(1): $$$$file does not exist, so the $(1) revision has no views yet"; exit 1; }; done
	@mkdir -p $$(@D)
	@md5sum $(2)/$(TOP).odb $(2)/$(TOP).gds $(HANDOFF_INPUTS) $(4) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "handoff-$(1): inputs changed"; fi

$(HANDOFF)/$(1)/$(TOP).lef $(HANDOFF)/$(1)/$(TOP).v $(HANDOFF)/$(1)/$(TOP).sdc &: $(HANDOFF)/$(1)/inputs.md5
	$(3) STAGE_IN=$(2)/$(TOP).odb STAGE_OUT=$(HANDOFF)/$(1) \
	$(PNR_RUN) flow/handoff.tcl > $(HANDOFF)/$(1)/log.txt 2>&1 || (grep -v '^read' $(HANDOFF)/$(1)/log.txt | tail -20; exit 1)
	python3 checks/sdc_alone.py $(HANDOFF)/$(1)/$(TOP).sdc

$(HANDOFF)/$(1)/$(TOP)_%.lib $(HANDOFF)/$(1)/$(TOP)_%.spef: $(HANDOFF)/$(1)/inputs.md5
	$(3) STAGE_IN=$(2)/$(TOP).odb STAGE_OUT=$(HANDOFF)/$(1) HANDOFF_CORNER=$$* \
	$(PNR_RUN) flow/handoff.tcl > $(HANDOFF)/$(1)/$$*.log 2>&1 || (grep -v '^read' $(HANDOFF)/$(1)/$$*.log | tail -20; exit 1)

$(HANDOFF)/$(1)/$(TOP).gds: $(HANDOFF)/$(1)/inputs.md5
	cp $(2)/$(TOP).gds $$@

handoff-$(1): $(addprefix $(HANDOFF)/$(1)/$(TOP),.lef .v .sdc .gds) $$(HANDOFF_TIMING_$(1)) $$(HANDOFF_TIMING_$(1):.lib=.spef)
	@for view in $$^; do test -s $$$$view || { echo "$$$$view is empty"; exit 1; }; done
	@python3 flow/views_summary.py m_pix_tvalid $$(HANDOFF_TIMING_$(1)) | tee $(HANDOFF)/$(1)/summary.txt

# The committed timing views start at the library group, without the
# writer's stamp above it.
views/$(1)/$(TOP)_%.lib: $(HANDOFF)/$(1)/$(TOP)_%.lib
	@mkdir -p $$(@D)
	sed -n '/^library (/,$$$$p' $$< > $$@
endef

$(eval $(call handoff_views,base,$(HANDOFF_SOURCE_base)))
$(eval $(call handoff_views,eco,$(HANDOFF_SOURCE_eco)))

handoff: handoff-base handoff-eco

views: $(foreach revision,base eco g160 g160c compact compact_d sp sp_small eco_e g160e,$(foreach corner,$(HANDOFF_CORNERS),views/$(revision)/$(TOP)_$(corner).lib))

# committed timing views of a git revision against those in the tree, by
# clock insertion and worst port arc
# The default is release 1.2's commit. The views in the tree are read as
# they stand, without the rules that rebuild them, since those lead back to
# the layouts.
VIEWS_BEFORE ?= e9ac910
VIEWS_REVISIONS ?= base eco g160 g160c
VIEWS_COMPARE := build/views-compare

.PHONY: views-compare
views-compare:
	@rm -rf $(VIEWS_COMPARE) && mkdir -p $(VIEWS_COMPARE)
	@for revision in $(VIEWS_REVISIONS); do \
	    mkdir -p $(VIEWS_COMPARE)/$$revision; \
	    for corner in $(HANDOFF_CORNERS); do \
	        git show $(VIEWS_BEFORE):views/$$revision/$(TOP)_$$corner.lib > $(VIEWS_COMPARE)/$$revision/$(TOP)_$$corner.lib || exit 1; \
	    done; \
	    python3 flow/views_compare.py --label $$revision \
	        --old $(foreach corner,$(HANDOFF_CORNERS),$(VIEWS_COMPARE)/$$revision/$(TOP)_$(corner).lib) \
	        --new $(foreach corner,$(HANDOFF_CORNERS),views/$$revision/$(TOP)_$(corner).lib) || exit 1; \
	done | tee $(VIEWS_COMPARE)/compare.txt

# the SDC check must refuse a hand-off SDC that sources a file
check-sdc-fixture: $(HANDOFF)/base/$(TOP).sdc
	@mkdir -p $(CHECKS)/sdc_bad
	@{ cat $<; echo 'source /opt/signoff/sdc.tcl'; } > $(CHECKS)/sdc_bad/$(TOP).sdc
	@if python3 checks/sdc_alone.py $(CHECKS)/sdc_bad/$(TOP).sdc > $(CHECKS)/sdc_bad/check.log 2>&1; then \
	    echo "SDC check passed an SDC that sources a file"; exit 1; fi
	@grep -q '^SDC CHECK FAIL' $(CHECKS)/sdc_bad/check.log && \
	    grep -q '^fail: .* sources a file: source /opt/signoff/sdc.tcl' $(CHECKS)/sdc_bad/check.log || \
	    (tail $(CHECKS)/sdc_bad/check.log; exit 1)
	@cat $(CHECKS)/sdc_bad/check.log
	@echo "SDC check refused the sourced file, as it should"

# pin order of the routed layout, committed as doc/pin_order.rst
PIN_ORDER_DEF := $(HANDOFF_SOURCE_base)/$(TOP).def
PIN_ORDER := $(CHECKS)/pin_order

.PHONY: pin-order check-pin-order check-pin-order-fixture

pin-order:
	python3 flow/pin_order.py $(PIN_ORDER_DEF) doc/pin_order.rst

# the committed order against the routed layout and the abstract of each revision
check-pin-order: $(HANDOFF)/base/$(TOP).lef $(HANDOFF)/eco/$(TOP).lef
	@mkdir -p $(PIN_ORDER)
	python3 flow/pin_order.py $(PIN_ORDER_DEF) $(PIN_ORDER)/pin_order.rst
	python3 checks/pin_order.py doc/pin_order.rst --layout $(PIN_ORDER)/pin_order.rst \
	    --lef base=$(HANDOFF)/base/$(TOP).lef --lef eco=$(HANDOFF)/eco/$(TOP).lef

# the check must refuse an abstract with one pin moved
check-pin-order-fixture: $(HANDOFF)/base/$(TOP).lef
	python3 checks/pin_order_break.py $< $(PIN_ORDER)/bad/$(TOP).lef
	@if python3 checks/pin_order.py doc/pin_order.rst --lef moved=$(PIN_ORDER)/bad/$(TOP).lef \
	    > $(PIN_ORDER)/bad/check.log 2>&1; then \
	    echo "pin order check passed a moved pin"; exit 1; fi
	@grep -q '^PIN ORDER CHECK FAIL: 1 failed$$' $(PIN_ORDER)/bad/check.log && \
	    grep -q '^fail: moved: s_chan_tdata\[3\] ' $(PIN_ORDER)/bad/check.log || \
	    (tail $(PIN_ORDER)/bad/check.log; exit 1)
	@grep '^fail:\|^PIN' $(PIN_ORDER)/bad/check.log
	@echo "pin order check refused the moved pin, as it should"

# the whole sign-off of both revisions, the speed grade, ECO C, the
# area-reduced derivative and ECO D on it, the low-power derivative, and
# the project's own checks of each
# The derivatives come last, so that the released configurations are judged
# whatever their layouts do.
# The hand-off views come first, since sign-off holds the committed timing
# views to them.
.PHONY: signoff signoff-checks-base signoff-checks-eco
signoff:
	@for line in $(ECO_F_LINES); do $(MAKE) --no-print-directory eco-f-signoff-$$line || exit 1; done

signoff-checks-base:
	$(MAKE) --no-print-directory check-scan-shift SCAN_NETLIST=$(BUILD)/final/$(TOP).v
	$(MAKE) --no-print-directory check-reset-x check-clocks check-clocks-fixture
	$(MAKE) --no-print-directory check-floorplan FLOORPLAN_STAGE=final
	$(MAKE) --no-print-directory equiv EQUIV_STAGE=final

signoff-checks-eco:
	$(MAKE) --no-print-directory eco-compare eco-equiv eco-scan-shift eco-nets-fixture
	$(MAKE) --no-print-directory check-reset-x-eco check-clocks-eco check-floorplan-eco
	$(MAKE) --no-print-directory check-pin-order check-pin-order-fixture check-sdc-fixture

# clock trees of the routed block
# Each corner is timed in a session of its own with only its libraries and
# its own extraction. The check then runs once more without a corner to give
# the verdict on both, and a corner that stopped counts as failed.
CLOCKS := $(CHECKS)/clocks
define clock_corners
for corner in slow fast; do \
    CHECK_DB=$(1) CHECK_CORNER=$$corner CHECK_WORK=$(2) $(PNR_RUN) checks/clock_check.tcl > $(2)/$$corner.log 2>&1 \
    || echo "the check stopped at the $$corner corner, see $(2)/$$corner.log"; \
done
endef

.PHONY: check-clocks check-clocks-fixture

check-clocks: $(BUILD)/final/$(TOP).odb
	@rm -rf $(CLOCKS)/final && mkdir -p $(CLOCKS)/final
	@$(call clock_corners,$<,$(CLOCKS)/final)
	@CHECK_WORK=$(CLOCKS)/final $(PNR_RUN) checks/clock_check.tcl

.PHONY: check-clocks-eco
check-clocks-eco: $(ECO_FLOW)/ab/$(TOP).odb
	@rm -rf $(CLOCKS)/eco && mkdir -p $(CLOCKS)/eco
	@$(call clock_corners,$<,$(CLOCKS)/eco)
	@CHECK_WORK=$(CLOCKS)/eco $(PNR_RUN) checks/clock_check.tcl

# the check must refuse a copy with two delay cells at the root of reg_clk
check-clocks-fixture: $(BUILD)/final/$(TOP).odb
	@rm -rf $(CLOCKS)/bad && mkdir -p $(CLOCKS)/bad
	@STAGE_IN=$< STAGE_OUT=$(CLOCKS)/bad $(PNR_RUN) checks/clock_break.tcl > $(CLOCKS)/bad/break.log 2>&1 || \
	    (grep -v '^read' $(CLOCKS)/bad/break.log | tail -20; exit 1)
	@$(call clock_corners,$(CLOCKS)/bad/$(TOP).odb,$(CLOCKS)/bad)
	@if CHECK_WORK=$(CLOCKS)/bad $(PNR_RUN) checks/clock_check.tcl > $(CLOCKS)/bad/check.log 2>&1; then \
	    echo "clock check passed a delayed reg_clk"; exit 1; fi
	@grep -q '^CLOCK CHECK FAIL: 2 failed$$' $(CLOCKS)/bad/check.log && \
	    grep -q '^fail: slow reg_clk mean insertion delay +' $(CLOCKS)/bad/check.log && \
	    grep -q '^fail: fast reg_clk mean insertion delay +' $(CLOCKS)/bad/check.log || \
	    (tail $(CLOCKS)/bad/check.log; exit 1)
	@grep '^fail:\|^CLOCK' $(CLOCKS)/bad/check.log
	@echo "clock check refused the delayed reg_clk, as it should"

# the lag units' reserves on the routed block, slow corner
.PHONY: report-routed
report-routed: $(BUILD)/final/$(TOP).odb
	mkdir -p $(BUILD)/routed_report
	STAGE_IN=$< STAGE_OUT=$(BUILD)/routed_report STAGE_SPEF=$(BUILD)/final/$(TOP).spef \
	$(PNR_RUN) flow/report_routed.tcl > $(BUILD)/routed_report/log.txt 2>&1 || (tail -20 $(BUILD)/routed_report/log.txt; exit 1)
	STAGE_IN=$< STAGE_OUT=$(BUILD)/routed_report \
	$(PNR_RUN) flow/report_hold.tcl > $(BUILD)/routed_report/hold.log 2>&1 || (tail -20 $(BUILD)/routed_report/hold.log; exit 1)
	@cat $(BUILD)/routed_report/lag_stages.txt $(BUILD)/routed_report/memory_reads.txt $(BUILD)/routed_report/hold_fast.txt

# spare gates of a routed layout that carries them, listed in doc/spare_cells.rst
SPARES := $(CHECKS)/spares
SPARES_LEFS := $(addprefix --lef ,$(LEFS))

.PHONY: spare-list check-spares check-spares-fixture

spare-list: $(BUILD)/final/$(TOP).odb
	python3 flow/spare_list.py $(BUILD)/final/$(TOP).def doc/spare_cells.rst $(SPARES_LEFS)

check-spares: $(BUILD)/final/$(TOP).odb
	python3 checks/spares_check.py $(BUILD)/final/$(TOP).def $(SPARES_LEFS)

# the check must refuse a layout with one spare gone and one output joined
check-spares-fixture: $(BUILD)/final/$(TOP).odb
	python3 checks/spares_break.py $(BUILD)/final/$(TOP).def $(SPARES)/bad/$(TOP).def
	@if python3 checks/spares_check.py $(SPARES)/bad/$(TOP).def $(SPARES_LEFS) \
	    > $(SPARES)/bad/check.log 2>&1; then \
	    echo "spares check passed a bad layout"; exit 1; fi
	@grep -q '^SPARES CHECK FAIL: 3 failed$$' $(SPARES)/bad/check.log && \
	    grep -q '^fail: group g00 holds 0 nand of 1$$' $(SPARES)/bad/check.log && \
	    grep -q '^fail: spare_g01_inv0/Y is connected to ' $(SPARES)/bad/check.log || \
	    (tail $(SPARES)/bad/check.log; exit 1)
	@grep '^fail:\|^SPARES' $(SPARES)/bad/check.log
	@echo "spares check refused the bad layout, as it should"

# spare groups of the derivative, whose flops are on the chains, listed in
# doc/spare_cells_compact.rst with the align stages' nearest spares and slack
SPARE_DEF ?= $(BUILD)/final/$(TOP).def
SPARE_SLACKS ?= $(BUILD)/routed_report/lag_stages.txt
SPARES_STITCHED := $(SPARES_LEFS) --stitched --settings flow/settings/spares_compact.tcl

.PHONY: spare-list-compact check-spares-compact check-spares-compact-fixture

spare-list-compact:
	@test -f $(SPARE_DEF) || (echo "no layout $(SPARE_DEF)"; exit 1)
	@test -f $(SPARE_SLACKS) || (echo "no lag-stage slacks $(SPARE_SLACKS), see make report-routed"; exit 1)
	python3 flow/spare_list.py $(SPARE_DEF) doc/spare_cells_compact.rst $(SPARES_STITCHED) --slacks $(SPARE_SLACKS) \
	    --title "Spare cells of the area-reduced derivative"

check-spares-compact:
	python3 checks/spares_check.py $(SPARE_DEF) $(SPARES_STITCHED)

# the check must refuse a tie net with a ninth load and a spare flop that ends its chain
check-spares-compact-fixture:
	python3 checks/spares_break.py --stitched $(SPARE_DEF) $(SPARES)/stitched_bad/$(TOP).def
	@if python3 checks/spares_check.py $(SPARES)/stitched_bad/$(TOP).def $(SPARES_STITCHED) \
	    > $(SPARES)/stitched_bad/check.log 2>&1; then \
	    echo "spares check passed a bad layout of the derivative"; exit 1; fi
	@grep -q '^SPARES CHECK FAIL: 2 failed$$' $(SPARES)/stitched_bad/check.log && \
	    grep -q '^fail: spare_g00_tie1/L_LO drives 9 pins, over the fanout limit of 8$$' $(SPARES)/stitched_bad/check.log && \
	    grep -q '^fail: spare_g01_flop1 ends a scan chain, its Q reaches scan_out_gate[0-9]* and scan_out\[[0-9]*\]$$' \
	        $(SPARES)/stitched_bad/check.log || \
	    (tail $(SPARES)/stitched_bad/check.log; exit 1)
	@grep '^fail:\|^SPARES' $(SPARES)/stitched_bad/check.log
	@echo "spares check refused the bad layout of the derivative, as it should"

# checks of a metal-only change on the routed grade: the spares that it used,
# the layers and power grid that it must leave alone, and a splice through a
# spare mux that the scan check must follow or refuse
ECO_BEFORE ?= build/g160/flow/final/$(TOP)
ECO_AFTER ?= build/g160c/eco/$(TOP)
ECO_USED ?= build/g160c/eco/used.txt
ECO_LAYERS := Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4
LAYERS := $(CHECKS)/gds_layers
GRID := $(CHECKS)/grid
SPLICE := $(CHECKS)/scan_splice

.PHONY: spare-list-eco-c check-spares-used check-spares-used-fixture check-gds-layers check-gds-layers-fixture \
        check-grid check-grid-fixture check-scan-splice-fixture

spare-list-eco-c:
	python3 flow/spare_list.py $(ECO_AFTER).def doc/spare_cells_eco_c.rst $(SPARES_LEFS) --used $(ECO_USED) \
	    --title "Spare cells after ECO C"

check-spares-used:
	python3 checks/spares_check.py $(ECO_AFTER).def $(SPARES_LEFS) --used $(ECO_USED)

# the check must refuse a used spare still tied off, and pass once it is off the list
check-spares-used-fixture:
	python3 checks/spares_break.py $(BUILD)/final/$(TOP).def $(SPARES)/used/$(TOP).def --eco $(SPARES)/used/used.txt
	@if python3 checks/spares_check.py $(SPARES)/used/$(TOP).def $(SPARES_LEFS) --used $(SPARES)/used/used.txt \
	    > $(SPARES)/used/check.log 2>&1; then \
	    echo "spares check passed a used spare still tied off"; exit 1; fi
	@grep -q '^fail: spare_g03_nand0 is on the used list, but is still tied off in group g03$$' $(SPARES)/used/check.log || \
	    (tail $(SPARES)/used/check.log; exit 1)
	@grep '^fail:\|^SPARES' $(SPARES)/used/check.log
	grep -v spare_g03_nand0 $(SPARES)/used/used.txt > $(SPARES)/used/used_good.txt
	python3 checks/spares_check.py $(SPARES)/used/$(TOP).def $(SPARES_LEFS) --used $(SPARES)/used/used_good.txt \
	    > $(SPARES)/used/good.log 2>&1 || (tail $(SPARES)/used/good.log; exit 1)
	@grep '^used\|^SPARES' $(SPARES)/used/good.log
	@echo "spares check refused the used spare still tied off, as it should"

check-gds-layers:
	$(PYTHON_EXE) checks/gds_layers.py $(ECO_BEFORE).gds $(ECO_AFTER).gds --allow $(ECO_LAYERS)

# the layer check must pass a Metal2 box and refuse a widened gate or a moved cell
check-gds-layers-fixture:
	@mkdir -p $(LAYERS)
	$(PYTHON_EXE) checks/gds_layers_break.py $(ECO_BEFORE).gds $(LAYERS)/metal.gds --change metal
	$(PYTHON_EXE) checks/gds_layers.py $(ECO_BEFORE).gds $(LAYERS)/metal.gds --allow $(ECO_LAYERS)
	$(PYTHON_EXE) checks/gds_layers_break.py $(ECO_BEFORE).gds $(LAYERS)/poly.gds --change poly
	$(PYTHON_EXE) checks/gds_layers_break.py $(ECO_BEFORE).gds $(LAYERS)/move.gds --change move
	@if $(PYTHON_EXE) checks/gds_layers.py $(ECO_BEFORE).gds $(LAYERS)/poly.gds --allow $(ECO_LAYERS) \
	    > $(LAYERS)/poly.log 2>&1; then echo "layer check passed a widened gate"; exit 1; fi
	@if $(PYTHON_EXE) checks/gds_layers.py $(ECO_BEFORE).gds $(LAYERS)/move.gds --allow $(ECO_LAYERS) \
	    > $(LAYERS)/move.log 2>&1; then echo "layer check passed a moved cell"; exit 1; fi
	@grep -q '^GDS LAYERS FAIL: not allowed to differ: GatPoly.drawing,' $(LAYERS)/poly.log && \
	    grep -q '^fail: sg13g2_.* is only in the second layout' $(LAYERS)/move.log || \
	    (tail $(LAYERS)/poly.log $(LAYERS)/move.log; exit 1)
	@grep -h '^fail:\|^GDS' $(LAYERS)/poly.log $(LAYERS)/move.log
	@echo "layer check refused the widened gate and the moved cell, as it should"

check-grid:
	python3 checks/grid_unchanged.py $(ECO_BEFORE).def $(ECO_AFTER).def

# the grid check must refuse a TopMetal1 strap moved by 1 um
check-grid-fixture:
	python3 checks/grid_unchanged_break.py $(ECO_BEFORE).def $(GRID)/bad/$(TOP).def
	@if python3 checks/grid_unchanged.py $(ECO_BEFORE).def $(GRID)/bad/$(TOP).def > $(GRID)/bad/check.log 2>&1; then \
	    echo "grid check passed a moved strap"; exit 1; fi
	@grep -q '^fail: VDD TopMetal1 .* is only in the second layout$$' $(GRID)/bad/check.log || \
	    (tail $(GRID)/bad/check.log; exit 1)
	@grep '^fail:\|^GRID' $(GRID)/bad/check.log
	@echo "grid check refused the moved strap, as it should"

# the scan check must follow a logged splice through a spare mux on scan_en,
# and refuse one whose mux selects on test_mode
check-scan-splice-fixture:
	python3 checks/scan_shift_break.py --splice good $(SCAN_NETLIST) $(SPLICE)/good/$(TOP).v
	$(SCAN_SHIFT) --record $(SPLICE)/good/splice.txt --work $(SPLICE)/good $(SPLICE)/good/$(TOP).v
	python3 checks/scan_shift_break.py --splice select $(SCAN_NETLIST) $(SPLICE)/bad/$(TOP).v
	@if $(SCAN_SHIFT) --record $(SPLICE)/bad/splice.txt --work $(SPLICE)/bad $(SPLICE)/bad/$(TOP).v \
	    > $(SPLICE)/bad/check.log 2>&1; then \
	    echo "scan shift check passed a splice whose mux selects on test_mode"; exit 1; fi
	@grep -q '^fail: chain 0: spare_g00_mux0 before spare_g00_flop0 selects on test_mode, not on scan_en$$' \
	    $(SPLICE)/bad/check.log || (tail $(SPLICE)/bad/check.log; exit 1)
	@grep '^fail:\|^SCAN' $(SPLICE)/bad/check.log
	@echo "scan shift check refused the splice through a mux off scan_en, as it should"

# the scan enable's tree in shift mode, each corner in a session of its own,
# on the routed base and sign-off's extraction of it
SCAN_ENABLE_DB ?= $(BUILD)/final/$(TOP).odb
SCAN_ENABLE_OUT ?= $(BUILD)/scan_enable
SCAN_ENABLE_SPEFS ?= $(BUILD)/signoff
SCAN_ENABLE_CORNERS ?= slow typ fast
SCAN_ENABLE_SPEF_slow = $(SCAN_ENABLE_SPEFS)/parasitics/slow_1p08V_125C.spef
SCAN_ENABLE_SPEF_typ = $(SCAN_ENABLE_SPEFS)/parasitics/typ_1p20V_25C.spef
SCAN_ENABLE_SPEF_fast = $(SCAN_ENABLE_SPEFS)/parasitics/fast_1p32V_m40C.spef

.PHONY: report-scan-enable
report-scan-enable: $(foreach corner,$(SCAN_ENABLE_CORNERS),$(SCAN_ENABLE_OUT)/scan_enable_$(corner).txt)

$(SCAN_ENABLE_OUT)/scan_enable_%.txt: $(SCAN_ENABLE_DB) flow/report_scan_enable.tcl constraints/shift.sdc constraints/margins.sdc FORCE
	@mkdir -p $(@D)
	STAGE_IN=$(SCAN_ENABLE_DB) STAGE_OUT=$(@D) CORNER=$* SPEF=$(SCAN_ENABLE_SPEF_$*) \
	$(PNR_RUN) flow/report_scan_enable.tcl > $(@D)/$*.log 2>&1 || (tail -5 $(@D)/$*.log; exit 1)
	@grep -E '^(sinks|insertion|setup slack|hold slack|slew limits)' $@

# the kit's full DRC deck, extra and density rules included, outside sign-off and CI
# The deck exits 1 when it finds markers; the summary lists them by rule.
DRC_RUN := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
define drc_full
.PHONY: drc-full-$(1)
drc-full-$(1): $(2)
	rm -rf $(BUILD)/drc_full/$(1) && mkdir -p $(BUILD)/drc_full/$(1)
	$(PYTHON_EXE) $(DRC_RUN) --path=$(2) --topcell=$(TOP) --run_dir=$(BUILD)/drc_full/$(1) --mp=$(THREADS) \
	    > $(BUILD)/drc_full/$(1)/log.txt 2>&1 || grep -q 'Violated rules are' $(BUILD)/drc_full/$(1)/log.txt || \
	    (tail -20 $(BUILD)/drc_full/$(1)/log.txt; exit 1)
	python3 checks/drc_summary.py $(BUILD)/drc_full/$(1) | tee $(BUILD)/drc_full/$(1)/summary.txt
endef
$(eval $(call drc_full,base,$(BUILD)/final/$(TOP).gds))
$(eval $(call drc_full,eco,build/eco/flow/ab/$(TOP).gds))
$(eval $(call drc_full,g160,build/g160/flow/final/$(TOP).gds))
$(eval $(call drc_full,g160c,build/g160c/eco/$(TOP).gds))

include eco/layout.mk
include speed/g160.mk
include speed/g160c.mk
include speed/compact.mk
include speed/compact_d.mk
include speed/sp.mk
include eco/sp_function.mk
include eco/sp_power.mk
include speed/sp_small.mk
include eco/eco_e.mk
include eco/eco_f.mk
