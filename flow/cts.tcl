source flow/common.tcl
source flow/settings/cts.tcl
open_stage both
keep_reserves
estimate_parasitics -placement

# trees
# A memory clock lead is built as skew: the memories' clock pins get a
# latency that much below the registers', which the tree builder realizes
# and then removes.
set tree_options [tree_limits $clock_slew $clock_skew]
if {$memory_clock_lead > 0} {
    set memories [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
    set_clock_latency -$memory_clock_lead [concat [get_pins -of_objects $memories -filter "name == A_CLK"] \
                                                  [get_pins -of_objects $memories -filter "name == B_CLK"]]
    lappend tree_options {*}[latency_as_skew]
}
lappend tree_options {*}$tree_build_options
clock_tree_synthesis -sink_clustering_size $leaf_fanout -sink_clustering_max_diameter $leaf_diameter {*}$tree_options

follow_tree
keep_reserves

# equal insertion delays
# The chip moves both clock ports together, so reg_clk gets buffers at its
# root while that brings its mean arrival nearer to core_clk's. The buffers
# scale faster between corners than core_clk's long tree, so the count that
# is kept makes the larger of the two corners' gaps smallest.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
proc insertion_gap {} {
    set gaps [lmap corner {slow fast} { expr {abs([mean_clock_arrival reg_clk $corner] - [mean_clock_arrival core_clk $corner])} }]
    tcl::mathfunc::max {*}$gaps
}
set box [[$block findBTerm reg_clk] getBBox]
set x [expr {[$box xMax] / double($unit) + 5}]
set y [expr {[$box yMin] / double($unit)}]
set added 0
set gap [insertion_gap]
while {1} {
    set buffer [insert_buffer -net [get_nets -of_objects [get_ports reg_clk]] -buffer_cell $delay_buffer \
        -location [list [expr {$x + 6 * $added}] $y] -buffer_name reg_clk_delay -net_name reg_clk_delay]
    estimate_parasitics -placement
    set next [insertion_gap]
    if {$next >= $gap} {
        remove_buffers [get_full_name $buffer]
        estimate_parasitics -placement
        break
    }
    incr added
    set gap $next
}
puts [format "reg_clk delay buffers: %d, insertion delays apart by at most %.3f ns" $added $gap]

# status flags leaf
# The leaf that clocks the status flags keeps one sink free for a later flag.
# A full leaf hands its nearest other sink to the closest leaf with room.
proc sinks_of {net} {
    lmap iterm [$net getITerms] { if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} { set iterm } else continue }
}
proc leaf_driver {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
    return ""
}
set leaves {}
foreach inst [$block getInsts] {
    if {![string match u_status.* [$inst getName]]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    dict set leaves [[$clock getNet] getName] [$clock getNet]
}
dict for {name net} $leaves {
    set sinks [sinks_of $net]
    if {[llength $sinks] < $leaf_fanout} continue
    set candidates {}
    foreach other [$block getNets] {
        if {$other eq $net || [$other getSigType] ne "CLOCK"} continue
        set other_driver [leaf_driver $other]
        if {$other_driver eq "" || ![string match sg13g2_buf* [[$other_driver getMaster] getName]]} continue
        if {[llength [sinks_of $other]] >= $leaf_fanout - 1} continue
        # A branch net may have room too, but a register on it is clocked early.
        set branch 0
        foreach sink [sinks_of $other] {
            if {[string match sg13g2_buf* [[[$sink getInst] getMaster] getName]]} { set branch 1 }
        }
        if {$branch} continue
        lappend candidates $other
    }
    set best {}
    foreach sink $sinks {
        if {[string match u_status.* [[$sink getInst] getName]]} continue
        lassign [$sink getAvgXY] ok sx sy
        foreach other $candidates {
            set box [[leaf_driver $other] getBBox]
            set distance [expr {abs([$box xMin] - $sx) + abs([$box yMin] - $sy)}]
            if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $sink $other] }
        }
    }
    if {![llength $best]} { error "status leaf $name: no leaf nearby has room" }
    lassign $best distance sink other
    $sink disconnect
    $sink connect $other
    puts "status leaf $name: [[$sink getInst] getName] moved to [$other getName], [expr {$distance / double($unit)}] um away"
}

detailed_placement
check_placement
global_connect
estimate_parasitics -placement

# reports
set out $::env(STAGE_OUT)
report_clocks $out/clocks.txt
set clocks [open $out/clocks.txt a]
puts $clocks ""
dict for {name net} $leaves {
    puts $clocks "status leaf $name: [llength [sinks_of $net]] of $leaf_fanout sinks"
}
close $clocks
puts [read [open $out/clocks.txt]]
report_clock_skew > $out/skew.txt

save_stage
