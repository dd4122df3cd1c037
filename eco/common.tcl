source flow/common.tcl
source flow/settings/route.tcl
source flow/settings/repair.tcl
source flow/settings/scan.tcl
source flow/settings/cts.tcl

set eco_cells {}
set eco_touched {}
set eco_anchors [dict create]
set eco_splices {}
set hold_cell sg13g2_dlygate4sd1_1

proc eco_open {} {
    open_stage both
    uplevel #0 [list source $::env(ECO_NETS)]
    set_routing_layers -signal $::min_routing_layer-$::max_routing_layer -clock $::min_routing_layer-$::max_routing_layer
    foreach {layer adjustment} $::layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -start_incremental
}

proc found {args} {
    if {![dict exists $::eco_nets {*}$args]} { error "the net search gave no [join $args { }]" }
    dict get $::eco_nets {*}$args
}

proc found_net {unit key} {
    lassign [found $unit $key] name inverted
    list [net_named $name] $inverted
}

proc pins_of {inputs nets} {
    set pins {}
    foreach input $inputs net $nets { if {$net ne ""} { lappend pins $input $net } }
    return $pins
}

proc net_named {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "no net $name" }
    return $net
}

proc inst_named {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "no cell $name" }
    return $inst
}

proc touch {net} {
    if {$net ni $::eco_touched} { lappend ::eco_touched $net }
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} { error "net $name exists" }
    touch $net
    return $net
}

# a new cell, pins given as name and net, and optionally the cells that it
# is to be placed among
proc add_cell {master name pins {anchors {}}} {
    set library_cell [[ord::get_db] findMaster $master]
    if {$library_cell eq "NULL"} { error "no master $master" }
    set inst [odb::dbInst_create [ord::get_db_block] $library_cell $name]
    if {$inst eq "NULL"} { error "cell $name exists" }
    foreach {pin net} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "$master has no pin $pin" }
        $iterm connect $net
        touch $net
    }
    lappend ::eco_cells $inst
    if {[llength $anchors]} { dict set ::eco_anchors $inst $anchors }
    return $inst
}

# the output net of a new cell
# The net takes the name and the cell a suffix, since a netlist reader
# refuses a cell and a wire of one name.
proc driven {master name pins {anchors {}}} {
    set out [new_net $name]
    set inst [add_cell $master ${name}_cell $pins $anchors]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { $iterm connect $out }
    }
    return $out
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "[$net getName] has no driver"
}

proc move_pin {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} { touch $old }
    $iterm disconnect
    $iterm connect $net
    touch $net
}

proc loads_of {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr count } }
    return $count
}

# Liberty's fanout limit binds every net that gained a load, clock leaves too.
proc check_fanout {} {
    set full {}
    foreach net $::eco_touched {
        if {[loads_of $net] > $::leaf_fanout} { lappend full "[$net getName] ([loads_of $net])" }
    }
    if {[llength $full]} { error "nets over the fanout limit: [join $full {, }]" }
}

# the constant that a net carries through buffers and inverters from a tie cell
proc constant_of {net} {
    set inverted 0
    while {1} {
        set driver [driver_of $net]
        set master [[$driver getMaster] getName]
        if {$master eq "sg13g2_tiehi"} { return [expr {1 - $inverted}] }
        if {$master eq "sg13g2_tielo"} { return $inverted }
        if {[string match sg13g2_inv_* $master]} {
            set inverted [expr {1 - $inverted}]
        } elseif {![string match sg13g2_buf_* $master]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
}

# The scan path from a flop's output: the next flop's scan input or a scan
# output, directly or through buffers, inverters and hold delay cells.
proc on_scan_path {master} {
    expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] ||
          [string match sg13g2_dlygate* $master]}
}

proc scan_loads {net {depth 0}} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend found $bterm }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "SCD"} { lappend found $iterm; continue }
        set inst [$iterm getInst]
        if {$depth < 8 && [on_scan_path [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL" &&
                    [llength [scan_loads [$output getNet] [expr {$depth + 1}]]]} { lappend found $iterm }
            }
        }
    }
    return $found
}

proc chain_of {inst} {
    set net [[$inst findITerm Q] getNet]
    for {set steps 0} {$steps < 100000} {incr steps} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} { error "[$inst getName]: [llength $loads] scan paths from [$net getName]" }
        set load [lindex $loads 0]
        if {[string match *dbBTerm* $load]} {
            regexp {\[(\d+)\]} [$load getName] -> index
            return $index
        }
        set next [$load getInst]
        set output [expr {[[$load getMTerm] getName] eq "SCD" ? [$next findITerm Q] : ""}]
        if {$output eq ""} {
            foreach iterm [$next getITerms] { if {[$iterm isOutputSignal]} { set output $iterm } }
        }
        set net [$output getNet]
    }
    error "[$inst getName]: no scan output"
}

