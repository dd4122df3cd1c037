# four-state reset on the routed netlists that ship with ungated scan
# outputs: the base, the ECO revision, the speed grade and ECO C
# Six chains end on a data register without reset, so each fails and is
# listed in signoff/pending.
RESET_X_ROUTED_base := $(BUILD)/final/$(TOP).v
RESET_X_ROUTED_eco := $(ECO_FLOW)/ab/$(TOP).v
RESET_X_ROUTED_g160 := $(G160_FLOW)/final/$(TOP).v
RESET_X_ROUTED_g160c := $(G160C_ECO)/$(TOP).v
RESET_X_ROUTED := base eco g160 g160c

.PHONY: reset-x-routed $(addprefix reset-x-routed-,$(RESET_X_ROUTED))
$(foreach name,$(RESET_X_ROUTED),$(eval reset-x-routed-$(name): ; \
    $$(RESET_X) --label "$(name) routed netlist" --work $(CHECKS)/reset_x_routed/$(name) --netlist $(RESET_X_ROUTED_$(name))))

# every configuration in turn, failing if one fails
reset-x-routed:
	@failed=""; for name in $(RESET_X_ROUTED); do \
	    $(MAKE) --no-print-directory reset-x-routed-$$name || failed="$$failed $$name"; done; \
	    if [ -n "$$failed" ]; then echo "reset check failed on:$$failed"; exit 1; fi
