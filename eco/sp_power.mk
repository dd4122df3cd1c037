# power readings of the area-reduced derivative and the low-power one
SP_POWER := build/sp-power
SP_POWER_RUN := $(ECO_F)/compact/signoff
SP_POWER_NEW_RUN := $(ECO_F)/sp/signoff
SP_POWER_THREADS := 4
SP_POWER_BANK := RM_IHPSG13_1P_256x48_c2_bm_bist
SP_POWER_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist $(SP_POWER_BANK)
SP_POWER_MODELS = $(SRAM)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                  $(SRAM)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                  $(CELL_MODELS)/sg13g2_stdcell.v $(CELL_MODELS)/sg13g2_udp.v
SP_POWER_LIBS = $(KIT)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(foreach m,$(SP_POWER_MACROS),$(SRAM)/lib/$(m)_typ_1p20V_25C.lib)
SP_POWER_LEFS = $(KIT)/lef/sg13g2_tech.lef $(KIT)/lef/sg13g2_stdcell.lef $(foreach m,$(SP_POWER_MACROS),$(SRAM)/lef/$(m).lef)
SP_POWER_TABLE = python3 flow/power_table.py table --stdcells $(firstword $(SP_POWER_LIBS)) \
    $(addprefix --liberty ,$(wordlist 2,$(words $(SP_POWER_LIBS)),$(SP_POWER_LIBS))) --new-cell $(SP_POWER_BANK) \
    --counts-released $(SP_POWER)/abc/bench.log --counts-new $(SP_POWER)/sp/bench.log \
    --netlist-released $(SP_POWER)/abc/synth/$(TOP).v --netlist-new $(SP_POWER)/sp/synth/$(TOP).v \
    --estimate-released $(SP_POWER)/abc/estimate/instances.tsv --estimate-new $(SP_POWER)/sp/estimate/instances.tsv

.PHONY: sp-power-table sp-power-table-fixture

# The revisions' sources come from make eco-source, which is not run from
# here, because it rewrites every revision's folder under other runs.
sp_power_design = $(ECO_SOURCE)/$(1)/design.json
sp_power_memories = $$$$(python3 -c 'import json; print(" ".join(json.load(open("$(call sp_power_design,$(1))"))["macros"]))')

define sp_power_revision
$(SP_POWER)/$(1)/bench.log: flow/power_table.py FORCE
	@test -f $(call sp_power_design,$(1)) || { echo "sp-power: no $(call sp_power_design,$(1)), run make eco-source"; exit 1; }
	@mkdir -p $(SP_POWER)/$(1)
	python3 flow/power_table.py probe --design $(call sp_power_design,$(1)) --macro-models $(SRAM)/verilog \
	    $(addprefix --model ,$(SP_POWER_MODELS)) --arguments $(SP_POWER)/$(1)/arguments.txt $(SP_POWER)/$(1)/probe.sv
	$(SIM_RUN) $(SIM_TOP) $$$$(cat $(SP_POWER)/$(1)/arguments.txt) > $$@.new 2> $(SP_POWER)/$(1)/messages.log \
	    || { tail -5 $$@.new; echo "sp-power: the bench failed on $(1)"; exit 1; }
	@mv $$@.new $$@
	@grep -B3 '^BENCH PASS' $$@

$(SP_POWER)/$(1)/synth/$(TOP).v: FORCE
	@test -f $(call sp_power_design,$(1)) || { echo "sp-power: no $(call sp_power_design,$(1)), run make eco-source"; exit 1; }
	$(MAKE) --no-print-directory synth BUILD=$(SP_POWER)/$(1) DESIGN_JSON=$(call sp_power_design,$(1)) \
	    MEMORIES="$(call sp_power_memories,$(1))" SYNTH_SDC=constraints/func.sdc \
	    CONSTRAINTS="constraints/func.sdc constraints/margins.sdc" THREADS=$(SP_POWER_THREADS)

