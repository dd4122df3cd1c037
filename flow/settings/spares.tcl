# spare gates for metal-only fixes after first silicon
# Instances are named spare_g<group>_<kind><n>, with the group's tie cells
# spare_g<group>_tie<n> driving the nets spare_g<group>_low<n>. Liberty's
# fanout limit of 8 binds the tie nets too, so a group's 21 inputs take
# three tie cells.
set spare_prefix spare
set spare_tie sg13g2_tielo
set spare_ties 3

# kind, master and count of each group
# Flops are a non-scan master, so they stay off the chains.
set spare_mix {
    flop  sg13g2_dfrbpq_1      2
    nand  sg13g2_nand2_1       1
    nor   sg13g2_nor2_1        1
    and   sg13g2_and2_1        1
    or    sg13g2_or2_1         1
    inv   sg13g2_inv_1         2
    mux   sg13g2_mux2_1        1
    buf   sg13g2_buf_2         1
    delay sg13g2_dlygate4sd3_1 1
}

# coarse grid over the core box, columns and rows, less the notch
set spare_grid {6 4}

# Extra groups ring the mean location of each unit's cells. A pattern such
# as u_lag* gives every lag unit its own ring.
set spare_focus {u_lag* u_status u_reg_if}
set spare_focus_groups 2
set spare_focus_radius 40.0

# A group that lands within the halo and this clearance of a macro is moved
# to the nearest side clear of it.
set spare_macro_clearance 10.0
set spare_group_rows 2

# 20 grid points and 8 units of two groups each
set spare_groups 36
