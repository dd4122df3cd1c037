# spare groups of the low-power derivative
# Instances are named spare_g<group>_<kind><n>. The tie cells of a group,
# spare_g<group>_tie<n>, drive the nets spare_g<group>_high<n> (tie-high
# cells first) and spare_g<group>_low<n>, with the same n.
set spare_prefix spare
set spare_tie_high sg13g2_tiehi
set spare_tie_low sg13g2_tielo
set spare_tie_loads 8

# kind, master and count of each group
# The flops are scan flops on their registers' clock, so they join the
# chains and the clock tree. D is tied low and RESET_B high.
set spare_mix {
    flop  sg13g2_sdfrbpq_1     2
    mux   sg13g2_mux2_1        2
    or    sg13g2_or2_1         1
    and   sg13g2_and2_1        1
    nand  sg13g2_nand2_1       1
    nor   sg13g2_nor2_1        1
    andor sg13g2_a21o_1        1
    inv   sg13g2_inv_1         2
    buf   sg13g2_buf_2         1
    delay sg13g2_dlygate4sd3_1 1
}

# groups by the registers where a change enters
# Name, clock port, register patterns and the counts that differ from the
# mix. Each group is placed at the mean location of its registers after
# global placement, in this order, as g00 onwards.
set spare_focus {
    lag1_align {core_clk {u_lag1.align_*} {andor 2}}
    lag2_align {core_clk {u_lag2.align_*} {andor 2}}
    lag3_align {core_clk {u_lag3.align_*} {andor 2}}
    lag4_align {core_clk {u_lag4.align_*} {andor 2}}
    lag5_align {core_clk {u_lag5.align_*} {andor 2}}
    lag6_align {core_clk {u_lag6.align_*} {andor 2}}
    lag1_acc   {core_clk {u_lag1.acc_*} {andor 2}}
    lag2_acc   {core_clk {u_lag2.acc_*} {andor 2}}
    lag3_acc   {core_clk {u_lag3.acc_*} {andor 2}}
    lag4_acc   {core_clk {u_lag4.acc_*} {andor 2}}
    lag5_acc   {core_clk {u_lag5.acc_*} {andor 2}}
    lag6_acc   {core_clk {u_lag6.acc_*} {andor 2}}
    ctrl       {reg_clk {u_reg_if.lines_active* u_reg_if.max_lag* u_reg_if.window_* u_reg_if.truncate* u_reg_if.clamp*} {}}
    status     {core_clk {u_status.*} {}}
    row        {core_clk {u_sched.row_*} {}}
    pixel      {core_clk {u_pixel.*} {}}
    lane0_bank {core_clk {g_lane*0*.u_lane.wait_* g_lane*0*.u_lane.read_word*} {}}
    lane1_bank {core_clk {g_lane*1*.u_lane.wait_* g_lane*1*.u_lane.read_word*} {}}
    lane2_bank {core_clk {g_lane*2*.u_lane.wait_* g_lane*2*.u_lane.read_word*} {}}
    lane3_bank {core_clk {g_lane*3*.u_lane.wait_* g_lane*3*.u_lane.read_word*} {}}
    lane4_bank {core_clk {g_lane*4*.u_lane.wait_* g_lane*4*.u_lane.read_word*} {}}
    lane5_bank {core_clk {g_lane*5*.u_lane.wait_* g_lane*5*.u_lane.read_word*} {}}
    lane6_bank {core_clk {g_lane*6*.u_lane.wait_* g_lane*6*.u_lane.read_word*} {}}
}

# A focus group that settles farther than this from its registers' mean
# stops the stage.
set spare_focus_reach 50.0

# coarse grid over the core box, columns and rows, less the notch
set spare_grid {3 2}

# A group that lands within the halo and this clearance of a macro, or on
# a group placed before it, is moved to the nearest side clear of it.
set spare_macro_clearance 10.0
set spare_group_rows 3

# 23 groups by registers and 5 grid points
set spare_groups 28
