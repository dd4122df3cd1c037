# low-power derivative: ECO D's function with single-port pair-sum banks, at
# 133 MHz in a smaller L; changes to the 133 MHz settings

# memories
set bank_master RM_IHPSG13_1P_256x48_c2_bm_bist
set cell_lefs [list $platform_dir/lef/sg13g2_stdcell.lef \
                    $sram_dir/lef/$ring_master.lef $sram_dir/lef/$bank_master.lef]
set slow_libs [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                    $sram_dir/lib/${ring_master}_slow_1p08V_125C.lib \
                    $sram_dir/lib/${bank_master}_slow_1p08V_125C.lib]
set fast_libs [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                    $sram_dir/lib/${ring_master}_fast_1p32V_m55C.lib \
                    $sram_dir/lib/${bank_master}_fast_1p32V_m55C.lib]

# outline
# The largest die of the released shape on the row and site grid within the
# die area goal: 380 rows, less its upper right 40% by 40%. The margins are
# the released ones.
set core_width 2165.76
set core_height 1436.40
set notch_width 874.56
set notch_height 582.12
set utilization_max 0.60
# Revision B's synthesized cells (482,915 um2) grow by release 1.5's ratio of
# routed to synthesized cell area (1.259) to about 608,000 um2, which with
# the macros' 682,310 um2 fills 49.6% of the L core.
set utilization_plan 0.50
set utilization_band 0.01

# floorplans
# Banks are 596.48 x 118.78 um and rings 784.48 x 118.78 um, every macro
# with its pins along one long edge. Each trial keeps the released columns
# of banks either side of a spine, three banks in the east one, with ring 1
# on the west column and ring 0 along the arm's top edge. A trial build
# sets SP_FLOORPLAN.
set sp_floorplan 2
if {[info exists ::env(SP_FLOORPLAN)]} { set sp_floorplan $::env(SP_FLOORPLAN) }

switch $sp_floorplan {
    1 {
        set bank_slots {
            {960.00 407.56 MX} {960.00 268.78 R0} {960.00 20.00 MX}
            {20.00 656.34 R0} {20.00 407.56 MX} {20.00 268.78 R0} {20.00 20.00 MX}
        }
        set ring_places {
            0 {460.00 1297.62 R0}
            1 {20.00 795.12 MX}
        }
        set hub_box {250 934 1291 1297}
        set regions [subst {
            normalizer {{u_rsqrt.* u_recip.* u_pair_buffer.* u_lag*.* u_status.* u_pixel.*}
                        {1580 0 2165 854  1300 676 1580 854}}
            registers  {{u_reg_if.* u_reg_reset.*}
                        {0 934 250 1436}}
            hub        {{u_input.* u_rows.* u_sched.* u_window.* u_operands.*}
                        {$hub_box  250 1297 455 1436  660 676 1291 934}}
        }]
        set spine {616 0 960 800}
    }
    2 {
        set bank_slots {
            {960.00 407.56 MX} {960.00 268.78 R0} {960.00 20.00 MX}
            {20.00 656.34 R0} {20.00 407.56 MX} {20.00 268.78 R0} {20.00 20.00 MX}
        }
        set ring_places {
            0 {460.00 1297.62 R0}
            1 {960.00 676.00 MX}
        }
        set hub_box {250 800 1291 1297}
        set regions [subst {
            normalizer {{u_rsqrt.* u_recip.* u_pair_buffer.* u_lag*.* u_status.* u_pixel.*}
                        {1580 0 2165 656  1760 656 2165 854}}
            registers  {{u_reg_if.* u_reg_reset.*}
                        {0 934 250 1436}}
            hub        {{u_input.* u_rows.* u_sched.* u_window.* u_operands.*}
                        {$hub_box  250 1297 455 1436  616 656 960 800}}
        }]
        set spine {616 0 960 656}
    }
    3 {
        set bank_slots {
            {1091.00 407.56 MX} {1091.00 268.78 R0} {1091.00 20.00 MX}
            {208.00 656.34 R0} {208.00 407.56 MX} {208.00 268.78 R0} {208.00 20.00 MX}
        }
        set ring_places {
            0 {460.00 1297.62 R0}
            1 {20.00 795.12 MX}
        }
        set hub_box {250 934 1291 1297}
        set regions [subst {
            normalizer {{u_rsqrt.* u_recip.* u_pair_buffer.* u_lag*.* u_status.* u_pixel.*}
                        {1700 0 2165 854  1300 676 1700 854}}
            registers  {{u_reg_if.* u_reg_reset.*}
                        {0 934 250 1436}}
            hub        {{u_input.* u_rows.* u_sched.* u_window.* u_operands.*}
                        {$hub_box  250 1297 455 1436  804 676 1291 934}}
        }]
        set spine {804 0 1091 800}
    }
}

# pins
set pin_groups {
    scan    {{test_mode scan_en scan_in* scan_out*}            west  950 1030 Metal3}
    clocks  {{core_clk core_rst_n reg_clk reg_rst_n}           west 1040 1070 Metal3}
    axil    {{s_axil_*}                                       west 1080 1422 Metal3}
    channel {{s_chan_*}                                       notch  872 1282 Metal3}
    pixel   {{m_pix_*}                                        south 1720 2150 Metal2}
}

# placement
set reserve_sdc ""
set spare_settings flow/settings/spares_sp.tcl

# Setup repair took the core reset's port buffer out of its 3 ns path to the
# synchronizer, so the data and reset inputs keep their port buffers. In
# revision B timing-driven placement left scan_en on two cells, one of them
# on the register reset synchronizer with 18 ps of shift-mode hold, so a
# port on more than one cell gets a buffer first.
set kept_port_nets {core_rst_n reg_rst_n s_chan_* s_axil_* scan_in* scan_en}
set port_buffer_cell sg13g2_buf_4

# clock tree
# Inverters and single-strength buffers at the ends of the gated branches
# slowed by up to 0.4 ns on routed wires in the area-reduced derivative's
# hub, so the tree keeps to buffers of drive 2 and up.
set tree_build_options {-buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}}

# routing
# Metal1 wires keep clear of the macros' wide Metal1 edges (M1.e).
set macro_metal1_keepout 0.5

# repair
set design_repair_options {-cap_margin 20 -slew_margin 20}
set scan_enable_repair_on_routes 1

# timing and extraction
set lag_reserves {acc 0 align 0}
set via_resistance lef
set scan_enable_timed 1
set scan_enable_cap_margin 20

# scan
set scan_out_gate sg13g2_and2_1
set scan_never_last {spare_*}

# clock tree for power
# Leaves of up to 16 sinks within 120 um take 412 fewer clock buffers than the
# released leaves of 8 within 80 um, 0.75 mW less in the tree, with less skew.
set leaf_fanout 16
set leaf_diameter 120

# flow items for power, judged after layout: a trial build sets SP_FLOW_PLAN
# 1: the released leaves, with power recovery after setup repair
# 2: the released leaves alone
set sp_flow_plan 0
if {[info exists ::env(SP_FLOW_PLAN)]} { set sp_flow_plan $::env(SP_FLOW_PLAN) }
if {$sp_flow_plan in {1 2}} {
    set leaf_fanout 8
    set leaf_diameter 80
}
if {$sp_flow_plan == 1} { set recover_power_percent 100 }
