source eco/common.tcl
source eco/spares.tcl
set out $::env(STAGE_OUT)
set use_spares [expr {[info exists ::env(ECO_E_SPARES)] && $::env(ECO_E_SPARES)}]

open_stage both
set_routing_layers -signal $::min_routing_layer-$::max_routing_layer -clock $::min_routing_layer-$::max_routing_layer
foreach {layer adjustment} $::layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

proc port_net {name} {
    set port [[ord::get_db_block] findBTerm $name]
    if {$port eq "NULL"} { error "no port $name" }
    return [$port getNet]
}

proc port_place {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# each gate's place and the routed length of its three nets
proc wire_um {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { error "[$net getName] is not routed" }
    expr {[$wire getLength] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc write_gates {out} {
    set record [open $out/gates.txt w]
    puts $record [format "%-6s %-24s %-16s %9s %9s %9s %9s %9s %-22s %9s" chain gate master x_um y_um chain_um test_um \
        out_um repeater port_um]
    for {set index 0} {$index < $::scan_chains} {incr index} {
        set port_in [[[driver_of [port_net "scan_out\[$index\]"]] findITerm A] getNet]
        set gate [driver_of $port_in]
        set repeater -
        if {[string match sg13g2_buf_* [[$gate getMaster] getName]]} {
            set repeater [$gate getName]
            set gate [driver_of [[$gate findITerm A] getNet]]
        }
        if {![string match sg13g2_and2_* [[$gate getMaster] getName]]} { error "scan_out\[$index\] has no gate" }
        lassign [spare_center $gate] x y
        set lengths [lmap pin {A B X} { wire_um [[$gate findITerm $pin] getNet] }]
        puts $record [format "%-6d %-24s %-16s %9.1f %9.1f %9.1f %9.1f %9.1f %-22s %9.1f" $index [$gate getName] \
            [[$gate getMaster] getName] [expr {$x / double($::unit)}] [expr {$y / double($::unit)}] {*}$lengths \
            $repeater [wire_um $port_in]]
    }
    close $record
    puts [read [open $out/gates.txt]]
}

# chain ends
# Each scan output's port buffer takes its chain's last net, which may also
# feed logic. The gate goes between that net and the port buffer.
set test_mode [port_net test_mode]
set chains {}
for {set index 0} {$index < $::scan_chains} {incr index} {
    set port_buffer [driver_of [port_net "scan_out\[$index\]"]]
    if {![string match sg13g2_buf_* [[$port_buffer getMaster] getName]]} {
        error "scan_out\[$index\] is driven by [[$port_buffer getMaster] getName] [$port_buffer getName], not a port buffer"
    }
    set chain_net [[$port_buffer findITerm A] getNet]
    lassign [net_source $chain_net] kind name inverted
    set last [$block findInst $name]
    if {$kind ne "cell" || $inverted || [$last findITerm Q] eq "NULL"} {
        error "scan_out\[$index\] comes from $kind $name, not a flop's Q"
    }
    puts [format "eco: chain %d ends on %s (%s), net %s, port buffer %s" $index $name \
        [[$last getMaster] getName] [$chain_net getName] [$port_buffer getName]]
    lappend chains [list $index $chain_net $port_buffer $last]
}
puts "eco: test_mode has [loads_of $test_mode] loads before the change"

# new cells on the ECO revision
# The gates and their test_mode buffer sit in fill beside the port buffers.
if {!$use_spares} {
    set port_buffers [lmap chain $chains { lindex $chain 2 }]
    set branch [driven sg13g2_buf_2 test_mode_scan [list A $test_mode] $port_buffers]
    foreach chain $chains {
        lassign $chain index chain_net port_buffer last
        set gated [driven sg13g2_and2_1 scan_out_held$index [list A $chain_net B $branch] [list $port_buffer]]
        move_pin [$port_buffer findITerm A] $gated
    }
    check_fanout
    finish ECO_E $out
    write_gates $out
    exit
}

# spare pool
# Only a spare whose every input is on its own group's tie net and whose
# output is open is free. ECO C's spares fail that rule.
proc spare_is_free {inst} {
    set group [spare_group $inst]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} { return "its output drives [$net getName]" }
        } elseif {$net eq "NULL" || ![string match spare_${group}_* [$net getName]]} {
            return "[[$iterm getMTerm] getName] is on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
        }
    }
    return ""
}

set pool [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_g(\d+)_(and|buf|inv)\d+$} [$inst getName] -> group kind]} continue
    if {[spare_is_free $inst] eq ""} { dict lappend pool $kind $inst }
}
puts "eco: [llength [dict get $pool and]] free and2, [llength [dict get $pool buf]] free buf_2 and\
    [llength [dict get $pool inv]] free inv_1 spares"

# gate choice
# Each chain weighs a spare by its distance from the chain's last flop and
# twice its distance to the port buffer, so that the gates stay near the
# west edge, and no spare serves two chains.
set candidates {}
foreach chain $chains {
    lassign $chain index chain_net port_buffer last
    set flop [spare_center $last]
    set port [spare_center $port_buffer]
    set costs {}
    foreach inst [dict get $pool and] {
        set place [spare_center $inst]
        lappend costs [list [expr {[distance_um $flop $place] + 2 * [distance_um $place $port]}] $inst]
    }
    lappend candidates [lrange [lsort -real -index 0 $costs] 0 5]
}

proc best_choice {index taken cost choice} {
    if {[llength $::best] && $cost >= [lindex $::best 0]} return
    if {$index == [llength $::candidates]} {
        set ::best [list $cost $choice]
        return
    }
    foreach item [lindex $::candidates $index] {
        lassign $item step inst
        if {$inst in $taken} continue
        best_choice [expr {$index + 1}] [concat $taken $inst] [expr {$cost + $step}] [concat $choice $inst]
    }
}
set best {}
best_choice 0 {} 0 {}
if {![llength $best]} { error "no spare AND gate for every chain" }
set choice [lindex $best 1]

