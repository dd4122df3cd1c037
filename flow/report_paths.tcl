# Setup paths of a routed layout by class, slow corner, on given parasitics.
# Reads STAGE_IN (database), STAGE_SPEF, and the functional constraints at
# the period in CORE_PERIOD_NS; writes path_classes.txt and the worst path of
# each class to STAGE_OUT.
source flow/common.tcl
set ::clock_tree_built 1
open_stage
set out $::env(STAGE_OUT)
read_spef $::env(STAGE_SPEF)
set_propagated_clock [all_clocks]

# class of a path from its start and end pins
proc path_class {start end} {
    set start_cell [get_cells -quiet -of_objects [get_pins -quiet $start]]
    set end_cell [get_cells -quiet -of_objects [get_pins -quiet $end]]
    set start_ref [expr {[llength $start_cell] ? [get_property $start_cell ref_name] : "port"}]
    set end_ref [expr {[llength $end_cell] ? [get_property $end_cell ref_name] : "port"}]
    if {[string match RM_IHPSG13_1P* $start_ref]} { return "ring read data" }
    if {[string match RM_IHPSG13_2P* $start_ref]} { return "bank read data" }
    if {[string match RM_IHPSG13_* $end_ref]} { return "memory inputs" }
    if {$start_ref eq "port" || $end_ref eq "port"} { return "ports" }
    if {[string match u_lag*.align* $end]} { return "lag align stage" }
    if {[string match u_lag*.acc* $end]} { return "lag accumulate stage" }
    if {[string match u_lag* $end]} { return "lag other" }
    if {[string match *sg13g2_*lgcp* $end_ref]} { return "clock gate enables" }
    return "other registers"
}

set limit [expr {[info exists ::env(SLACK_LIMIT)] ? $::env(SLACK_LIMIT) : 0.5}]
set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
              -slack_max $limit -sort_by_slack]
set classes {}
foreach path_end $ends {
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    set class [path_class $start $end]
    if {![dict exists $classes $class]} {
        dict set classes $class [dict create worst $slack count 0 failing 0 start $start end $end tns 0.0]
    }
    dict with classes $class {
        incr count
        if {$slack < 0} { incr failing; set tns [expr {$tns + $slack}] }
    }
}

set report [open $out/path_classes.txt w]
puts $report "period core_clk [get_property [get_clocks core_clk] period] ns, endpoints with slack below $limit ns, slow corner"
puts $report [format "%-22s %9s %9s %9s %9s  %s" class worst_ns tns_ns failing below worst_endpoint]
set order [lsort -real -index 1 [lmap class [dict keys $classes] { list $class [dict get $classes $class worst] }]]
foreach item $order {
    set class [lindex $item 0]
    dict with classes $class {
        puts $report [format "%-22s %9.3f %9.3f %9d %9d  %s <- %s" $class $worst $tns $failing $count $end $start]
    }
}
close $report
puts [read [open $out/path_classes.txt]]

# the worst path of each class, in full
set paths [open $out/path_details.txt w]
foreach item $order {
    set class [lindex $item 0]
    puts $paths "### $class"
    set start [dict get $classes $class start]
    set end [dict get $classes $class end]
    set from [expr {[llength [get_ports -quiet $start]] ? [get_ports $start] : [get_pins $start]}]
    set to [expr {[llength [get_ports -quiet $end]] ? [get_ports $end] : [get_pins $end]}]
    with_output_to_variable text { report_checks -path_delay max -from $from -to $to -fields {fanout cap slew} -digits 3 }
    puts $paths $text
}
close $paths
