source flow/common.tcl

set corner $::env(CORNER)
set spef $::env(SPEF)
set out $::env(STAGE_OUT)
set lines {}

proc note {text} {
    lappend ::lines $text
    puts $text
}

proc sta_pin {iterm} {
    set cell [get_cells [[$iterm getInst] getName]]
    set pin [get_pins -of_objects $cell -filter "name == [[$iterm getMTerm] getName]"]
    if {[llength $pin] != 1} { error "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    return $pin
}

proc spread {values} {
    list [tcl::mathfunc::min {*}$values] \
         [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
         [tcl::mathfunc::max {*}$values]
}

# libraries of this corner alone
# The kit settings name no typical libraries, so they are taken from the
# slow ones by their file names.
set typ_libs [lmap lib $slow_libs { string map {slow_1p08V_125C typ_1p20V_25C} $lib }]
if {$corner ni {slow typ fast}} { error "unknown corner $corner, expected slow, typ or fast" }
set libs [set ${corner}_libs]
foreach lib $libs {
    if {![file exists $lib]} { error "no library $lib" }
}
if {![file exists $spef]} { error "no parasitics $spef" }

read_db $::env(STAGE_IN)
define_corners $corner
foreach lib $libs { read_liberty -corner $corner $lib }
read_spef -corner $corner $spef

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
file delete $out/scan_enable_$corner.txt

# tree from the port
# Buffers and inverters are followed; every other load is a sink. The
# inversions on the way are counted, since a sink must see scan_en upright.
set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "scan_en has no port or no net" }
set tree_nets {}
set drivers [list scan_en]
set cells {}
set sinks {}
set inverted {}
set fanout 0
set front [list [list [$port getNet] 0 0]]
while {[llength $front]} {
    set next {}
    foreach entry $front {
        lassign $entry net level inversions
        lappend tree_nets $net
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set lib_cell [get_lib_cells $master]
            set inverter [get_property $lib_cell is_inverter]
            if {$inverter || [get_property $lib_cell is_buffer]} {
                dict incr cells $master
                foreach output [$inst getITerms] {
                    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                    lappend next [list [$output getNet] [expr {$level + 1}] [expr {$inversions + $inverter}]]
                    lappend drivers [$inst getName]/[[$output getMTerm] getName]
                }
                continue
            }
            set pin_name [[$iterm getMTerm] getName]
            if {$pin_name eq "SCE" && [string match sg13g2_sdfrbpq_* $master]} {
                set kind flop
            } elseif {$pin_name eq "SCE" && [string match sg13g2_*lgcp_* $master]} {
                set kind gate
            } else {
                set kind other
            }
            lappend sinks [list $iterm $kind $level]
            if {$inversions % 2} { lappend inverted [$inst getName]/$pin_name }
        }
        if {$loads > $fanout} {
            set fanout $loads
            set widest [$net getName]
        }
    }
    set front $next
}

set kinds {flop 0 gate 0 other 0}
foreach sink $sinks { dict incr kinds [lindex $sink 1] }
if {![dict get $kinds flop]} { error "scan_en reaches no SCE pin of a scan flop" }
if {[llength $inverted]} { error "[llength $inverted] sinks see scan_en inverted, such as [lindex $inverted 0]" }

# wire length of the tree
set length 0
foreach net $tree_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { set length [expr {$length + [$wire getLength]}] }
}

set levels [lmap sink $sinks { lindex $sink 2 }]
set count [tcl::mathop::+ {*}[dict values $cells]]
note "scan_en tree, $corner corner"
note "database    $::env(STAGE_IN)"
note "parasitics  $spef"
foreach lib $libs { note "library     $lib" }
note ""
note [format "buffers and inverters %d on %d nets, %d to %d levels to a sink" \
    $count [llength $tree_nets] [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels]]
foreach master [lsort -dictionary [dict keys $cells]] {
    note [format "  %-16s %5d" $master [dict get $cells $master]]
}
note "largest fanout $fanout (net $widest)"
note [format "wire length %.1f um" [expr {double($length) / $unit}]]
note [format "sinks %d: scan flop SCE %d, clock gate SCE %d, other %d" \
    [llength $sinks] [dict get $kinds flop] [dict get $kinds gate] [dict get $kinds other]]
foreach sink $sinks {
    lassign $sink iterm kind
    if {$kind eq "other"} { note "  other sink [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
}

# parasitics of the tree
# Nets that drive nothing have no wires and no parasitics, so only the
# tree's own drivers must be annotated.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set missing {}
set unannotated {}
foreach line [split $text \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> found]} {
        dict set missing $found 1
        continue
    }
    set name [string map {\\ {}} [string trim $line]]
    if {$name ne ""} { dict set unannotated $name 1 }
}
if {![dict size $missing]} { error "no annotation summary from the timer:\n$text" }
set bare {}
foreach driver $drivers {
    if {[dict exists $unannotated $driver]} { lappend bare $driver }
}
if {[llength $bare]} { error "$spef leaves [llength $bare] of the tree's [llength $drivers] nets unannotated, such as [lindex $bare 0]" }
note "parasitics on all [llength $drivers] nets of the tree ([dict size $unannotated] drivers unannotated elsewhere in the design)"

