# function of the low-power derivative: sign-off's bench, mutants and
# coverage, and the bound checkers of its single-port pair-sum banks
# SP_DESIGN and SP_MEMORIES are the derivative's, from speed/sp.mk.
SP_SIM_MODELS = $(foreach m,$(SP_MEMORIES),$(SRAM)/verilog/$(m).v) \
                $(SRAM)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(CELL_MODELS)/sg13g2_stdcell.v $(CELL_MODELS)/sg13g2_udp.v
# The checkers run on the derivative's RTL with ECO F, which the bench's
# checks of the stream ports ask for.
SP_F_DESIGN := $(ECO_SOURCE)/spf/design.json
SP_CHECKS = $(CHECKS)/sp
SP_BAD = $(CHECKS)/sp_bad

# The sources are read from design.json when the recipe runs, because
# eco-source writes them first.
sp_files = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
SP_ASSERTIONS = $(SIM_ENV) SIM_ASSERT_FAIL='$(SIM_ASSERT_FAIL)' SIM_ERROR='$(SIM_ERROR)' \
                python3 checks/assertions.py --checkers tb/slsc_assertions.sv --checkers tb/slsc_sp_checks.sv \
                $(addprefix --model ,$(SP_SIM_MODELS))

.PHONY: check-function-sp check-sp-assertions check-sp-assertions-fixture

check-function-sp: eco-source
	signoff run signoff/$(TOP)_sp.toml --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff-function-sp

# The stalls case must show every row gap of 0 to 7 cycles and a wait in
# lanes 0 and 1, and the core_reset case a waiting word of each lane dropped
# by a reset, or the checkers have not met the cases they are for.
SP_STALLS_SHOWS := 'row gap 0 ' 'row gap 1 ' 'row gap 2 ' 'row gap 3 ' 'row gap 4 ' 'row gap 5 ' \
                   'row gap 6 ' 'row gap 7 ' 'lane 0 write-back waits' 'lane 1 write-back waits'
SP_CORE_RESET_SHOWS := 'lane 0 core reset drops' 'lane 1 core reset drops'

define sp_shows
log=$$(find $(SP_CHECKS)/assertions -path '*/test=$(1),*' -name sim.log); \
test -n "$$log" || { echo "check-sp-assertions: no run of $(1)"; exit 1; }; \
for text in $(2); do \
    grep -q "^sp checks: $$text" $$log || { echo "check-sp-assertions: $(1) never shows $$text"; exit 1; }; \
done; \
grep '^sp checks:' $$log | sed 's/^/$(1): /'
endef

# The locked core_reset case asserts its resets in the cycles in which the
# words wait, and ECO F's reset takes effect two core edges later, so the
# checkers run the derivative's own case for that reset (tests/cases/sp_f)
# in its place.
check-sp-assertions: eco-source
	rm -rf $(SP_CHECKS) && mkdir -p $(SP_CHECKS)
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); runs = design["bench"]["plusargs"]; \
	    index = [n for n, run in enumerate(runs) if run.split()[0] == "+test=core_reset"]; \
	    assert len(index) == 1 and runs[index[0]].endswith("/cases/sp"); runs[index[0]] += "_f"; \
	    json.dump(design, open(sys.argv[2], "w"), indent=2)' $(SP_F_DESIGN) $(SP_CHECKS)/design.json
	$(SP_ASSERTIONS) --design $(SP_CHECKS)/design.json --work $(SP_CHECKS)/assertions $(call sp_files,$(SP_F_DESIGN))
	@$(call sp_shows,stalls,$(SP_STALLS_SHOWS))
	@$(call sp_shows,core_reset,$(SP_CORE_RESET_SHOWS))

# Each wrong copy of the lane must fail the bound checkers with the rules
# named, and between them they break every rule.
# copy, rules
define sp_break
	@if $(SP_ASSERTIONS) --design $(SP_BAD)/$(1)/design.json --work $(SP_BAD)/$(1)/runs \
	    $(call sp_files,$(SP_BAD)/$(1)/design.json) > $(SP_BAD)/$(1)/check.log 2>&1; then \
	    echo "sp checkers passed the copy $(1)"; exit 1; fi
	@grep -q '^ASSERTIONS FAIL' $(SP_BAD)/$(1)/check.log || (tail -20 $(SP_BAD)/$(1)/check.log; exit 1)
	@grep '^ASSERTIONS' $(SP_BAD)/$(1)/check.log
	@for rule in $(2); do \
	    found=$$(grep -rho -m 1 "sp $$rule: lane .* cycle [0-9]*" $(SP_BAD)/$(1)/runs | head -1); \
	    test -n "$$found" || { echo "the copy $(1) broke no rule '$$rule'"; exit 1; }; \
	    echo "$(1): $$found"; \
	done
endef

check-sp-assertions-fixture: eco-source
	rm -rf $(SP_BAD) && mkdir -p $(SP_BAD)
	python3 checks/sp_lane_break.py $(ECO_SOURCE)/spf $(SP_BAD) fixed step_pairs
	$(call sp_break,fixed,'one access' 'write address')
	$(call sp_break,step_pairs,'second capture' 'write timing' 'write address' 'read while waiting')
	@echo "sp checkers refused both copies of the lane, as they should"
