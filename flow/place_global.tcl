source flow/common.tcl
source flow/settings/route.tcl
source flow/settings/place.tcl
open_stage
keep_reserves

set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# lanes, from their banks
# The two lanes whose banks face one channel share a region: the channel,
# and the half of the spine beside it. Regions may not overlap.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
lassign [at_core 0 0] x_shift y_shift
lassign $spine spine_x0 spine_y0 spine_x1 spine_y1
set spine_middle [expr {($spine_x0 + $spine_x1) / 2.0}]
set channel_boxes {}
set channel_lanes {}
foreach bank [insts_of $bank_master] {
    set lane [regsub {\.u_bank\..*$} [$bank getName] {}]
    set box [$bank getBBox]
    set x0 [expr {[$box xMin] / double($unit) - $x_shift}]
    set x1 [expr {[$box xMax] / double($unit) - $x_shift}]
    if {[$bank getOrient] eq "MX"} {
        set y0 [expr {[$box yMax] / double($unit) - $y_shift}]
        set y1 [expr {$y0 + $lane_channel}]
    } else {
        set y1 [expr {[$box yMin] / double($unit) - $y_shift}]
        set y0 [expr {$y1 - $lane_channel}]
    }
    set west [expr {$x1 <= $spine_middle}]
    set key [format "channel_%s_%.0f" [expr {$west ? "west" : "east"}] $y0]
    set half [expr {$west ? [list [expr {max($x1, $spine_x0)}] $y0 $spine_middle $y1] \
                           : [list $spine_middle $y0 [expr {min($x0, $spine_x1)}] $y1]}]
    dict set channel_boxes $key [list $x0 $y0 $x1 $y1 {*}$half]
    dict lappend channel_lanes $key "[string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} $lane].*"
}
dict for {key boxes} $channel_boxes {
    lappend regions $key [list [dict get $channel_lanes $key] $boxes]
}

# regions
# A cell joins the first region that names it. Macros that a pattern names
# join too: without them the lanes packed closer to the spine, and 8% of the
# die asked for more routing than it has, against 4% with them.
foreach {name spec} $regions {
    lassign $spec patterns boxes
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach {x0 y0 x1 y1} $boxes {
        odb::dbBox_create $region {*}[dbu $x0 $y0] {*}[dbu $x1 $y1]
    }
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL"} continue
        set instance_name [$inst getName]
        foreach pattern $patterns {
            if {[string match $pattern $instance_name]} { $group addInst $inst; incr members; break }
        }
    }
    puts "region $name: $members cells"
}

global_placement -timing_driven -routability_driven -density $place_density

save_stage
