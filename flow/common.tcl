source flow/settings/kit.tcl
source flow/settings/floorplan.tcl

proc read_libraries {} {
    foreach lib $::slow_libs { read_liberty $lib }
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

proc open_stage {} {
    read_db $::env(STAGE_IN)
    read_libraries
    read_constraints constraints/func.sdc
    source $::platform_dir/setRC.tcl
    set_dont_use $::dont_use
}

# The stages that place and repair also keep the setup reserves.
proc keep_reserves {} {
    read_constraints constraints/reserve.sdc
}

proc require_constrained {} {
    with_output_to_variable gaps { check_setup -unconstrained_endpoints -no_input_delay -no_output_delay -verbose }
    if {[string trim $gaps] ne ""} { error "constraints leave gaps:\n$gaps" }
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