# A fixture may offer a spare of its own for chain 0, which must be refused.
if {[info exists ::env(ECO_E_OFFER)]} {
    set choice [lreplace $choice 0 0 [inst_named $::env(ECO_E_OFFER)]]
    puts "eco: $::env(ECO_E_OFFER) offered for chain 0"
}

# take a chosen spare, refusing one that is not free
proc take_free {inst label target} {
    set reason [spare_is_free $inst]
    if {$reason ne ""} { error "[$inst getName] is not a free spare: $reason" }
    if {$inst in $::spare_taken} { error "[$inst getName] is taken twice" }
    set gap [distance_um [spare_center $inst] $target]
    regexp {^spare_g\d+_([a-z]+)\d+$} [$inst getName] -> kind
    lappend ::spare_used [list [$inst getName] $kind [spare_group $inst] $label $gap]
    $inst setDoNotTouch 0
    lappend ::spare_taken $inst
    puts [format "eco: %-22s %-26s %7.1f um from its port buffer" [$inst getName] $label $gap]
    return $inst
}

proc group_spares {kind group} {
    lmap inst [dict get $::pool $kind] {
        if {[spare_group $inst] ne $group || $inst in $::spare_taken} continue
        set inst
    }
}

proc nearest_free {kind point} {
    set best {}
    foreach inst [dict get $::pool $kind] {
        if {$inst in $::spare_taken} continue
        set gap [distance_um [spare_center $inst] $point]
        if {![llength $best] || $gap < [lindex $best 0]} { set best [list $gap $inst] }
    }
    if {![llength $best]} { error "no free $kind spare left" }
    lindex $best 1
}

# gates and output buffers
# An and2_1 drives about 0.09 pF within the slew limit, so a gate farther
# than 700 um from its port buffer drives it through the nearest free
# buf_2.
set far_um 700
set nodes {}
foreach chain $chains inst $choice {
    lassign $chain index chain_net port_buffer last
    set target [spare_center $port_buffer]
    set gate [take_free $inst scan_out_held$index $target]
    set repeater ""
    if {[distance_um [spare_center $gate] $target] > $far_um} {
        set repeater [take_free [nearest_free buf [spare_center $gate]] scan_out_far$index $target]
    }
    lappend nodes [list $index $gate $repeater $chain_net $port_buffer]
}

# test_mode tree
# One buf_2 reaches about 900 um of wire within the slew limit, and the
# gates lie up to a millimetre apart, so each gate takes test_mode from a
# node beside it: its group's free buf_2, or else its group's two free
# inverters in series. The nodes join in a spanning tree from the port,
# nearest first.
set tree {}
foreach node $nodes {
    lassign $node index gate repeater chain_net port_buffer
    set group [spare_group $gate]
    set target [spare_center $port_buffer]
    set buffers [group_spares buf $group]
    set inverters [group_spares inv $group]
    if {[llength $buffers]} {
        set cells [list [take_free [lindex $buffers 0] test_mode_scan$index $target]]
    } elseif {[llength $inverters] >= 2} {
        set cells [list [take_free [lindex $inverters 0] test_mode_scan${index}_n $target] \
                        [take_free [lindex $inverters 1] test_mode_scan$index $target]]
    } else {
        error "group $group has no free buf_2 and no two free inverters for chain $index"
    }
    lappend tree [list $index $cells [spare_center [lindex $cells end]]]
}
set joined [list [list root [port_place test_mode]]]
set parent [dict create]
set waiting $tree
while {[llength $waiting]} {
    set best {}
    foreach node $waiting {
        foreach point $joined {
            set gap [distance_um [lindex $node 2] [lindex $point 1]]
            if {![llength $best] || $gap < [lindex $best 0]} { set best [list $gap $node [lindex $point 0]] }
        }
    }
    lassign $best gap node from
    dict set parent [lindex $node 0] $from
    lappend joined [list [lindex $node 0] [lindex $node 2]]
    set waiting [lsearch -all -inline -not -exact $waiting $node]
}

# wiring, parents first
set branch [dict create root $test_mode]
foreach point [lrange $joined 1 end] {
    set index [lindex $point 0]
    lassign [lsearch -inline -index 0 $tree $index] index cells place
    set net [dict get $branch [dict get $parent $index]]
    foreach cell $cells {
        spare_pin [$cell findITerm A] $net
        set net [new_net [expr {$cell eq [lindex $cells end] ? "test_mode_scan$index" : "test_mode_scan${index}_n"}]]
        foreach iterm [$cell getITerms] { if {[$iterm isOutputSignal]} { $iterm connect $net } }
    }
    dict set branch $index $net
    puts "eco: [join [lmap cell $cells { $cell getName }] { and }] take test_mode from [dict get $parent $index]"
}
foreach node $nodes {
    lassign $node index gate repeater chain_net port_buffer
    spare_pin [$gate findITerm A] $chain_net
    spare_pin [$gate findITerm B] [dict get $branch $index]
    set gated [new_net scan_out_held$index]
    [$gate findITerm X] connect $gated
    if {$repeater ne ""} {
        spare_pin [$repeater findITerm A] $gated
        set gated [new_net scan_out_far$index]
        [$repeater findITerm X] connect $gated
    }
    move_pin [$port_buffer findITerm A] $gated
}

keep_spares
write_spares $out
check_fanout
route_metal $out
lef_via_resistance
write_results $out
if {[llength [set misses [hold_misses]]]} { error "hold missed at [join $misses {, }], and no cell may be added" }
write_summary $out
write_gates $out