# A new flop takes its neighbour's scan enable, tie and clock leaf, and
# goes right before it in its scan chain, where the scan input is the
# neighbour's own pin. Its output net has the register's name, and the flop
# that name with the neighbour's suffix of register kind.
proc add_flop {name d clock neighbour} {
    set reset [[$neighbour findITerm RESET_B] getNet]
    if {[constant_of $reset] ne "1"} { error "[$neighbour getName]: RESET_B is not tied high" }
    set chain [chain_of $neighbour]
    set scan_input [$neighbour findITerm SCD]
    set q [new_net $name]
    set kind [string range [$neighbour getName] [string first \$ [$neighbour getName]] end]
    if {![string match {$*} $kind]} { set kind _reg }
    set inst [add_cell [dict get $::scan_flops sg13g2_dfrbpq_1] $name$kind [list D $d CLK $clock RESET_B $reset \
        SCE [[$neighbour findITerm SCE] getNet] SCD [$scan_input getNet] Q $q] [list $neighbour]]
    move_pin $scan_input $q
    puts "eco: [$inst getName] clocked by [$clock getName], [loads_of $clock] sinks"
    lappend ::eco_splices "scan: spliced [$inst getName] into chain $chain before [$neighbour getName]"
    return $q
}

# placement
# Each new cell aims at the mean place of its anchors, or else of the pins
# that it shares with existing cells, or of its new neighbours.
proc pin_place {iterm} {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} { lassign [[$iterm getInst] getLocation] x y }
    list $x $y
}