# shift constraints with scan_en timed
# shift.sdc holds scan_en by case analysis; here it is released and given
# the scan ports' input delays. A grade whose shift.sdc already times
# scan_en keeps its own delays, because a port with a reference-pin delay
# must not get a second one.
set ::clock_tree_built 1
read_constraints constraints/shift.sdc
set scan_port [get_ports scan_en]
set port_pin [[sta::top_instance] find_pin scan_en]
if {[sta::pin_sim_logic_value $port_pin] in {0 1}} {
    unset_case_analysis $scan_port
    set origin "case analysis removed here"
} else {
    set origin "timed by constraints/shift.sdc"
}
with_output_to_variable text { check_setup -no_input_delay -verbose }
if {"scan_en" in [lmap line [split $text \n] { string trim $line }]} {
    set scan [at_mean_arrival scan_clk]
    set_input_delay {*}$scan -max 8.0 $scan_port
    set_input_delay {*}$scan -min 0.0 $scan_port
    append origin ", input delay 8.0 / 0.0 ns set here"
} else {
    append origin ", input delay from constraints/shift.sdc"
}
if {[sta::pin_sim_logic_value $port_pin] in {0 1}} { error "scan_en is still held constant" }

set period [get_property [get_clocks scan_clk] period]
set late [get_property $scan_port arrival_max_rise]
set early [get_property $scan_port arrival_min_rise]
if {$late != [get_property $scan_port arrival_max_fall] || $early != [get_property $scan_port arrival_min_fall]} {
    error "scan_en rises and falls at different times at the port"
}
set scan_in [lindex [get_ports scan_in*] 0]
note ""
note "scan_en $origin"
note [format "shift period %.3f ns; port arrival late %.3f early %.3f ns ([get_full_name $scan_in] %.3f / %.3f)" \
    $period $late $early [get_property $scan_in arrival_max_rise] [get_property $scan_in arrival_min_rise]]

# arrivals at the sinks
# Insertion delays count from the port's arrival, so the port's modeled
# driver is part of them.
set latest {}
set earliest {}
set slews {}
set setup {}
set hold {}
set port_box [$port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set farthest {-1}
foreach sink $sinks {
    set iterm [lindex $sink 0]
    set pin [sta_pin $iterm]
    set name [get_full_name $pin]
    set values {}
    foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall slew_max slack_max slack_min} {
        set value [get_property $pin $property]
        if {![string is double -strict $value] || abs($value) > 1e6} { error "$name has no $property ($value): the sink is not timed from scan_en" }
        lappend values $value
    }
    lassign $values max_rise max_fall min_rise min_fall slew setup_slack hold_slack
    set delay [expr {max($max_rise, $max_fall) - $late}]
    lappend latest [list $delay $name]
    lappend earliest [list [expr {min($min_rise, $min_fall) - $early}] $name]
    lappend slews [list $slew $name]
    lappend setup [list $setup_slack $name $delay]
    lappend hold [list $hold_slack $name]
    set box [[$iterm getInst] getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $port_x) + abs(([$box yMin] + [$box yMax]) / 2 - $port_y)}]
    if {$distance > [lindex $farthest 0]} { set farthest [list $distance $name $delay] }
}

lassign [spread [lmap entry $latest { lindex $entry 0 }]] low mean high
note [format "insertion delay, late   min %.3f  mean %.3f  max %.3f ns" $low $mean $high]
lassign [spread [lmap entry $earliest { lindex $entry 0 }]] low mean high
note [format "insertion delay, early  min %.3f  mean %.3f  max %.3f ns" $low $mean $high]
lassign [lindex [lsort -real -decreasing -index 0 $latest] 0] delay name
note [format "latest sink %s %.3f ns" $name $delay]
lassign $farthest distance name delay
note [format "farthest sink %s, %.1f um from the port, %.3f ns" $name [expr {double($distance) / $unit}] $delay]
lassign [lindex [lsort -real -decreasing -index 0 $slews] 0] slew name
note [format "largest slew at a sink %.3f ns at %s" $slew $name]

# slack against the shift budget
lassign [lindex [lsort -real -index 0 $setup] 0] slack name delay
note [format "setup slack %.3f ns at %s (the tree could take %.3f ns there)" $slack $name [expr {$delay + $slack}]]
lassign [lindex [lsort -real -index 0 $hold] 0] slack name
note [format "hold slack %.3f ns at %s" $slack $name]

# slew limits on the tree
set checked 0
set violations 0
set worst {}
foreach net $tree_nets {
    set net_name [$net getName]
    with_output_to_variable text { report_check_types -max_slew -net [get_nets $net_name] -max_count 100000 -digits 4 }
    set found 0
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+) \((MET|VIOLATED)\)$} $line -> name limit slew slack verdict]} continue
        incr found
        if {$verdict eq "VIOLATED"} { incr violations }
        if {![llength $worst] || $slack < [lindex $worst 0]} { set worst [list $slack $name $limit $slew] }
    }
    if {!$found} { error "no slew check on net $net_name:\n$text" }
    incr checked $found
}
lassign $worst slack name limit slew
note [format "slew limits: %d pins on the tree, %d violations; least slack %.3f ns at %s (slew %.3f, limit %.3f)" \
    $checked $violations $slack $name $slew $limit]

# path to the latest sink
set name [lindex [lsort -real -decreasing -index 0 $latest] 0 1]
with_output_to_variable path { report_checks -from $scan_port -to [get_pins $name] -path_delay max -fields {fanout cap slew} -digits 3 }
note ""
note [string trim $path]

set report [open $out/scan_enable_$corner.txt w]
puts $report [join $lines \n]
close $report