# The synthesized netlist runs the same workload, and the router's timer reads its
# power by instance from the nets' activity. The VCD is large and is
# removed once read.
$(SP_POWER)/$(1)/estimate/instances.tsv: THREADS = $(SP_POWER_THREADS)
$(SP_POWER)/$(1)/estimate/instances.tsv: $(SP_POWER)/$(1)/synth/$(TOP).v flow/power_table.py
	@mkdir -p $(SP_POWER)/$(1)/estimate
	python3 flow/power_table.py probe --design $(call sp_power_design,$(1)) --macro-models $(SRAM)/verilog \
	    $(addprefix --model ,$(SP_POWER_MODELS)) --netlist $(SP_POWER)/$(1)/synth/$(TOP).v \
	    --dump $(SP_POWER)/$(1)/estimate/nets.vcd --arguments $(SP_POWER)/$(1)/estimate/arguments.txt \
	    $(SP_POWER)/$(1)/estimate/probe.sv
	$(SIM_RUN) $(SIM_TOP) $$$$(cat $(SP_POWER)/$(1)/estimate/arguments.txt) $(SIM_NETLIST) \
	    > $(SP_POWER)/$(1)/estimate/bench.log 2> $(SP_POWER)/$(1)/estimate/messages.log \
	    || { tail -5 $(SP_POWER)/$(1)/estimate/bench.log; echo "sp-power: the netlist bench failed on $(1)"; exit 1; }
	@grep -q '^BENCH PASS' $(SP_POWER)/$(1)/estimate/bench.log
	python3 flow/power_table.py activity --design $(call sp_power_design,$(1)) --vcd $(SP_POWER)/$(1)/estimate/nets.vcd \
	    --netlist $(SP_POWER)/$(1)/synth/$(TOP).v --stdcells $(firstword $(SP_POWER_LIBS)) \
	    $(addprefix --liberty ,$(wordlist 2,$(words $(SP_POWER_LIBS)),$(SP_POWER_LIBS))) \
	    $(addprefix --lef ,$(SP_POWER_LEFS)) --table $$@.new $(SP_POWER)/$(1)/estimate/power.tcl
	rm -f $(SP_POWER)/$(1)/estimate/nets.vcd
	$$(PNR_RUN) $(SP_POWER)/$(1)/estimate/power.tcl > $(SP_POWER)/$(1)/estimate/power.log 2>&1 \
	    || { tail -5 $(SP_POWER)/$(1)/estimate/power.log; exit 1; }
	@grep -q '^WINDOW_NS' $(SP_POWER)/$(1)/estimate/power.log || { tail -5 $(SP_POWER)/$(1)/estimate/power.log; exit 1; }
	@mv $$@.new $$@
endef

# The synthesis step runs make again with BUILD in this folder, and that
# make must keep the main synthesis rule for the netlist, or it calls itself.
ifeq ($(filter $(SP_POWER)/%,$(BUILD)),)
$(eval $(call sp_power_revision,abc))
$(eval $(call sp_power_revision,sp))
endif

# Sign-off's runs of both derivatives are read as they stand, and are not
# made from here.
sp-power-table: $(foreach revision,abc sp,$(SP_POWER)/$(revision)/bench.log $(SP_POWER)/$(revision)/estimate/instances.tsv)
	$(SP_POWER_TABLE) --run $(SP_POWER_RUN) --new-run $(SP_POWER_NEW_RUN) -o $(SP_POWER)/table.rst > $(SP_POWER)/table.log \
	    || { cat $(SP_POWER)/table.log; exit 1; }
	@grep '^reproduction ' $(SP_POWER)/table.log
	@tail -1 $(SP_POWER)/table.log

# The table must refuse a copy of either sign-off run whose instance table
# lacks a bank, has a line cut short, or gives a bank more internal power
# than its activity explains, and a copy of the new run whose logic takes
# 10 mW more, which passes sign-off's figure but not the cycle-accurate one.
SP_POWER_BAD := $(SP_POWER)/fixture

