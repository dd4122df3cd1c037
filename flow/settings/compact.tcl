# area-reduced derivative of the ECO C revision: changes to the 133 MHz settings

# outline
# The largest 3:2 die on the row and site grid within the die area goal,
# less its upper right 40% by 40%. The margins are the released ones.
set core_width 2222.88
set core_height 1474.20
set notch_width 897.12
set notch_height 597.24
set utilization_max 0.60
set utilization_plan 0.552
set utilization_band 0.01

# floorplans
# Four floorplans were judged at global route. The first keeps the released
# bank columns with three banks in the east one, moved west to widen the
# normalizer, and puts ring 1 in the arm's lower west corner; the second
# puts ring 1 on top of the west column and four banks in the east one; the
# third is the second with 100 um lane channels, which frees a strip under
# the notch for the normalizer. The fourth is the first with the released
# spine width, and is the derivative's. A trial build sets COMPACT_FLOORPLAN.
set compact_floorplan 4
if {[info exists ::env(COMPACT_FLOORPLAN)]} { set compact_floorplan $::env(COMPACT_FLOORPLAN) }

# macros, lower left corners in core coordinates, and the regions
switch $compact_floorplan {
    1 {
        set bank_slots {
            {880.00 444.03 MX} {880.00 287.00 R0} {880.00 20.00 MX}
            {20.00 711.00 R0} {20.00 444.03 MX} {20.00 287.00 R0} {20.00 20.00 MX}
        }
        set ring_places {
            0 {500.00 1335.42 R0}
            1 {20.00 858.00 MX}
        }
        set hub_box {250 985 1325 1330}
        set regions [subst {
            normalizer {{u_rsqrt.* u_recip.* u_pair_buffer.* u_lag*.* u_status.* u_pixel.*}
                        {1595 0 2222 876  1330 716 1595 876}}
            registers  {{u_reg_if.* u_reg_reset.*}
                        {0 985 250 1474}}
            hub        {{u_input.* u_rows.* u_sched.* u_window.* g_lane*.u_lane.u_select.*}
                        {$hub_box  250 1330 495 1474  830 716 1325 985}}
        }]
        set spine {723 0 880 850}
    }
    2 {
        set bank_slots {
            {1010.00 711.00 R0} {1010.00 444.03 MX} {1010.00 287.00 R0} {1010.00 20.00 MX}
            {20.00 444.03 MX} {20.00 287.00 R0} {20.00 20.00 MX}
        }
        set ring_places {
            0 {500.00 1335.42 R0}
            1 {20.00 711.00 MX}
        }
        set hub_box {250 835 1325 1330}
        set regions [subst {
            normalizer {{u_rsqrt.* u_recip.* u_pair_buffer.* u_lag*.* u_status.* u_pixel.*}
                        {1725 0 2222 876}}
            registers  {{u_reg_if.* u_reg_reset.*}
                        {0 985 250 1474}}
            hub        {{u_input.* u_rows.* u_sched.* u_window.* g_lane*.u_lane.u_select.*}
                        {$hub_box  0 835 250 985  250 1330 495 1474}}
        }]
        set spine {723 0 1010 848}
    }
    3 {
        set bank_slots {
            {973.00 651.00 R0} {973.00 414.00 MX} {973.00 257.00 R0} {973.00 20.00 MX}
            {20.00 414.00 MX} {20.00 257.00 R0} {20.00 20.00 MX}
        }
        set ring_places {
            0 {500.00 1335.42 R0}
            1 {20.00 651.00 MX}
        }
        set hub_box {250 775 1325 1330}
        set regions [subst {
            normalizer {{u_rsqrt.* u_recip.* u_pair_buffer.* u_lag*.* u_status.* u_pixel.*}
                        {1688 0 2222 876  1330 793 1688 876}}
            registers  {{u_reg_if.* u_reg_reset.*}
                        {0 985 250 1474}}
            hub        {{u_input.* u_rows.* u_sched.* u_window.* g_lane*.u_lane.u_select.*}
                        {$hub_box  0 775 250 985  250 1330 495 1474}}
        }]
        set spine {723 0 973 788}
        set lane_channel 100.0
    }
    4 {
        set bank_slots {
            {1010.00 444.03 MX} {1010.00 287.00 R0} {1010.00 20.00 MX}
            {20.00 711.00 R0} {20.00 444.03 MX} {20.00 287.00 R0} {20.00 20.00 MX}
        }
        set ring_places {
            0 {500.00 1335.42 R0}
            1 {20.00 858.00 MX}
        }
        set hub_box {250 985 1325 1330}
        set regions [subst {
            normalizer {{u_rsqrt.* u_recip.* u_pair_buffer.* u_lag*.* u_status.* u_pixel.*}
                        {1725 0 2222 876  1330 716 1725 876}}
            registers  {{u_reg_if.* u_reg_reset.*}
                        {0 985 250 1474}}
            hub        {{u_input.* u_rows.* u_sched.* u_window.* g_lane*.u_lane.u_select.*}
                        {$hub_box  250 1330 495 1474  809 716 1325 985}}
        }]
        set spine {723 0 1010 850}
    }
}

# pins
set pin_groups {
    scan    {{test_mode scan_en scan_in* scan_out*}            west  985 1065 Metal3}
    clocks  {{core_clk core_rst_n reg_clk reg_rst_n}           west 1075 1105 Metal3}
    axil    {{s_axil_*}                                       west 1115 1460 Metal3}
    channel {{s_chan_*}                                       notch  895 1320 Metal3}
    pixel   {{m_pix_*}                                        south 1760 2200 Metal2}
}

# placement
set reserve_sdc ""

# clock tree
# Inverters and single-strength buffers at the ends of the gated branches
# slowed by up to 0.4 ns on routed wires in the hub, which took core_clk's
# skew to 0.46 ns; a tree of buffers of drive 2 and up kept it at 0.29 ns.
set tree_build_options {-buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}}

# routing
# Closure rerouted Metal1 wires along the banks' top edges, 0.2 um from
# their wide Metal1 (M1.e).
set macro_metal1_keepout 0.5

# repair
# Routing in the hub and the spine adds up to 7% of load over the placement
# estimate on long nets, so design repair keeps a margin.
set design_repair_options {-cap_margin 20 -slew_margin 20}

# In shift mode the scan enable's routed load exceeded the estimate by over
# 30% on nets round the hub, so its tree is repaired again on global routes.
set scan_enable_repair_on_routes 1

# timing and extraction
# No setup reserve is kept for later changes, which the spare gates take.
set lag_reserves {acc 0 align 0}
set via_resistance lef
set scan_enable_timed 1
set scan_enable_cap_margin 20

# scan
set scan_out_gate sg13g2_and2_1
set scan_never_last {spare_*}
