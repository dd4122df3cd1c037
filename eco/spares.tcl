# A metal-only change takes every cell from the spare gates: a spare keeps
# its master and place, and only its pins move from the group's tie nets to
# the design's nets.
set spare_used {}
set spare_taken {}
set spare_ties {}

proc spare_free {} {
    set free [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^spare_g(\d+)_([a-z]+)\d+$} [$inst getName] -> group kind]} continue
        if {$kind eq "tie"} continue
        dict lappend free $kind $inst
    }
    return $free
}

proc spare_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc spare_group {inst} {
    regexp {^spare_g(\d+)_} [$inst getName] -> group
    return g$group
}

# mean place of the pins already on the given nets
proc pins_center {nets} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach net $nets {
        foreach iterm [$net getITerms] {
            lassign [pin_place $iterm] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    if {!$count} { error "no pins on [lmap net $nets { $net getName }]" }
    list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
}

proc distance_um {a b} {
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($unit)}
}

# the nearest free spare of a kind
proc take_spare {kind point label} {
    set best {}
    foreach inst [dict get $::spare_pool $kind] {
        set gap [distance_um [spare_center $inst] $point]
        if {![llength $best] || $gap < [lindex $best 0]} { set best [list $gap $inst] }
    }
    if {![llength $best]} { error "no spare $kind left for $label" }
    lassign $best gap inst
    dict set ::spare_pool $kind [lsearch -all -inline -not -exact [dict get $::spare_pool $kind] $inst]
    lappend ::spare_used [list [$inst getName] $kind [spare_group $inst] $label $gap]
    $inst setDoNotTouch 0
    lappend ::spare_taken $inst
    puts [format "eco: %-22s %-30s %6.1f um from its target" [$inst getName] $label $gap]
    return $inst
}

# A spare's pin leaves its tie net, which is dont_touch as the spare is
# until the end of the change.
proc spare_pin {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL" && [$old isDoNotTouch]} {
        $old setDoNotTouch 0
        lappend ::spare_ties $old
    }
    move_pin $iterm $net
}

# A spare's inputs leave their tie nets for the given nets, and its output
# drives a new net of the given name.
proc use_spare {kind name pins point} {
    set inst [take_spare $kind $point $name]
    foreach {pin net} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
        spare_pin $iterm $net
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} continue
        if {[string match spare_g* [[$iterm getNet] getName]]} { error "[$inst getName]/[[$iterm getMTerm] getName] left tied" }
    }
    set out [new_net $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { $iterm connect $out }
    }
    return $out
}

proc inst_of_net {net} { driver_of $net }

proc center_of_net {net} { pins_center [list $net] }

# the root that a net comes from through buffers and inverters
proc net_source {net} {
    set inverted 0
    for {set steps 0} {$steps < 64} {incr steps} {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} {
            set ports [$net getBTerms]
            if {[llength $ports]} { return [list port [[lindex $ports 0] getName] $inverted] }
            return [list open [$net getName] $inverted]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match sg13g2_inv_* $master]} {
            set net [[$inst findITerm A] getNet]
            set inverted [expr {1 - $inverted}]
        } else {
            return [list cell [$inst getName] $inverted]
        }
    }
    error "[$net getName]: no source within 64 buffers"
}

# the nearest net with a free load, among nets whose loads are pins of a name
# and whose source is the given one
proc nearest_branch {point pin source {exclude {}}} {
    set best {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL" || $net in $exclude} continue
        set hits 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq $pin && [$iterm isInputSignal]} { incr hits }
        }
        if {!$hits || [loads_of $net] >= $::leaf_fanout} continue
        set gap [distance_um [center_of_net $net] $point]
        if {[llength $best] && $gap >= [lindex $best 0]} continue
        if {[net_source $net] ne $source} continue
        set best [list $gap $net]
    }
    if {![llength $best]} { error "no net of $pin pins from $source with a free load" }
    lassign $best gap net
    puts [format "eco: %-40s %d loads, %.1f um from the target" [$net getName] [loads_of $net] $gap]
    return $net
}

# the nearest clock leaf with a free sink, of the given root
proc nearest_leaf {point root} {
    set best {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || ![string match clknet_leaf_* [$net getName]]} continue
        if {[loads_of $net] >= $::leaf_fanout} continue
        set gap [distance_um [center_of_net $net] $point]
        if {[llength $best] && $gap >= [lindex $best 0]} continue
        if {[lindex [net_source $net] 0] ne "port" || [lindex [net_source $net] 1] ne $root} continue
        set best [list $gap $net]
    }
    if {![llength $best]} { error "no leaf of $root with a free sink" }
    lassign $best gap net
    puts [format "eco: %-40s %d sinks, %.1f um from the target" [$net getName] [loads_of $net] $gap]
    return $net
}

# A spare flop has no scan input, so a spare mux selected by scan_en takes
# the chain's bit ahead of the flop's own input. The flop goes right before
# a neighbour on a chain of its clock.
proc scan_input_of {neighbour} {
    if {![info exists ::spare_chain($neighbour)]} { set ::spare_chain($neighbour) [chain_of $neighbour] }
    [$neighbour findITerm SCD] getNet
}

proc splice_flop {flop mux neighbour} {
    set chain $::spare_chain($neighbour)
    set scan_input [$neighbour findITerm SCD]
    if {[[$mux findITerm A1] getNet] ne [$scan_input getNet]} { error "[$mux getName] does not take the chain's bit" }
    move_pin $scan_input [[$flop findITerm Q] getNet]
    lappend ::eco_splices "scan: spliced [$flop getName] into chain $chain before [$neighbour getName] through [$mux getName]"
}

# the nearest scan flop of a clock root, to splice a new flop before
proc nearest_scan_flop {point root} {
    set best {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst findITerm SCD] eq "NULL" || [string match spare_* [$inst getName]]} continue
        set gap [distance_um [spare_center $inst] $point]
        if {[llength $best] && $gap >= [lindex $best 0]} continue
        set clock [[$inst findITerm CLK] getNet]
        set source [net_source $clock]
        while {[lindex $source 0] eq "cell"} {
            set gate [[ord::get_db_block] findInst [lindex $source 1]]
            if {![string match sg13g2_slgcp* [[$gate getMaster] getName]]} break
            set source [net_source [[$gate findITerm CLK] getNet]]
        }
        if {$source ne [list port $root 0]} continue
        set best [list $gap $inst]
    }
    lassign $best gap inst
    puts [format "eco: splice before %-40s %.1f um from the target" [$inst getName] $gap]
    return $inst
}

# Used spares are dont_touch again once wired, as the rest are.
proc keep_spares {} {
    foreach inst $::spare_taken { $inst setDoNotTouch 1 }
    foreach net [lsort -unique $::spare_ties] { $net setDoNotTouch 1 }
}

proc write_spares {out} {
    set record [open $out/used.txt w]
    foreach item $::spare_used {
        lassign $item name kind group label gap
        puts $record [format "%s %s" $name $label]
    }
    close $record
}

# routing of the touched nets
# Antenna faults are mended by jumps to a higher layer alone, since a diode
# would be a new cell.
proc route_metal {out} {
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
        repair_antennas $::diode_cell -jumper_only
    }
    set ::eco_antenna $violations
    set ::eco_touched {}
}

# The flow's RC script leaves the cut layers at a small fraction of the
# technology LEF's via resistance, which sign-off's extraction takes. The
# change is timed on the LEF's values, so that its hold is judged as
# sign-off judges it.
proc lef_via_resistance {} {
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
    dict for {layer ohms} $values {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        puts "eco: $layer at $ohms ohm a cut"
    }
}
