source flow/common.tcl
set out $::env(STAGE_OUT)
set corner $::env(CORNER)
set check [expr {$corner eq "slow" ? "max" : "min"}]
grade_settings

# one corner, on sign-off's extraction, the flow's own, or placement
# estimates for the change before it is routed
read_db $::env(STAGE_IN)
define_corners $corner
foreach lib [expr {$corner eq "slow" ? $slow_libs : $fast_libs}] { read_liberty -corner $corner $lib }
source $platform_dir/setRC.tcl
source eco/spares.tcl
lef_via_resistance
if {[info exists ::env(STAGE_SPEF)]} {
    read_spef -corner $corner $::env(STAGE_SPEF)
    set source signoff
} elseif {[info exists ::env(ECO_ESTIMATE)]} {
    estimate_by_rules $platform_dir/rcx_patterns.rules
    set_wire_rc -corner $corner -layer Metal3
    estimate_parasitics -placement
    set source "placement estimate"
} else {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out/$corner.nominal.spef
    exec python3 flow/spef_scale.py $out/$corner.nominal.spef [expr {$corner eq "slow" ? 1.12 : 0.88}] $out/$corner.spef
    file delete $out/$corner.nominal.spef
    read_spef -corner $corner $out/$corner.spef
    set source flow
}
set ::clock_tree_built 1
read_constraints constraints/func.sdc
source $::env(ECO_NETS)
set reset_branches {}
if {[file exists $::env(ECO_TOUCHED)]} { source $::env(ECO_TOUCHED) }

set block [ord::get_db_block]
set used [dict create]
if {[file exists $::env(ECO_USED)]} {
    foreach line [split [string trim [read [open $::env(ECO_USED)]]] \n] { dict set used [lindex $line 1] [lindex $line 0] }
}

proc slack_of {text} {
    if {![regexp {([-\d.]+) \((MET|VIOLATED)\)} $text -> slack]} { return "-" }
    return $slack
}

proc worst {pins} {
    if {![llength $pins]} { return "-" }
    with_output_to_variable text { report_checks -path_delay $::check -to $pins -format end -digits 3 }
    slack_of $text
}

proc through {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { return "-" }
    with_output_to_variable text { report_checks -path_delay $::check -through [get_nets [$net getName]] -format end -digits 3 }
    slack_of $text
}

proc d_pins {pattern} {
    set pins {}
    foreach inst [$::block getInsts] {
        if {![string match $pattern [string map {\\ {}} [$inst getName]]] || [$inst findITerm D] eq "NULL"} continue
        lappend pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == D"]
    }
    return $pins
}

proc row {label slack} {
    puts $::report [format "%-44s %9s" $label $slack]
}

set report [open $out/touched_$corner.txt w]
row "touched paths, $check, $corner, $source" slack_ns

# new registers: the clamp bit and its row stages
foreach label {u_reg_if.clamp u_sched.row_clamp u_pair_buffer.row_tag_clamp u_pixel.row_clamp} {
    if {[dict exists $used $label]} {
        row $label [worst [d_pins [dict get $used $label]]]
    } else {
        row $label -
    }
}

# registers whose input the change enters
row "u_reg_if.read_value\[5\]" [worst [d_pins {u_reg_if.read_value\[5\]*}]]
row "u_pixel.m_pix_tdata" [worst [d_pins {u_pixel.m_pix_tdata*}]]

# nets that gained a load
foreach {unit key label} {
    u_reg_if write_low "CTRL write of byte 0"
    u_reg_if running "register reset released"
    u_reg_if read_ctrl_address "CTRL read address"
    u_reg_if read_fire "read accepted"
    u_sched start "row start"
    u_pair_buffer tag_enable "row tag enable"
    u_pixel row_enable "row_tag_valid"
} {
    if {![dict exists $eco_nets $unit $key]} continue
    set name [lindex [dict get $eco_nets $unit $key] 0]
    row "$label ($name)" [through $name]
}
set sign [[[$block findInst [dict get $eco_nets u_pixel sum_flop15]] findITerm Q] getNet]
row "sign, lag_sum\[15\]" [through [$sign getName]]
foreach name $reset_branches {
    row "reset branch $name" [through $name]
}
close $report
puts [read [open $out/touched_$corner.txt]]

# each used spare's distance to the mean place of the pins it joins
if {[dict size $used]} {
    set unit [$block getDbUnitsPerMicron]
    set report [open $out/spares.txt w]
    puts $report [format "%-20s %-34s %-6s %8s %8s" spare function group pins distance_um]
    dict for {label name} $used {
        set inst [$block findInst $name]
        set box [$inst getBBox]
        set x0 [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y0 [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} continue
                lassign [$other getAvgXY] ok x y
                if {!$ok} { lassign [[$other getInst] getLocation] x y }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        set gap [expr {$count ? (abs($sum_x / $count - $x0) + abs($sum_y / $count - $y0)) / $unit : 0}]
        regexp {^spare_(g\d+)_} $name -> group
        puts $report [format "%-20s %-34s %-6s %8d %8.0f" $name $label $group $count $gap]
    }
    close $report
}
