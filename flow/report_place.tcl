source flow/common.tcl
source flow/settings/route.tcl
open_stage
require_constrained
set out $::env(STAGE_OUT)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# timing at the slow corner, ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout cap slew} > $out/setup.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
check_setup -verbose > $out/check_setup.txt
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]

# lag units
# Registers named acc and align in each lag unit hold the stages that keep
# room for the planned changes: 1.0 ns at accumulate, 1.5 ns at align.
set stages [open $out/lag_stages.txt w]
puts $stages [format "%-10s %-10s %10s %10s %s" unit stage slack_ns bound_ns endpoints]
set stage_faults 0
foreach {stage bound} {acc 1.0 align 1.5} {
    set slacks {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^(u_lag\d+)\.(.*)$} $name -> unit_name rest]} continue
        if {![string match "*$stage*" $rest] || [$inst findITerm D] eq "NULL"} continue
        set pin [get_pins -of_objects [get_cells $name] -filter "name == D"]
        dict lappend slacks $unit_name [get_property $pin slack_max]
    }
    foreach unit_name [lsort -dictionary [dict keys $slacks]] {
        set values [dict get $slacks $unit_name]
        set slack [tcl::mathfunc::min {*}$values]
        puts $stages [format "%-10s %-10s %10.3f %10.1f %d" $unit_name $stage $slack $bound [llength $values]]
        if {$slack < $bound} { incr stage_faults }
    }
}
close $stages

# global route estimate
global_route -verbose -allow_congestion -congestion_report_file $out/congestion.rpt -guide_file $out/route.guide
estimate_parasitics -global_routing
set routed_wns [sta::worst_slack -max]

# hub
# Routing demand in the hub is the length of guides in the preferred
# direction of each layer, over the tracks that the layer offers there.
set hub $hub_box
lassign [dbu {*}[lrange $hub 0 1]] hub_x0 hub_y0
lassign [dbu {*}[lrange $hub 2 3]] hub_x1 hub_y1
set demand {}
set guides [open $out/route.guide]
while {[gets $guides line] >= 0} {
    if {[llength $line] != 5} continue
    lassign $line x0 y0 x1 y1 layer
    set x0 [expr {max($x0, $hub_x0)}]; set x1 [expr {min($x1, $hub_x1)}]
    set y0 [expr {max($y0, $hub_y0)}]; set y1 [expr {min($y1, $hub_y1)}]
    if {$x1 <= $x0 || $y1 <= $y0} continue
    set along [expr {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "HORIZONTAL" ? $x1 - $x0 : $y1 - $y0}]
    dict incr demand $layer $along
}
close $guides
set hub_report [open $out/hub.txt w]
puts $hub_report [format "%-8s %12s %12s %8s %10s" layer demand_um tracks_um usage adjusted]
dict for {layer length} [lsort -stride 2 -index 0 $demand] {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set pitch [expr {$layer in {Metal1 Metal2 Metal3 Metal4 Metal5} ? ([$tech_layer getDirection] eq "HORIZONTAL" ? 0.42 : 0.48) : [$tech_layer getPitch] / double($unit)}]
    if {[$tech_layer getDirection] eq "HORIZONTAL"} {
        set supply [expr {([lindex $hub 3] - [lindex $hub 1]) / $pitch * ([lindex $hub 2] - [lindex $hub 0])}]
    } else {
        set supply [expr {([lindex $hub 2] - [lindex $hub 0]) / $pitch * ([lindex $hub 3] - [lindex $hub 1])}]
    }
    set adjustment [expr {[dict exists $layer_adjustments $layer] ? [dict get $layer_adjustments $layer] : 0}]
    set usage [expr {100.0 * $length / $unit / $supply}]
    puts $hub_report [format "%-8s %12.0f %12.0f %7.1f%% %9.1f%%" $layer [expr {$length / double($unit)}] $supply \
        $usage [expr {$usage / (1 - $adjustment)}]]
}
# Overflow is summed over the gcell edges of the congestion report, in the
# whole die and in the hub.
set overflow 0
set hub_overflow 0
set hub_edges 0
if {[file exists $out/congestion.rpt]} {
    set report [open $out/congestion.rpt]
    while {[gets $report line] >= 0} {
        if {[regexp {congestion:(\d+)} $line -> excess]} { continue }
        if {[regexp {\(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $line -> x0 y0 x1 y1]} {
            incr overflow $excess
            lassign [at_core 0 0] ox oy
            if {$x1 - $ox > [lindex $hub 0] && $x0 - $ox < [lindex $hub 2] && $y1 - $oy > [lindex $hub 1] && $y0 - $oy < [lindex $hub 3]} {
                incr hub_overflow $excess
                incr hub_edges
            }
        }
    }
    close $report
}
puts $hub_report "overflow in the hub: $hub_overflow tracks on $hub_edges gcell edges, of $overflow tracks in the die"
close $hub_report
if {[info exists demand_boxes]} { report_box_demand $out/route.guide $out/demand.txt }

# window ring data nets
# Each ring data pin is followed through buffers and inverters to the first
# other cell, normally its flop, adding up the half-perimeter of each net on
# the way.
proc net_span {net} {
    set xs {}; set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok x y
        if {$ok} { lappend xs $x; lappend ys $y }
    }
    if {[llength $xs] < 2} { return 0 }
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

proc repeater {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]}
}

