source flow/common.tcl
set ::clock_tree_built 1
open_stage
set out $::env(STAGE_OUT)
set block [ord::get_db_block]
read_spef $::env(STAGE_SPEF)

# lag unit reserves on extracted wires and the built tree
set stages [open $out/lag_stages.txt w]
puts $stages [format "%-10s %-10s %10s %10s %s" unit stage slack_ns bound_ns endpoints]
set stage_faults 0
if {![info exists lag_reserves]} { set lag_reserves {acc 1.0 align 1.5} }
foreach {stage bound} $lag_reserves {
    set slacks {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^(u_lag\d+)\.(.*)$} $name -> unit_name rest]} continue
        if {![string match "*$stage*" $rest] || [$inst findITerm D] eq "NULL"} continue
        set pin [get_pins -of_objects [get_cells $name] -filter "name == D"]
        dict lappend slacks $unit_name [get_property $pin slack_max]
    }
    foreach unit_name [lsort -dictionary [dict keys $slacks]] {
        set slack [tcl::mathfunc::min {*}[dict get $slacks $unit_name]]
        puts $stages [format "%-10s %-10s %10.3f %10.1f %d" $unit_name $stage $slack $bound [llength [dict get $slacks $unit_name]]]
        if {$slack < $bound} { incr stage_faults }
    }
}
close $stages
puts [read [open $out/lag_stages.txt]]
if {$stage_faults} { error "$stage_faults lag unit stages keep less than their reserve" }

# memory read data
# The read path from each memory's data pins to its first register.
set reads [open $out/memory_reads.txt w]
puts $reads [format "%-34s %10s" memory slack_ns]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set slacks {}
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "INF"} { lappend slacks $slack }
    }
    if {![llength $slacks]} { error "[$inst getName]: no timed read data" }
    puts $reads [format "%-34s %10.3f" [$inst getName] [tcl::mathfunc::min {*}$slacks]]
}
close $reads
puts [read [open $out/memory_reads.txt]]
