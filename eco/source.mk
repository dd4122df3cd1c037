# sources of the ECO revisions: a (rounding), ab (rounding and saturated flag)
# abc (ab with the rounding select), abcd (abc with the negative-pixel
# clamp) and sp (abcd with single-port pair-sum banks, the low-power
# derivative, in its revision B: shared operand selects, the pair ring and
# the reciprocal history read in place), and each of these with ECO F, the
# core reset taken in on core_clk edges: f (the base), abf, abcf, abcdf and
# spf
ECO_SOURCE := build/eco/source
ECO_INPUTS := rtl tb model tests design.json

# the low-power derivative takes its own cases first, in place of ECO D's of
# the same names
SP_CASES := $(if $(wildcard tests/cases/sp),sp) eco_d eco_c eco

# copy, patches in order, design.json with the revision's case folders
# A patch that needs an offset or fuzz to apply is refused as well, because the
# base files it was made against have changed.
define eco_copy
rm -rf $(ECO_SOURCE)/$(1) && mkdir -p $(ECO_SOURCE)/$(1) && cp -r $(ECO_INPUTS) $(ECO_SOURCE)/$(1)/
for patch in $(2); do \
    log=$(ECO_SOURCE)/$(1).patch.log; \
    if ! patch -d $(ECO_SOURCE)/$(1) -p1 --dry-run --batch --forward --fuzz=0 < $$patch > $$log 2>&1 \
        || grep -q -i -e offset -e fuzz $$log; then \
        cat $$log; echo "eco-source: $$patch does not apply cleanly to $(ECO_SOURCE)/$(1)"; exit 1; \
    fi; \
    patch -d $(ECO_SOURCE)/$(1) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch >> $$log 2>&1 \
        || { cat $$log; echo "eco-source: $$patch failed on $(ECO_SOURCE)/$(1)"; exit 1; }; \
done
python3 eco/copy_design.py $(ECO_SOURCE)/$(1) $(3)
endef

.PHONY: eco-source

eco-source:
	$(call eco_copy,a,eco/a_rounding.patch)
	$(call eco_copy,ab,eco/a_rounding.patch eco/b_saturation_flag.patch)
	$(call eco_copy,abc,eco/a_rounding.patch eco/b_saturation_flag.patch eco/c_truncate.patch,eco_c eco)
	$(call eco_copy,abcd,eco/a_rounding.patch eco/b_saturation_flag.patch eco/c_truncate.patch eco/d_clamp.patch,eco_d eco_c eco)
	$(call eco_copy,sp,eco/a_rounding.patch eco/b_saturation_flag.patch eco/c_truncate.patch eco/d_clamp.patch eco/sp_banks.patch eco/sp_rev_b.patch,$(SP_CASES))
	$(call eco_copy,f,eco/f_reset.patch,base)
	$(call eco_copy,abf,eco/a_rounding.patch eco/b_saturation_flag.patch eco/f_reset.patch)
	$(call eco_copy,abcf,eco/a_rounding.patch eco/b_saturation_flag.patch eco/c_truncate.patch eco/f_reset.patch,eco_c eco)
	$(call eco_copy,abcdf,eco/a_rounding.patch eco/b_saturation_flag.patch eco/c_truncate.patch eco/d_clamp.patch \
	    eco/f_reset_d.patch,eco_d eco_c eco)
	$(call eco_copy,spf,eco/a_rounding.patch eco/b_saturation_flag.patch eco/c_truncate.patch eco/d_clamp.patch eco/sp_banks.patch \
	    eco/sp_rev_b.patch eco/f_reset_d.patch,$(SP_CASES))
