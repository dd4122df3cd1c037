# 160 MHz speed grade of the ECO revision: changes to the 133 MHz settings

# placement
# No setup reserve is kept for later changes, because fixes after first
# silicon use the spare gates. The grade's own reserve is hold at the
# register interface's outputs.
set reserve_sdc constraints/reserve_g160.sdc

# The rings' read data is captured in strips along their pin edges: ring 1
# odd words above it, ring 0 even words below it. The hub gives those
# strips up.
if {[info exists regions] && ![dict exists $regions ring1_reads]} {
    dict set regions hub [list [lindex [dict get $regions hub] 0] \
        {600 832 1010 1490  1010 870 1482 1490  1482 870 1795 978}]
    set regions [list \
        ring1_reads {{u_window.g_prefetch*.odd_word*} {1010 830 1795 870}} \
        ring0_reads {{u_window.g_prefetch*.even_word*} {660 1490 1445 1528}} \
        {*}$regions]
}

# The spare gates and repair at the shorter period add about a point of
# utilization in the fixed outline, so the floorplan check allows a point
# either side of the plan's 44%.
set utilization_band 0.01

# clock tree
# The memories' read arcs take 5.2 to 5.6 ns of the 6.25 ns period at the
# slow corner, so their clock pins lead the registers by this much.
set memory_clock_lead 0.35

# routing
# Closure rerouted a Metal1 wire 0.2 um along a bank's edge (M1.e).
set macro_metal1_keepout 0.5

# repair
# Sign-off's fast corner reads hold at the register interface's outputs
# 50 to 70 ps below the flow's own estimate, so repair keeps 0.1 ns.
set hold_margin 0.1
set design_repair_on_routes 1
set scan_enable_timed 1