proc place_new_cells {label} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set new [dict create]
    set waiting {}
    foreach inst $::eco_cells {
        dict set new $inst 1
        if {[$inst getPlacementStatus] eq "NONE"} { lappend waiting $inst }
    }

    set targets [dict create]
    dict for {inst anchors} $::eco_anchors {
        if {$inst ni $waiting} continue
        set xs [lmap anchor $anchors { expr {([[$anchor getBBox] xMin] + [[$anchor getBBox] xMax]) / 2} }]
        set ys [lmap anchor $anchors { [$anchor getBBox] yMin }]
        dict set targets $inst [list [expr {round(double([tcl::mathop::+ {*}$xs]) / [llength $xs])}] \
                                     [expr {round(double([tcl::mathop::+ {*}$ys]) / [llength $ys])}]]
    }
    foreach round {existing neighbours} {
        foreach inst $waiting {
            if {[dict exists $targets $inst]} continue
            set points {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                set sum_x 0.0
                set sum_y 0.0
                set count 0
                foreach other [$net getITerms] {
                    set owner [$other getInst]
                    if {$owner eq $inst} continue
                    if {$round eq "existing"} {
                        if {$owner in $waiting} continue
                        lassign [pin_place $other] x y
                    } else {
                        if {![dict exists $targets $owner]} continue
                        lassign [dict get $targets $owner] x y
                    }
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                    incr count
                }
                if {$count} { lappend points [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }
            }
            if {![llength $points]} continue
            set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
            set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
            dict set targets $inst [list [expr {round($x)}] [expr {round($y)}]]
        }
    }

    # free room
    # Rows are full of fill, so free room is a run of abutting fill cells.
    # Each new cell takes the nearest run that fits, site aligned, and only
    # the fill cells under it go. A site of fill stays on either side, since
    # a new cell abutting an old one left Metal1 spacing faults that the
    # router could not clear.
    set rows [dict create]
    foreach row [$block getRows] {
        lassign [$row getOrigin] x0 y0
        dict set rows $y0 [list $row [$row getOrient] [[$row getSite] getWidth] $x0]
    }
    set fills [dict create]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isFiller]} continue
        set box [$inst getBBox]
        dict lappend fills [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    set runs [dict create]
    dict for {y cells} $fills {
        set merged {}
        foreach cell [lsort -integer -index 0 $cells] {
            lassign $cell x0 x1 inst
            if {[llength $merged] && [lindex $merged end 1] == $x0} {
                lset merged end 1 $x1
                lset merged end 2 [concat [lindex $merged end 2] [list $inst]]
            } else {
                lappend merged [list $x0 $x1 [list $inst]]
            }
        }
        dict set runs $y $merged
    }
    set row_ys [lsort -integer [dict keys $runs]]

    set removed 0
    set order [lsort -decreasing -command {apply {{a b} {
        expr {[[$a getMaster] getWidth] - [[$b getMaster] getWidth]}
    }}} $waiting]
    foreach inst $order {
        if {![dict exists $targets $inst]} { error "[$inst getName]: no place found" }
        lassign [dict get $targets $inst] tx ty
        set width [[$inst getMaster] getWidth]
        set best {}
        foreach y $row_ys {
            if {[llength $best] && abs($y - $ty) >= [lindex $best 0]} continue
            lassign [dict get $rows $y] row orient site origin
            set index 0
            foreach run [dict get $runs $y] {
                lassign $run x0 x1
                set x0 [expr {$x0 + $site}]
                set x1 [expr {$x1 - $site}]
                if {$x1 - $x0 >= $width} {
                    set x [expr {$tx - $width / 2}]
                    set x [expr {max($x0, min($x1 - $width, $x))}]
                    set x [expr {$origin + (($x - $origin + $site - 1) / $site) * $site}]
                    if {$x + $width <= $x1} {
                        set cost [expr {abs($x + $width / 2 - $tx) + abs($y - $ty)}]
                        if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost $y $index $x $orient] }
                    }
                }
                incr index
            }
        }
        if {![llength $best]} { error "[$inst getName]: no free room" }
        lassign $best cost y index x orient
        set run [lindex [dict get $runs $y] $index]
        lassign $run x0 x1 cells
        set left {}
        set right {}
        foreach cell $cells {
            set box [$cell getBBox]
            if {[$box xMax] <= $x} {
                lappend left $cell
            } elseif {[$box xMin] >= $x + $width} {
                lappend right $cell
            } else {
                odb::dbInst_destroy $cell
                incr removed
            }
        }
        # the gaps beside the cell are refilled later and are no runs now
        set pieces {}
        if {[llength $left]} { lappend pieces [list $x0 [[[lindex $left end] getBBox] xMax] $left] }
        if {[llength $right]} { lappend pieces [list [[[lindex $right 0] getBBox] xMin] $x1 $right] }
        dict set runs $y [lreplace [dict get $runs $y] $index $index {*}$pieces]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }

    # legalize the new cells alone, every other cell locked
    set kept {}
    foreach inst [$block getInsts] {
        if {[dict exists $new $inst]} continue
        lappend kept [list $inst [$inst getPlacementStatus] [$inst getLocation] [$inst getOrient]]
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    }
    detailed_placement
    set moved 0
    foreach item $kept {
        lassign $item inst status location orient
        $inst setPlacementStatus $status
        if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} { incr moved }
    }
    if {$moved} { error "$moved existing cells moved in legalization" }

    set distances {}
    foreach inst $waiting {
        lassign [dict get $targets $inst] x y
        lassign [$inst getLocation] px py
        lappend distances [expr {(abs($px + [[$inst getMaster] getWidth] / 2 - $x) + abs($py - $y)) / double($unit)}]
    }
    puts [format "eco: %d cells placed, %d fill cells taken out, largest move from the target %.1f um" \
        [llength $waiting] $removed [tcl::mathfunc::max {*}$distances]]

    filler_placement -prefix ${label}_FILL_ $::fill_cells
    global_connect
    check_placement
}

# routing of the touched nets
proc route_changes {out} {
    foreach net $::eco_touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "eco: [llength $::eco_touched] nets to route"
    global_route -end_incremental -congestion_report_file $out/congestion.rpt

    for {set round 1} {1} {incr round} {
        detailed_route -output_drc $out/drc.rpt -bottom_routing_layer Metal1 -top_routing_layer $::max_routing_layer -verbose 1
        set violations [check_antennas -report_file $out/antenna.rpt]
        puts "eco: route $round, $violations antenna violations"
        if {!$violations || $round == 3} break
        repair_antennas $::diode_cell -ratio_margin $::antenna_margin
        global_connect
    }
    set ::eco_antenna $violations
    set ::eco_touched {}
}

# outputs, extraction and timing
# Each corner is timed on its own SPEF, the nominal extraction scaled by
# 1.12 at the slow corner and 0.88 at the fast, as sign-off scales it.
proc write_results {out} {
    save_stage
    write_verilog $out/$::top.v
    write_verilog -include_pwr_gnd $out/$::top\_power.v
    time_corners $out
}

