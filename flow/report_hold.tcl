source flow/common.tcl
set out $::env(STAGE_OUT)

# fast corner alone, on its own extraction or on STAGE_SPEF
read_db $::env(STAGE_IN)
define_corners fast
foreach lib $fast_libs { read_liberty -corner fast $lib }
if {[info exists ::env(STAGE_SPEF)]} {
    read_spef -corner fast $::env(STAGE_SPEF)
} else {
    source $platform_dir/setRC.tcl
    if {$via_resistance eq "lef"} { via_resistance_from_lef }
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out/fast.spef
    read_spef -corner fast $out/fast.spef
}
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]

# ten worst endpoints
set block [ord::get_db_block]
set slacks {}
foreach inst [$block getInsts] {
    set d [$inst findITerm D]
    if {$d eq "NULL" || [$d getNet] eq "NULL"} continue
    set slack [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == D"] slack_min]
    if {$slack ne "INF"} { lappend slacks [list $slack [$inst getName]] }
}
set slacks [lsort -real -index 0 $slacks]
set listing [open $out/hold_endpoints.txt w]
foreach entry [lrange $slacks 0 199] { puts $listing "[lindex $entry 1] [format %.4f [lindex $entry 0]]" }
close $listing
set report [open $out/hold_fast.txt w]
puts $report [format "%-52s %10s" "ten worst hold endpoints, fast" slack_ns]
foreach entry [lrange $slacks 0 9] {
    puts $report [format "%-52s %10.3f" [lindex $entry 1] [lindex $entry 0]]
}

# endpoints that the ECOs reach
puts $report ""
puts $report [format "%-52s %10s" "worst hold by group, fast" slack_ns]
foreach {group pattern} {align_sum u_lag*.align_sum* status_flags u_status.* register_file u_reg_if.* } {
    set worst ""
    foreach entry $slacks {
        if {[string match $pattern [lindex $entry 1]]} { set worst [lindex $entry 0]; break }
    }
    if {$worst eq ""} { error "no hold endpoint in $group" }
    puts $report [format "%-52s %10.3f" $group $worst]
}
close $report
puts [read [open $out/hold_fast.txt]]
