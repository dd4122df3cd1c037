# ECO F: the core reset taken in on core_clk edges, on the routed layout of
# every configuration
# Each line's stage reads its configuration's routed database as the
# configuration's own targets build it (the start) and writes
# $(ECO_F)/LINE/eco. Its RTL (the revision with eco/f_reset.patch, or
# eco/f_reset_d.patch on the ECO D revisions) is synthesized as the
# configuration's own for sign-off, and the line's own checks run on the
# changed layout.
ECO_F_LINES := base eco g160 g160c compact compact_d sp sp_small eco_e g160e
ECO_F_SCRIPTS := eco/eco_f.tcl eco/spares.tcl $(ECO_SCRIPTS)

# the target that builds each start, and the start's database
ECO_F_BUILD_base := gds
ECO_F_BUILD_eco := eco-ab
ECO_F_BUILD_g160 := g160-layout
ECO_F_BUILD_g160c := g160c-eco
ECO_F_BUILD_compact := compact-layout
ECO_F_BUILD_compact_d := compact-d-eco
ECO_F_BUILD_sp := sp-layout
ECO_F_BUILD_sp_small := sp-small-layout
ECO_F_BUILD_eco_e := eco-e
ECO_F_BUILD_g160e := g160e-eco
ECO_F_START_base := build/flow/final/$(TOP)
ECO_F_START_eco := $(ECO_FLOW)/ab/$(TOP)
ECO_F_START_g160 := $(G160_FLOW)/final/$(TOP)
ECO_F_START_g160c := $(G160C_ECO)/$(TOP)
ECO_F_START_compact := $(COMPACT_FLOW)/final/$(TOP)
ECO_F_START_compact_d := $(COMPACT_D_ECO)/$(TOP)
ECO_F_START_sp := $(SP_FLOW)/final/$(TOP)
ECO_F_START_sp_small := $(SP_SMALL_FLOW)/final/$(TOP)
ECO_F_START_eco_e := $(ECO_E_ECO)/$(TOP)
ECO_F_START_g160e := $(G160E_ECO)/$(TOP)

# each line's grade: the make that knows its memories and settings, its
# environment and its settings files
ECO_F_MAKE_base = $(MAKE) --no-print-directory
ECO_F_MAKE_eco = $(ECO_F_MAKE_base)
ECO_F_MAKE_eco_e = $(ECO_F_MAKE_base)
ECO_F_MAKE_g160 = $(G160_MAKE)
ECO_F_MAKE_g160c = $(G160_MAKE)
ECO_F_MAKE_g160e = $(G160_MAKE)
ECO_F_MAKE_compact = $(COMPACT_MAKE)
ECO_F_MAKE_compact_d = $(COMPACT_MAKE)
ECO_F_MAKE_sp = $(SP_MAKE)
ECO_F_MAKE_sp_small = $(SP_SMALL_MAKE)
$(foreach line,g160 g160c g160e,$(eval ECO_F_ENV_$(line) := $(G160_ENV)) $(eval ECO_F_SETTINGS_$(line) := flow/settings/g160.tcl))
$(foreach line,compact compact_d,$(eval ECO_F_ENV_$(line) := $(COMPACT_ENV)) $(eval ECO_F_SETTINGS_$(line) := $(COMPACT_SETTINGS)))
ECO_F_ENV_sp := $(SP_ENV)
ECO_F_SETTINGS_sp := $(SP_SETTINGS)
ECO_F_ENV_sp_small := $(SP_SMALL_ENV)
ECO_F_SETTINGS_sp_small := $(SP_SMALL_SETTINGS) $(SP_SETTINGS)

