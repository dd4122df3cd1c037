source flow/common.tcl
source flow/settings/route.tcl
source flow/settings/repair.tcl
open_stage both
follow_tree
require_constrained
memory_hold_margin $memory_hold_margin
set out $::env(STAGE_OUT)

# global route
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $out/congestion.rpt
estimate_parasitics -global_routing
report_corners $out/timing_global.txt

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
