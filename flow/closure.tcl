source flow/common.tcl
source flow/settings/route.tcl
source flow/settings/repair.tcl
open_stage both
follow_tree
require_constrained
memory_hold_margin $memory_hold_margin
set out $::env(STAGE_OUT)

# repair on extracted wires
# Fillers leave no room for new cells, so they go first and come back after.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
remove_fillers
repair_on_routes $closure_setup_margin $closure_hold_margin
repair_antennas $diode_cell -ratio_margin $antenna_margin
filler_placement $fill_cells
global_connect
check_placement
detailed_route -output_drc $out/drc.rpt -bottom_routing_layer Metal1 -top_routing_layer $max_routing_layer -verbose 1
check_antennas -report_file $out/antenna.rpt

save_stage