# the patched RTL, and the synthesis whose stage names the start's netlist keeps
ECO_F_DESIGN_base := $(ECO_SOURCE)/f/design.json
$(foreach line,eco g160 eco_e,$(eval ECO_F_DESIGN_$(line) := $(ECO_SOURCE)/abf/design.json))
$(foreach line,g160c compact g160e,$(eval ECO_F_DESIGN_$(line) := $(ECO_SOURCE)/abcf/design.json))
ECO_F_DESIGN_compact_d := $(ECO_SOURCE)/abcdf/design.json
$(foreach line,sp sp_small,$(eval ECO_F_DESIGN_$(line) := $(ECO_SOURCE)/spf/design.json))
$(foreach line,base eco eco_e,$(eval ECO_F_HINTS_$(line) := build/flow/synth))
$(foreach line,g160 g160c g160e,$(eval ECO_F_HINTS_$(line) := $(G160_FLOW)/synth))
$(foreach line,compact compact_d,$(eval ECO_F_HINTS_$(line) := $(COMPACT_FLOW)/synth))
ECO_F_HINTS_sp := $(SP_FLOW)/synth
ECO_F_HINTS_sp_small := $(SP_SMALL_FLOW)/synth

# the chains' records, the pin order page, and the spares' check
ECO_F_SCAN_base := --record build/flow/stitch/log.txt
$(foreach line,eco eco_e,$(eval ECO_F_SCAN_$(line) := --record build/flow/stitch/log.txt --record $(ECO_FLOW)/ab/chains.txt))
ECO_F_SCAN_g160 := --record $(G160_FLOW)/stitch/log.txt
$(foreach line,g160c g160e,$(eval ECO_F_SCAN_$(line) := --record $(G160_FLOW)/stitch/log.txt --record $(G160C_ECO)/chains.txt))
$(foreach line,compact compact_d,$(eval ECO_F_SCAN_$(line) := --record $(COMPACT_FLOW)/stitch/log.txt))
ECO_F_SCAN_sp := --record $(SP_FLOW)/stitch/log.txt
ECO_F_SCAN_sp_small := --record $(SP_SMALL_FLOW)/stitch/log.txt
$(foreach line,base eco eco_e g160 g160c g160e,$(eval ECO_F_PINS_$(line) := doc/pin_order.rst))
$(foreach line,compact compact_d,$(eval ECO_F_PINS_$(line) := doc/pin_order_compact.rst))
ECO_F_PINS_sp := doc/pin_order_sp.rst
ECO_F_PINS_sp_small := doc/pin_order_sp_small.rst
$(foreach line,compact compact_d,$(eval ECO_F_DERIVATIVE_$(line) := --derivative))
ECO_F_DERIVATIVE_sp := --derivative sp
ECO_F_DERIVATIVE_sp_small := --derivative sp_small
ECO_F_SPARES_g160 = $(SPARES_LEFS)
ECO_F_SPARES_g160c = $(SPARES_LEFS) --used $(G160C_ECO)/used.txt
ECO_F_SPARES_g160e = $(SPARES_LEFS) --used $(G160C_ECO)/used.txt --used $(G160E_ECO)/used.txt
ECO_F_SPARES_compact = $(SPARES_STITCHED)
ECO_F_SPARES_compact_d = $(SPARES_STITCHED) --used $(COMPACT_D_ECO)/used.txt
ECO_F_SPARES_sp = $(SP_SPARES)
ECO_F_SPARES_sp_small = $(SP_SPARES)

# The routed netlists of these lines keep ungated scan outputs, so their
# four-state check stands in make reset-x-routed, where it fails.
ECO_F_SCAN_OUT_UNGATED := base eco g160 g160c