proc time_corners {out} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $out/$::top.spef
    foreach {corner scale} {slow 1.12 fast 0.88} {
        exec python3 flow/spef_scale.py $out/$::top.spef $scale $out/$::top\_$corner.spef
        read_spef -corner $corner $out/$::top\_$corner.spef
    }
    set ::clock_tree_built 1
    read_constraints constraints/func.sdc
    report_corners $out/timing.txt
    report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout cap slew} > $out/setup.txt
    report_checks -path_delay min -group_path_count 10 -sort_by_slack > $out/hold.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
    report_lag_stages $out/lag_stages.txt
}

# worst setup slack of each lag unit's align and accumulate registers
proc report_lag_stages {file} {
    set report [open $file w]
    puts $report [format "%-8s %-6s %9s %9s" unit stage slow_ns fast_ns]
    foreach lag {1 2 3 4 5 6} {
        foreach stage {align acc} {
            set pins {}
            foreach cell [all_registers -cells] {
                set name [get_full_name $cell]
                if {[string match "u_lag$lag.*$stage*" $name]} { lappend pins [get_pins -of_objects $cell -filter "name == D"] }
            }
            set slacks {}
            foreach corner {slow fast} {
                with_output_to_variable text { report_checks -path_delay max -scene $corner -to $pins -format end -digits 3 }
                if {![regexp {([-\d.]+) \((MET|VIOLATED)\)} $text -> slack]} { error "no $stage path in u_lag$lag at $corner" }
                lappend slacks $slack
            }
            puts $report [format "%-8s %-6s %9.3f %9.3f" u_lag$lag $stage {*}$slacks]
        }
    }
    close $report
}

# endpoints that miss hold at either corner
proc hold_misses {} {
    set pins {}
    foreach corner {slow fast} {
        with_output_to_variable text {
            report_checks -path_delay min -scene $corner -group_path_count 1000 -endpoint_path_count 1 -slack_max 0 -format end
        }
        foreach line [split $text \n] {
            if {[regexp {^(\S+) .*\(VIOLATED\)} [string trim $line] -> pin] && $pin ni $pins} { lappend pins $pin }
        }
    }
    return $pins
}

# A hold miss gets a delay cell in front of its endpoint, placed beside it.
proc mend_hold {pins} {
    global_route -start_incremental
    set block [ord::get_db_block]
    foreach pin $pins {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL"} { error "hold miss at $pin, which is no cell pin" }
        set old [$iterm getNet]
        insert_buffer -load_pins [get_pins $pin] -buffer_cell $::hold_cell -buffer_name hold_delay -net_name hold_net
        set net [$iterm getNet]
        set delay [driver_of $net]
        $delay setPlacementStatus NONE
        lappend ::eco_cells $delay
        dict set ::eco_anchors $delay [list [$iterm getInst]]
        touch $old
        touch $net
        puts "eco: [$delay getName] ($::hold_cell) before $pin"
    }
}

proc finish {label out} {
    check_fanout
    place_new_cells $label
    route_changes $out
    write_results $out
    for {set round 1} {[llength [set misses [hold_misses]]] && $round <= 2} {incr round} {
        puts "eco: hold misses at [join $misses {, }]"
        mend_hold $misses
        place_new_cells $label
        route_changes $out
        write_results $out
    }
    if {[llength [hold_misses]]} { error "hold still missed at [join [hold_misses] {, }]" }
    write_summary $out
}

proc write_splices {out} {
    set record [open $out/chains.txt w]
    foreach line $::eco_splices { puts $record $line; puts $line }
    close $record
}

proc write_summary {out} {
    set added [dict create]
    foreach inst $::eco_cells { dict incr added [[$inst getMaster] getName] }
    set markers 0
    if {[file exists $out/drc.rpt]} {
        set report [open $out/drc.rpt]
        while {[gets $report line] >= 0} { if {[string match "violation type:*" $line]} { incr markers } }
        close $report
    }
    set summary [open $out/summary.txt w]
    puts $summary "cells_added [llength $::eco_cells]"
    foreach master [lsort [dict keys $added]] { puts $summary "added $master [dict get $added $master]" }
    foreach corner {slow fast} {
        puts $summary [format "setup_wns_%s_ns %.3f\nhold_wns_%s_ns %.3f" \
            $corner [sta::worst_slack -max -corner $corner] $corner [sta::worst_slack -min -corner $corner]]
    }
    puts $summary "router_violations $markers"
    set electrical 0
    set report [open $out/electrical.txt]
    while {[gets $report line] >= 0} { if {[string match "*VIOLATED*" $line]} { incr electrical } }
    close $report
    puts $summary "electrical_violations $electrical"
    puts $summary "antenna_violations $::eco_antenna"
    close $summary
    puts [read [open $out/summary.txt]]
    puts [read [open $out/lag_stages.txt]]
}
