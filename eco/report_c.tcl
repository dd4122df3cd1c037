source flow/common.tcl
set out $::env(STAGE_OUT)
set corner $::env(CORNER)
set check [expr {$corner eq "slow" ? "max" : "min"}]
grade_settings

# one corner, on sign-off's extraction or the flow's own
read_db $::env(STAGE_IN)
define_corners $corner
foreach lib [expr {$corner eq "slow" ? $slow_libs : $fast_libs}] { read_liberty -corner $corner $lib }
if {[info exists ::env(STAGE_SPEF)]} {
    read_spef -corner $corner $::env(STAGE_SPEF)
    set source signoff
} else {
    source $platform_dir/setRC.tcl
    if {[info exists ::env(ECO_VIAS)] && $::env(ECO_VIAS) eq "lef"} {
        source eco/spares.tcl
        lef_via_resistance
    }
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out/$corner.nominal.spef
    exec python3 flow/spef_scale.py $out/$corner.nominal.spef [expr {$corner eq "slow" ? 1.12 : 0.88}] $out/$corner.spef
    file delete $out/$corner.nominal.spef
    read_spef -corner $corner $out/$corner.spef
    set source [expr {[info exists ::env(ECO_VIAS)] ? "flow, $::env(ECO_VIAS) vias," : "flow"}]
}
set ::clock_tree_built 1
read_constraints constraints/func.sdc
source $::env(ECO_NETS)
source $::env(ECO_TOUCHED)

set block [ord::get_db_block]
set used [dict create]
if {[file exists $::env(ECO_USED)]} {
    foreach line [split [string trim [read [open $::env(ECO_USED)]]] \n] { dict set used [lindex $line 1] [lindex $line 0] }
}

proc worst {pins} {
    if {![llength $pins]} { return "-" }
    with_output_to_variable text { report_checks -path_delay $::check -to $pins -format end -digits 3 }
    if {![regexp {([-\d.]+) \((MET|VIOLATED)\)} $text -> slack]} { return "-" }
    return $slack
}

proc through {net} {
    with_output_to_variable text { report_checks -path_delay $::check -through [get_nets $net] -format end -digits 3 }
    if {![regexp {([-\d.]+) \((MET|VIOLATED)\)} $text -> slack]} { return "-" }
    return $slack
}

proc d_pins {pattern} {
    set pins {}
    foreach inst [$::block getInsts] {
        if {![string match $pattern [string map {\\ {}} [$inst getName]]] || [$inst findITerm D] eq "NULL"} continue
        lappend pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == D"]
    }
    return $pins
}

proc flop_named {label fallback} {
    if {[dict exists $::used $label]} { return [dict get $::used $label] }
    return $fallback
}

proc leaf_pins {net} {
    set pins {}
    set found [$::block findNet $net]
    if {$found eq "NULL"} { return {} }
    foreach iterm [$found getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [$inst findITerm D] ne "NULL"} {
            lappend pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == D"]
        }
    }
    return $pins
}

set report [open $out/touched_$corner.txt w]
puts $report [format "%-44s %9s" "touched paths, $check, $corner, $source extraction" slack_ns]

# rounding and the align stage of each lag unit
foreach lag {1 2 3 4 5 6} {
    set unit u_lag$lag
    puts $report [format "%-44s %9s" "$unit align stage" [worst [d_pins $unit.align_*]]]
    foreach key {round round_even round_odd} suffix {"" _even _odd} {
        if {![dict exists $eco_nets $unit $key]} continue
        set net [lindex [dict get $eco_nets $unit $key] 0]
        if {[$block findNet $unit.round_truncated$suffix] ne "NULL"} { set net $unit.round_truncated$suffix }
        puts $report [format "%-44s %9s" "$unit rounding$suffix" [through $net]]
    }
}

# register bit, its read, and the row and align stages
foreach {label fallback} {
    u_reg_if.truncate {u_reg_if.max_lag\[0\]*}
    u_sched.row_truncate {u_sched.row_max_lag\[0\]*}
    align_truncate {}
} {
    set flop [flop_named $label $fallback]
    set name [expr {[dict exists $used $label] ? $label : "$label (before: [string map {\\ {} * {}} $fallback])"}]
    puts $report [format "%-44s %9s" $name [worst [d_pins $flop]]]
}
puts $report [format "%-44s %9s" "u_reg_if.read_value\[4\]" [worst [d_pins {u_reg_if.read_value\[4\]*}]]]

# clock leaves that gained a sink, and the flops that gained a scan input
foreach leaf $eco_leaves {
    puts $report [format "%-44s %9s" "leaf $leaf" [worst [leaf_pins $leaf]]]
}
foreach neighbour $eco_neighbours {
    set pins [get_pins -of_objects [get_cells $neighbour] -filter "name == SCD"]
    puts $report [format "%-44s %9s" "scan input of $neighbour" [worst $pins]]
}
close $report
puts [read [open $out/touched_$corner.txt]]

# the worst hold endpoints, for a side-by-side of both extractions
if {$corner eq "fast"} {
    set slacks {}
    foreach inst [$block getInsts] {
        foreach pin {D SCD} {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            set slack [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == $pin"] slack_min]
            if {$slack ne "INF"} { lappend slacks [list $slack "[$inst getName]/$pin"] }
        }
    }
    set report [open $out/worst_fast.txt w]
    foreach entry [lrange [lsort -real -index 0 $slacks] 0 199] {
        puts $report [format "%-60s %9.3f" [lindex $entry 1] [lindex $entry 0]]
    }
    close $report
}
