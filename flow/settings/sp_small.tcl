# low-power derivative in the smaller outline: revision B's settings, with
# the outline, macros, regions and pins replanned
source flow/settings/sp.tcl

# outline
# The largest L of the released shape within 2,900,000 um2 on the die's
# bounding box: 362 rows and 4300 sites.
set core_width 2064.00
set core_height 1368.36
set notch_width 833.76
set notch_height 555.66
set utilization_max 0.60
# Revision B's routed cells (615,200 um2) and the macros (682,310 um2) fill
# 54.96% of the 2,361,008 um2 L core.
set utilization_plan 0.55
set utilization_band 0.01

# ring 1's pins under the notch reach the hub through the strip above it
set notch_strip_min 59.5

# floorplans
# Ring 1 is lowered to y 634 for a 59.92 um strip under the notch, ring 0
# ends 35.76 um short of the notch edge, and the plans differ in the
# spine's width alone. A trial build sets SP_SMALL_FLOORPLAN.
set sp_small_floorplan 2
if {[info exists ::env(SP_SMALL_FLOORPLAN)]} { set sp_small_floorplan $::env(SP_SMALL_FLOORPLAN) }
set east_x [dict get {1 865.00 2 838.00} $sp_small_floorplan]

set bank_slots [subst {
    {$east_x 407.56 MX} {$east_x 268.78 R0} {$east_x 20.00 MX}
    {20.00 656.34 R0} {20.00 407.56 MX} {20.00 268.78 R0} {20.00 20.00 MX}
}]
set ring_places [subst {
    0 {410.00 1229.58 R0}
    1 {$east_x 634.00 MX}
}]
set spine [list 616 0 $east_x 656]
set hub_box {250 800 1230 1229}
set normalizer_x [expr {$east_x + 620}]
set normalizer_top_x [expr {$east_x + 800}]
set regions [subst {
    normalizer {{u_rsqrt.* u_recip.* u_pair_buffer.* u_lag*.* u_status.* u_pixel.*}
                {$normalizer_x 0 2064 614  $normalizer_top_x 614 2064 812}}
    registers  {{u_reg_if.* u_reg_reset.*}
                {0 866 250 1368}}
    hub        {{u_input.* u_rows.* u_sched.* u_window.* u_operands.*}
                {$hub_box  250 1229 405 1368  616 656 $east_x 800}}
}]

# routing demand reported at placement and at the route stage
set demand_boxes [subst {
    ring1_strip {1230.24 [expr {634 + 118.78}] [expr {$east_x + 784.48}] 812.70}
    spine_mouth {616.48 656 $east_x 800}
    hub         {$hub_box}
}]

# pins
set pin_groups {
    scan    {{test_mode scan_en scan_in* scan_out*}            west  882  962 Metal3}
    clocks  {{core_clk core_rst_n reg_clk reg_rst_n}           west  972 1002 Metal3}
    axil    {{s_axil_*}                                       west 1012 1354 Metal3}
    channel {{s_chan_*}                                       notch  825 1235 Metal3}
    pixel   {{m_pix_*}                                        south 1618 2048 Metal2}
}