ECO_F_DESIGNS := $(sort $(foreach line,$(ECO_F_LINES),$(ECO_F_DESIGN_$(line))))
$(ECO_F_DESIGNS) &: eco/a_rounding.patch eco/b_saturation_flag.patch eco/c_truncate.patch eco/d_clamp.patch eco/sp_banks.patch \
    eco/sp_rev_b.patch eco/f_reset.patch eco/f_reset_d.patch eco/copy_design.py eco/source.mk design.json \
    $(wildcard rtl/*.sv tb/*.sv model/*.py tests/cases/sp/*)
	$(MAKE) --no-print-directory eco-source

ECO_F_RTL = $$(python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')

.PHONY: $(addprefix eco-f-,$(ECO_F_LINES)) $(addprefix eco-f-synth-,$(ECO_F_LINES)) \
        $(addprefix eco-f-checks-,$(ECO_F_LINES)) eco-f eco-f-checks-run

# the stage and the GDS of each line
# The GDS is merged in the line's own make, which knows its memories.
define eco_f_line
$(call content_stamp,$(ECO_F)/$(1)/eco/inputs.md5,$(ECO_F_SCRIPTS) $(ECO_F_SETTINGS_$(1)) $(ECO_F_START_$(1)).odb)
$(ECO_F)/$(1)/eco/$(TOP).odb: $(ECO_F)/$(1)/eco/inputs.md5
	STAGE_IN=$(ECO_F_START_$(1)).odb STAGE_OUT=$$(@D) $(ECO_F_ENV_$(1)) \
	$(PNR_RUN) eco/eco_f.tcl > $$(@D)/log.txt 2>&1 || (grep -v '^read' $$(@D)/log.txt | tail -20; exit 1)

$(call content_stamp,$(ECO_F)/$(1)/eco/gds.md5,$(ECO_F)/$(1)/eco/$(TOP).odb flow/gds.py)
$(ECO_F)/$(1)/eco/$(TOP).gds: $(ECO_F)/$(1)/eco/gds.md5
	GDS_TECH=$(KIT)/sg13g2.lyt GDS_LEFS="$$(LEFS)" GDS_CELLS="$$(GDS_CELLS)" GDS_DEF=$(ECO_F)/$(1)/eco/$(TOP).def GDS=$$@ \
	    $(GDS_RUN) flow/gds.py > $(ECO_F)/$(1)/eco/gds.log 2>&1 || (tail -20 $(ECO_F)/$(1)/eco/gds.log; exit 1)

eco-f-$(1):
	$(MAKE) --no-print-directory $(ECO_F_BUILD_$(1))
	$(ECO_F_MAKE_$(1)) $(ECO_F)/$(1)/eco/$(TOP).gds
	@cat $(ECO_F)/$(1)/eco/summary.txt $(ECO_F)/$(1)/eco/reset_paths.txt

# the patched RTL synthesized as the configuration's own, for sign-off
eco-f-synth-$(1): $(ECO_F_DESIGN_$(1))
	$(ECO_F_MAKE_$(1)) BUILD=$(ECO_F)/$(1) DESIGN_JSON=$(ECO_F_DESIGN_$(1)) synth

eco-f-checks-$(1): eco-f-$(1) eco-f-synth-$(1) $(HANDOFF)/$(1)/$(TOP).lef
	$(ECO_F_MAKE_$(1)) eco-f-checks-run ECO_F_LINE=$(1)
endef
$(foreach line,$(ECO_F_LINES),$(eval $(call eco_f_line,$(line))))

eco-f: $(addprefix eco-f-,$(ECO_F_LINES))

# the project's own checks of a line's changed layout, run in its own make
# cells changed against the start, pin order, scan shift, four-state reset,
# clock trees, floorplan, power grid, spares and equivalence with the
# patched RTL; the reset's paths are judged in the stage itself
ECO_F_LINE ?=
F_DIR = $(ECO_F)/$(ECO_F_LINE)

# Three-valued logic on a routed netlist in the core reset: the plain
# stages at 0 and every other register and input unknown. The port, the
# pixel register's D pins, the status flags' D pins and their clock gate's
# enable must keep their reset values, so no cleared flop can move them
# between edges. The start's netlist must fail it.
RESET_HOLD = python3 checks/reset_hold.py --liberty $(firstword $(SLOW_LIBS)) --hold test_mode=0 --hold scan_en=0 \
    --hold core_rst_n=0 --stage 'u_core_reset.sync_stages=0' --port s_chan_tready=0 --pins 'u_pixel.m_pix_*/D=0' \
    --pins 'u_status.*/D=0' --pins 'u_status.u_status_gate*/GATE=1'
F_OUT = $(F_DIR)/eco/$(TOP)
F_START = $(ECO_F_START_$(ECO_F_LINE))
F_DESIGN = $(ECO_F_DESIGN_$(ECO_F_LINE))
F_EQUIV = $(abspath $(F_DIR))/equiv

eco-f-checks-run:
	@test -n "$(ECO_F_LINE)" || { echo "eco-f-checks-run: no ECO_F_LINE"; exit 1; }
	@rm -rf $(F_DIR)/checks && mkdir -p $(F_DIR)/checks
	$(ECO_COMPARE) $(F_START).def $(F_OUT).def | tee $(F_DIR)/checks/cells.txt
	$(if $(ECO_F_DERIVATIVE_$(ECO_F_LINE)),python3 flow/pin_order.py $(F_OUT).def $(F_DIR)/checks/pin_order.rst \
	    $(ECO_F_DERIVATIVE_$(ECO_F_LINE)))
	python3 checks/pin_order.py $(ECO_F_PINS_$(ECO_F_LINE)) \
	    $(if $(ECO_F_DERIVATIVE_$(ECO_F_LINE)),--layout $(F_DIR)/checks/pin_order.rst --same-order doc/pin_order.rst) \
	    --lef $(ECO_F_LINE)=$(HANDOFF)/$(ECO_F_LINE)/$(TOP).lef
	$(SIM_ENV) python3 checks/scan_shift.py $(ECO_F_SCAN_$(ECO_F_LINE)) $(addprefix --model ,$(SIM_MODELS)) \
	    --work $(F_DIR)/checks/scan_shift $(F_OUT).v
	$(RESET_X) --label "$(ECO_F_LINE) ECO F rtl" --work $(F_DIR)/checks/reset_x/rtl $(call ECO_F_RTL,$(F_DESIGN))
	$(RESET_X) --label "$(ECO_F_LINE) ECO F synthesized netlist" --work $(F_DIR)/checks/reset_x/synth \
	    --netlist $(F_DIR)/synth/$(TOP).v
	$(if $(filter $(ECO_F_LINE),$(ECO_F_SCAN_OUT_UNGATED)),echo "routed netlist: in make reset-x-routed", \
	    $(RESET_X) --label "$(ECO_F_LINE) ECO F routed netlist" --work $(F_DIR)/checks/reset_x/routed --netlist $(F_OUT).v)
	$(RESET_HOLD) $(F_OUT).v
	@if $(RESET_HOLD) $(F_START).v > $(F_DIR)/checks/reset_hold_start.log 2>&1; then \
	    echo "reset hold check passed the starting netlist"; exit 1; fi
	@grep -q '^fail: port s_chan_tready is unknown during the reset' $(F_DIR)/checks/reset_hold_start.log || \
	    (tail $(F_DIR)/checks/reset_hold_start.log; exit 1)
	@grep '^fail: port\|^RESET' $(F_DIR)/checks/reset_hold_start.log
	@echo "reset hold check refused the starting netlist, as it should"
	@mkdir -p $(F_DIR)/checks/clocks
	@$(call clock_corners,$(F_OUT).odb,$(F_DIR)/checks/clocks)
	@CHECK_WORK=$(F_DIR)/checks/clocks $(PNR_RUN) checks/clock_check.tcl
	CHECK_DEF=$(F_OUT).def $(PNR_RUN) checks/floorplan_check.tcl 2>&1 | grep -v '^read\|^\[INFO'
	python3 checks/grid_unchanged.py $(F_START).def $(F_OUT).def
	$(if $(ECO_F_SPARES_$(ECO_F_LINE)),python3 checks/spares_check.py $(F_OUT).def $(ECO_F_SPARES_$(ECO_F_LINE)))
	rm -rf $(F_EQUIV) && mkdir -p $(F_EQUIV)/in
	$(EQUIV_REF) --top $(TOP) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --remove-port scan_out -o $(F_EQUIV)/in/ref.v \
	    $(call ECO_F_RTL,$(F_DESIGN)) > $(F_EQUIV)/ref.log 2>&1 || (tail -5 $(F_EQUIV)/ref.log; exit 1)
	$(EQUIV_STRIP) $(F_OUT).v $(F_EQUIV)/in/net.v scan_out
	cp -r $(ECO_F_HINTS_$(ECO_F_LINE))/stages $(F_EQUIV)/in/stages
	sed -e 's#@LIBS@#$(foreach lib,$(SLOW_LIBS),'"'"'$(lib)'"'"',)#; s#,]#]#; s#@THREADS@#$(THREADS)#' \
	    $(EQUIV_JOB) > $(F_EQUIV)/job.yaml
	cd $(F_EQUIV) && $(EQUIV_RUN) job.yaml > log.txt 2>&1; status=$$?; tail -3 log.txt; exit $$status
	@cat $(F_DIR)/eco/reset_paths.txt

# sign-off of each line: its changed layout, the patched RTL's synthesis,
# the views, sign-off, the start's own checks and then the changed layout's
ECO_F_TOML_base := slsc
ECO_F_TOML_eco := slsc_eco
ECO_F_TOML_g160 := slsc_160
ECO_F_TOML_g160c := slsc_160c
ECO_F_TOML_compact := slsc_compact
ECO_F_TOML_compact_d := slsc_compact_d
ECO_F_TOML_sp := slsc_sp
ECO_F_TOML_sp_small := slsc_sp_small
ECO_F_TOML_eco_e := slsc_eco_e
ECO_F_TOML_g160e := slsc_160e
ECO_F_START_CHECKS_base := signoff-checks-base
ECO_F_START_CHECKS_eco := signoff-checks-eco
ECO_F_START_CHECKS_g160 := g160-checks
ECO_F_START_CHECKS_g160c := g160c-synth g160c-checks g160c-fixtures g160c-masks
ECO_F_START_CHECKS_compact := compact-checks compact-hold
ECO_F_START_CHECKS_compact_d := compact-d-synth compact-d-checks
ECO_F_START_CHECKS_sp := sp-checks sp-bank-pins sp-power-table
ECO_F_START_CHECKS_sp_small := sp-small-checks sp-small-bank-pins sp-small-power-table
ECO_F_START_CHECKS_eco_e := eco-e-checks
ECO_F_START_CHECKS_g160e := g160e-checks g160e-fixtures

.PHONY: $(addprefix eco-f-signoff-,$(ECO_F_LINES))
define eco_f_signoff
eco-f-signoff-$(1):
	$(MAKE) --no-print-directory eco-f-$(1) eco-f-synth-$(1)
	$(MAKE) --no-print-directory handoff-$(1)
	signoff run signoff/$(ECO_F_TOML_$(1)).toml --out $(ECO_F)/$(1)/signoff
	$(MAKE) --no-print-directory $(ECO_F_START_CHECKS_$(1))
	$(MAKE) --no-print-directory eco-f-checks-$(1)
endef
$(foreach line,$(ECO_F_LINES),$(eval $(call eco_f_signoff,$(line))))

# map of the change on the base, committed
$(eval $(call content_stamp,$(ECO_F)/base/map.md5,flow/eco_e_map.py $(ECO_F)/base/eco/$(TOP).odb))
doc/layout_eco_f.png: $(ECO_F)/base/map.md5
	$(PYTHON_EXE) flow/eco_e_map.py $(ECO_F)/base/eco/$(TOP).def $@ --new '(core_reset_stage|pixel_reset\d+|pixel_reset_tie\d+)_cell'
