# Pins of a group are spread evenly over its stretch of edge in name order,
# each on a track of its layer and just inside the die edge, or the notch
# gap short of the notch edge.
set pin_depth 0.36
set notch_edge [expr {$core_width - $notch_width + 2 * $core_margin_x}]
foreach {group spec} $pin_groups {
    lassign $spec patterns edge from to layer
    set ports {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] { lappend ports [get_name $port] }
    }
    set ports [lsort -dictionary -unique $ports]
    set count [llength $ports]
    if {!$count} { error "pin group $group matches no port" }
    set step [expr {($to - $from) / double($count)}]
    set index 0
    foreach port $ports {
        set along [expr {$from + $step * ($index + 0.5)}]
        switch $edge {
            west {
                set y [expr {round(($along + $core_margin_y) / 0.42) * 0.42}]
                set location [list $pin_depth $y]
            }
            notch {
                set y [expr {round(($along + $core_margin_y) / 0.42) * 0.42}]
                set location [list [expr {$notch_edge - $pin_depth - $notch_gap}] $y]
            }
            south {
                set x [expr {round(($along + $core_margin_x) / 0.48) * 0.48}]
                set location [list $x $pin_depth]
            }
        }
        place_pin -pin_name $port -layer $layer -location $location
        incr index
    }
    puts "pins: $group, $count on the $edge edge"
}

set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "ports in no pin group: $unplaced" }
