source flow/settings/kit.tcl
source flow/settings/floorplan.tcl
if {[info exists ::env(PNR_HOOKS)]} { source $::env(PNR_HOOKS) }

# Setup reserves that placement and repair keep for later changes.
set reserve_sdc constraints/reserve.sdc

# Resistance of the cuts Via1 to Via4. The platform's RC script gives them
# a tenth of the technology LEF's values; with "lef", every stage times and
# extracts with the LEF's values, as sign-off does.
set via_resistance platform

# A speed grade's settings file changes some of the above and of the stage's
# own settings. It is read here and again as each stage opens, after the
# stage has read its settings.
proc grade_settings {} {
    if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
        uplevel #0 [list source $::env(GRADE_SETTINGS)]
    }
}
grade_settings

proc read_libraries {} {
    foreach lib $::slow_libs { read_liberty $lib }
}

# From the clock tree on, stages time setup and hold at both corners.
proc read_corners {} {
    define_corners slow fast
    foreach lib $::slow_libs { read_liberty -corner slow $lib }
    foreach lib $::fast_libs { read_liberty -corner fast $lib }
}

# An SDC in which every query must find something, so that a constraint
# naming a lost port, pin or cell stops the flow.
proc read_constraints {file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks}
    foreach query $queries {
        rename $query strict_$query
        proc $query {args} [string map [list QUERY $query] {
            set found [strict_QUERY {*}$args]
            if {![llength $found] && "-quiet" ni $args} { error "QUERY $args matches nothing" }
            return $found
        }]
    }
    set failed [catch {read_sdc $file} message]
    foreach query $queries {
        rename $query {}
        rename strict_$query $query
    }
    if {$failed} { error "$file: $message" }
}

proc open_stage {{corners slow}} {
    grade_settings
    read_db $::env(STAGE_IN)
    if {$corners eq "both"} { read_corners } else { read_libraries }
    read_constraints constraints/func.sdc
    source $::platform_dir/setRC.tcl
    estimate_by_rules $::platform_dir/rcx_patterns.rules
    if {$::via_resistance eq "lef"} { via_resistance_from_lef }
    set_dont_use $::dont_use
}

# the cut layers' resistance as the technology LEF gives it
proc via_resistance_from_lef {} {
    set cut 0
    set values {}
    set lef [open $::tech_lef]
    foreach line [split [read $lef] \n] {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            LAYER { set layer [lindex $words 1]; set cut 0 }
            TYPE { set cut [expr {[lindex $words 1] eq "CUT"}] }
            END { set cut 0 }
            RESISTANCE { if {$cut && [string is double -strict [lindex $words 1]]} { dict set values $layer [lindex $words 1] } }
        }
    }
    close $lef
    if {![dict size $values]} { error "no via resistance in $::tech_lef" }
    dict for {layer ohms} $values { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
    return $values
}

# The stages that place and repair also keep the setup reserves.
proc keep_reserves {} {
    if {$::reserve_sdc ne ""} { read_constraints $::reserve_sdc }
}

# Once port budgets follow the tree, the timer lists inputs that drive
# nothing as unconstrained endpoints. Those are left out.
proc require_constrained {} {
    with_output_to_variable gaps { check_setup -unconstrained_endpoints -no_input_delay -no_output_delay -verbose }
    set left {}
    foreach line [split $gaps \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Warning:* $name]} continue
        set port [[ord::get_db_block] findBTerm $name]
        if {$port ne "NULL" && [$port getIoType] eq "INPUT" && ![llength [[$port getNet] getITerms]]} continue
        lappend left $name
    }
    if {[llength $left]} { error "constraints leave gaps:\n$gaps" }
}

# After the tree, port budgets count from the mean clock arrival, which
# exists only on a placed design with a tree, so the constraints are read
# again once wires are estimated.
proc follow_tree {} {
    estimate_parasitics -placement
    set ::clock_tree_built 1
    read_constraints constraints/func.sdc
}

# Hold into the memories is repaired with a margin of its own, through the
# hold uncertainty at their clock pins, in the flow alone.
proc memory_hold_margin {margin} {
    set memories [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
    set pins [concat [get_pins -of_objects $memories -filter "name == A_CLK"] \
                     [get_pins -of_objects $memories -filter "name == B_CLK"]]
    set_clock_uncertainty -hold [expr {0.05 + $margin}] $pins
}

# rising clock arrival at a pin, midway between early and late
proc pin_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
    if {[regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} { return [expr {($early + $late) / 2}] }
    return ""
}

# worst slack and total negative slack, setup and hold, at both corners
proc report_corners {file} {
    set report [open $file w]
    puts $report [format "%-6s %10s %10s %10s %10s" corner setup_wns setup_tns hold_wns hold_tns]
    foreach corner {slow fast} {
        puts $report [format "%-6s %10.3f %10.3f %10.3f %10.3f" $corner \
            [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
            [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
    }
    close $report
    puts [read [open $file]]
}

# Mean, earliest and latest rising arrival at each clock's flops, and at the
# memories' clock pins, at both corners. Clock gates are no sinks.
proc report_clocks {file} {
    set report [open $file w]
    puts $report [format "%-9s %-6s %9s %9s %9s %9s" clock corner mean_ns min_ns max_ns spread_ns]
    foreach clock {core_clk reg_clk} {
        set pins {}
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            set master [get_property [get_cells -of_objects $pin] ref_name]
            if {![string match RM_IHPSG13_* $master] && ![string match sg13g2_*lgcp* $master]} { lappend pins $pin }
        }
        foreach corner {slow fast} {
            set arrivals [lmap pin $pins { pin_arrival $pin $corner }]
            set low [tcl::mathfunc::min {*}$arrivals]
            set high [tcl::mathfunc::max {*}$arrivals]
            puts $report [format "%-9s %-6s %9.3f %9.3f %9.3f %9.3f" $clock $corner \
                [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] $low $high [expr {$high - $low}]]
        }
    }
    puts $report "\nmemory clock pins"
    set memories [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
    foreach pin [concat [get_pins -of_objects $memories -filter "name == A_CLK"] \
                        [get_pins -of_objects $memories -filter "name == B_CLK"]] {
        puts $report [format "%-44s slow %7.3f  fast %7.3f" [get_full_name $pin] [pin_arrival $pin slow] [pin_arrival $pin fast]]
    }
    close $report
}

proc save_stage {} {
    write_db $::env(STAGE_OUT)/$::top.odb
    write_def $::env(STAGE_OUT)/$::top.def
}

# core coordinates to database units
proc dbu {x y} {
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {round(($x + $::core_margin_x) * $unit)}] [expr {round(($y + $::core_margin_y) * $unit)}]
}

proc at_core {x y} {
    list [expr {$x + $::core_margin_x}] [expr {$y + $::core_margin_y}]
}

proc insts_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found [list [$inst getName] $inst] }
    }
    lmap item [lsort -dictionary -index 0 $found] { lindex $item 1 }
}

# routing demand in the settings' demand boxes, from a guide file
proc report_box_demand {guide file} {
    set arguments [list --origin $::core_margin_x $::core_margin_y --adjust {*}$::layer_adjustments --out $file]
    foreach {name box} $::demand_boxes { lappend arguments --box $name {*}$box }
    puts [exec python3 flow/guide_demand.py $guide {*}$arguments]
}
