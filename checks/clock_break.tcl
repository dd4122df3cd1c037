source flow/common.tcl
source flow/settings/route.tcl
read_db $::env(STAGE_IN)
read_libraries

# delay cells at reg_clk's root
# Two delay cells put reg_clk's insertion delay well past core_clk's at
# both corners.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set box [[$block findBTerm reg_clk] getBBox]
set x [expr {[$box xMax] / double($unit) + 5}]
set y [expr {[$box yMin] / double($unit)}]
remove_fillers
foreach step {0 1} {
    set cell [insert_buffer -net [get_nets -of_objects [get_ports reg_clk]] -buffer_cell sg13g2_dlygate4sd3_1 \
        -location [list [expr {$x + 8 * $step}] $y] -buffer_name reg_clk_late -net_name reg_clk_late]
    puts "inserted [get_full_name $cell] at the root of reg_clk"
}
detailed_placement
filler_placement $fill_cells
global_connect
check_placement

# wires for the new nets
# Extraction refuses a layout with open nets, so the copy is routed again.
# The router keeps the existing wires and adds only the missing ones.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route
detailed_route -bottom_routing_layer Metal1 -top_routing_layer $max_routing_layer

write_db $::env(STAGE_OUT)/$top.odb