proc to_flop {iterm} {
    set length 0
    set net [$iterm getNet]
    set seen [list [$iterm getInst]]
    while {$net ne "NULL"} {
        set length [expr {$length + [net_span $net]}]
        set next "NULL"
        set end ""
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {$inst in $seen} continue
            if {![repeater $inst]} { set end [$inst getName]; continue }
            lappend seen $inst
            foreach pin [$inst getITerms] {
                if {[$pin getNet] ne $net && [$pin getNet] ne "NULL" && [[$pin getMTerm] getSigType] eq "SIGNAL"} {
                    set next [$pin getNet]
                }
            }
        }
        if {$end ne "" || $next eq "NULL"} { return [list $length $end] }
        set net $next
    }
    list $length ""
}

set rings [open $out/ring_nets.txt w]
puts $rings [format "%-26s %-7s %5s %9s %9s  %s" ring pins nets max_um median_um "farthest cell"]
foreach inst [insts_of $ring_master] {
    foreach group {A_DIN A_DOUT} {
        set found {}
        foreach iterm [$inst getITerms] {
            if {![string match "$group*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
            lassign [to_flop $iterm] length flop
            lappend found [list [expr {$length / double($unit)}] $flop]
        }
        if {![llength $found]} continue
        set found [lsort -real -index 0 $found]
        puts $rings [format "%-26s %-7s %5d %9.1f %9.1f  %s" [$inst getName] $group [llength $found] \
            [lindex $found end 0] [lindex $found [expr {[llength $found] / 2}] 0] [lindex $found end 1]]
    }
}
close $rings

# summary
set cells 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($unit * $unit)}]
}
set macro_area 0.0
foreach inst [concat [insts_of $bank_master] [insts_of $ring_master]] {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($unit * $unit)}]
}
set core_area [expr {$core_width * $core_height - $notch_width * $notch_height}]
set summary [open $out/summary.txt w]
puts $summary [format "cells %d\ncell_area_um2 %.0f\nmacro_area_um2 %.0f\ncore_area_um2 %.0f\nutilization %.3f" \
    $cells $area $macro_area $core_area [expr {($area + $macro_area) / $core_area}]]
puts $summary [format "setup_worst_slack_ns %.3f\nsetup_tns_ns %.3f\nsetup_worst_slack_global_route_ns %.3f" \
    $wns $tns $routed_wns]
puts $summary "route_overflow_tracks $overflow\nhub_overflow_tracks $hub_overflow"
puts $summary "lag_stages_short $stage_faults"
close $summary
puts [read [open $out/summary.txt]]