define sp_power_bad_run
	rm -rf $(SP_POWER_BAD)/$(1) && mkdir -p $(SP_POWER_BAD)/$(1)/power
	ln -s $(abspath $(2))/report.json $(SP_POWER_BAD)/$(1)/report.json
	ln -s $(abspath $(2))/activity $(SP_POWER_BAD)/$(1)/activity
	$(3) $(2)/power/instances.tsv > $(SP_POWER_BAD)/$(1)/power/instances.tsv
	@if $(SP_POWER_TABLE) $(5) -o $(SP_POWER_BAD)/$(1)/table.rst > $(SP_POWER_BAD)/$(1)/check.log; then \
	    echo "sp-power: the table passed the run $(1)"; exit 1; fi
	@grep -q '$(4)' $(SP_POWER_BAD)/$(1)/check.log || { cat $(SP_POWER_BAD)/$(1)/check.log; exit 1; }
	@grep '^POWER TABLE FAIL' $(SP_POWER_BAD)/$(1)/check.log
endef

sp_power_released = $(call sp_power_bad_run,$(1),$(SP_POWER_RUN),$(2),$(3),--run $(SP_POWER_BAD)/$(1) --new-run $(SP_POWER_NEW_RUN))
sp_power_new = $(call sp_power_bad_run,$(1),$(SP_POWER_NEW_RUN),$(2),$(3),--run $(SP_POWER_RUN) --new-run $(SP_POWER_BAD)/$(1))

sp-power-table-fixture: sp-power-table
	$(call sp_power_released,no_bank,grep -v '^g_lane\[3\]\.u_lane\.u_bank\.u_macro\s',^POWER TABLE FAIL: .*g_lane\[3\]\.u_lane\.u_bank\.u_macro)
	$(call sp_power_released,short_line,sed -e '/^u_window\.u_ring1\.u_macro\t/s/\t[^\t]*$$//',^POWER TABLE FAIL: .*cannot parse .u_window\.u_ring1\.u_macro)
	$(call sp_power_new,new_no_bank,grep -v '^g_lane\[3\]\.u_lane\.u_bank\.u_macro\s',^POWER TABLE FAIL: .*has no g_lane\[3\]\.u_lane\.u_bank\.u_macro)
	$(call sp_power_new,new_short_line,sed -e '/^u_window\.u_ring1\.u_macro\t/s/\t[^\t]*$$//',^POWER TABLE FAIL: .*cannot parse .u_window\.u_ring1\.u_macro)
	$(call sp_power_new,new_bank_power,awk 'BEGIN { FS = OFS = "\t" } /^g_lane\[5\]\.u_lane\.u_bank\.u_macro\t/ { $$3 *= 1.1 } 1',^POWER TABLE FAIL: the pin-duty rule misses .* in $(SP_POWER_BAD)/new_bank_power)
	rm -rf $(SP_POWER_BAD)/new_over_goal && mkdir -p $(SP_POWER_BAD)/new_over_goal/power
	ln -s $(abspath $(SP_POWER_NEW_RUN))/activity $(SP_POWER_BAD)/new_over_goal/activity
	awk 'BEGIN { FS = OFS = "\t" } /^u_sched\.running\$$/ { $$3 += 0.010; $$6 += 0.010 } 1' \
	    $(SP_POWER_NEW_RUN)/power/instances.tsv > $(SP_POWER_BAD)/new_over_goal/power/instances.tsv
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	    report["figures"].update({key: report["figures"][key] + 10 for key in ("power_mw", "internal_power_mw", "sequential_power_mw")}); \
	    json.dump(report, open(sys.argv[2], "w"))' $(SP_POWER_NEW_RUN)/report.json $(SP_POWER_BAD)/new_over_goal/report.json
	touch -r $(SP_POWER_NEW_RUN)/report.json $(SP_POWER_BAD)/new_over_goal/report.json
	@if $(SP_POWER_TABLE) --run $(SP_POWER_RUN) --new-run $(SP_POWER_BAD)/new_over_goal -o $(SP_POWER_BAD)/new_over_goal/table.rst \
	    > $(SP_POWER_BAD)/new_over_goal/check.log; then echo "sp-power: the table passed the run new_over_goal"; exit 1; fi
	@grep -q '^POWER TABLE FAIL: the low-power derivative.s run .* mW charged cycle by cycle, over the goal of 86 mW' \
	    $(SP_POWER_BAD)/new_over_goal/check.log || { tail -3 $(SP_POWER_BAD)/new_over_goal/check.log; exit 1; }
	@grep '^POWER TABLE FAIL' $(SP_POWER_BAD)/new_over_goal/check.log
	@echo "the power table refused all six runs, as it should"

