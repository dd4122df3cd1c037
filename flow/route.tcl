source flow/common.tcl
source flow/settings/route.tcl
source flow/settings/repair.tcl
open_stage both
follow_tree
require_constrained
memory_hold_margin $memory_hold_margin
set out $::env(STAGE_OUT)

# Metal1 blockage round the memories
if {$macro_metal1_keepout > 0} {
    set block [ord::get_db_block]
    set width [expr {round($macro_metal1_keepout * [$block getDbUnitsPerMicron])}]
    set metal1 [[ord::get_db_tech] findLayer Metal1]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        odb::dbObstruction_create $block $metal1 [expr {$x0 - $width}] [expr {$y0 - $width}] $x0 [expr {$y1 + $width}]
        odb::dbObstruction_create $block $metal1 $x1 [expr {$y0 - $width}] [expr {$x1 + $width}] [expr {$y1 + $width}]
        odb::dbObstruction_create $block $metal1 $x0 [expr {$y0 - $width}] $x1 $y0
        odb::dbObstruction_create $block $metal1 $x0 $y1 $x1 [expr {$y1 + $width}]
    }
}

# global route
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
# A floorplan trial keeps the first routes' guides and overflow for its table.
set route_report_options {}
if {[info exists demand_boxes]} { set route_report_options [list -verbose -guide_file $out/route.guide] }
global_route -congestion_report_file $out/congestion.rpt {*}$route_report_options
estimate_parasitics -global_routing
report_corners $out/timing_global.txt
if {[info exists demand_boxes]} { report_box_demand $out/route.guide $out/demand.txt }

# repair on global routes, only where a check fails
if {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0} {
    global_route -start_incremental
    repair_timing -setup
    if {$design_repair_on_routes} { repair_design }
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    global_route -end_incremental -congestion_report_file $out/congestion_repair.rpt
    estimate_parasitics -global_routing
    report_corners $out/timing_global.txt
}

# scan enable tree on global routes
# Where shift mode times scan_en, its tree is repaired once more with the
# enable free, on the global routes' detours, which placement estimates miss.
if {$scan_enable_timed && $scan_enable_repair_on_routes} {
    unset_case_analysis [get_ports scan_en]
    global_route -start_incremental
    repair_design {*}$design_repair_options
    detailed_placement
    global_route -end_incremental -congestion_report_file $out/congestion_scan_enable.rpt
    estimate_parasitics -global_routing
    set_case_analysis 0 [get_ports scan_en]
    report_corners $out/timing_global.txt
}

# antennas
repair_antennas $diode_cell -ratio_margin $antenna_margin
check_placement

# fill
filler_placement $fill_cells
global_connect
check_placement

# detailed route
detailed_route -output_drc $out/drc.rpt -bottom_routing_layer Metal1 -top_routing_layer $max_routing_layer -verbose 1
check_antennas -report_file $out/antenna.rpt

save_stage