# Sign-off's power of the low-power derivative by unit and by kind, with the
# clock gates' enable duty from the workload bench. Set SP_BREAKDOWN_BEFORE to
# an earlier breakdown.tsv for a table of the changes.
SP_BREAKDOWN_RUN ?= build/sp/signoff
SP_BREAKDOWN_GATES ?= $(SP_POWER)/sp/bench.log
SP_BREAKDOWN_BEFORE ?=
SP_BREAKDOWN ?= $(SP_POWER)/breakdown
SP_BREAKDOWN_CLOCKS := core_clk reg_clk
SP_BREAKDOWN_NAMES ?=
SP_BREAKDOWN_SCRIPT = python3 flow/power_breakdown.py $(SP_BREAKDOWN_NAMES) --stdcells $(firstword $(SP_POWER_LIBS)) \
    $(addprefix --liberty ,$(wordlist 2,$(words $(SP_POWER_LIBS)),$(SP_POWER_LIBS))) \
    $(addprefix --clock ,$(SP_BREAKDOWN_CLOCKS)) --gates $(SP_BREAKDOWN_GATES)

.PHONY: sp-power-breakdown sp-power-breakdown-fixture

# The bench log is read as it stands, because remaking it needs make eco-source.
sp-power-breakdown:
	@mkdir -p $(SP_BREAKDOWN)
	$(SP_BREAKDOWN_SCRIPT) --run $(SP_BREAKDOWN_RUN) $(if $(SP_BREAKDOWN_BEFORE),--before $(SP_BREAKDOWN_BEFORE)) \
	    -o $(SP_BREAKDOWN) > $(SP_BREAKDOWN)/breakdown.log || { cat $(SP_BREAKDOWN)/breakdown.log; exit 1; }
	@tail -2 $(SP_BREAKDOWN)/breakdown.log

# The breakdown must refuse a copy of the run whose instance table lacks a
# bank, so that it no longer adds up to report.json's power, or has a line
# cut short.
SP_BREAKDOWN_BAD := $(SP_POWER)/breakdown-fixture

define sp_breakdown_bad_run
	rm -rf $(SP_BREAKDOWN_BAD)/$(1) && mkdir -p $(SP_BREAKDOWN_BAD)/$(1)/power
	ln -s $(abspath $(SP_BREAKDOWN_RUN))/report.json $(SP_BREAKDOWN_BAD)/$(1)/report.json
	ln -s $(abspath $(SP_BREAKDOWN_RUN))/layout $(SP_BREAKDOWN_BAD)/$(1)/layout
	$(2) $(SP_BREAKDOWN_RUN)/power/instances.tsv > $(SP_BREAKDOWN_BAD)/$(1)/power/instances.tsv
	@if $(SP_BREAKDOWN_SCRIPT) --run $(SP_BREAKDOWN_BAD)/$(1) -o $(SP_BREAKDOWN_BAD)/$(1) > $(SP_BREAKDOWN_BAD)/$(1)/check.log; then \
	    echo "sp-power: the breakdown passed the run $(1)"; exit 1; fi
	@grep -q '$(3)' $(SP_BREAKDOWN_BAD)/$(1)/check.log || { cat $(SP_BREAKDOWN_BAD)/$(1)/check.log; exit 1; }
	@grep '^POWER BREAKDOWN FAIL' $(SP_BREAKDOWN_BAD)/$(1)/check.log
endef

sp-power-breakdown-fixture: sp-power-breakdown
	$(call sp_breakdown_bad_run,no_bank,grep -v '^g_lane\[3\]\.u_lane\.u_bank\.u_macro\s',^POWER BREAKDOWN FAIL: .*the instances add up to .* report.json)
	$(call sp_breakdown_bad_run,short_line,sed -e '/^u_window\.u_ring1\.u_macro\t/s/\t[^\t]*$$//',^POWER BREAKDOWN FAIL: .*cannot parse .u_window\.u_ring1\.u_macro)
	@echo "the breakdown refused both runs, as it should"
