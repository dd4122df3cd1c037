# banks, one slot per lane
set slots $bank_slots
foreach inst [insts_of $bank_master] {
    if {![regexp {lane[^0-9]{0,2}(\d+)} [$inst getName] -> lane]} {
        error "bank [$inst getName] names no lane"
    }
    lassign [lindex $slots $lane] x y orient
    place_macro -macro_name [$inst getName] -location [at_core $x $y] -orientation $orient -exact
}

# window rings
foreach inst [insts_of $ring_master] {
    if {![regexp {ring(\d+)} [$inst getName] -> ring]} {
        error "window ring [$inst getName] names no ring number"
    }
    lassign [dict get $ring_places $ring] x y orient
    place_macro -macro_name [$inst getName] -location [at_core $x $y] -orientation $orient -exact
}

# legality
# A macro must sit on the manufacturing grid, inside the core and clear of
# the notch, overlap no other, and keep its pins on a horizontal edge.
set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [concat [insts_of $bank_master] [insts_of $ring_master]]
lassign [dbu 0 0] core_x0 core_y0
lassign [dbu $core_width $core_height] core_x1 core_y1
lassign [dbu [expr {$core_width - $notch_width}] [expr {$core_height - $notch_height}]] notch_x notch_y
set faults {}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "$name is not placed" }
    if {[$inst getOrient] ni $allowed_orients} { lappend faults "$name is turned [$inst getOrient]" }
    if {$x0 % $grid || $y0 % $grid} { lappend faults "$name is off the manufacturing grid" }
    if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1
        || ($x1 > $notch_x && $y1 > $notch_y)} {
        lappend faults "$name lies outside the core"
    }
    foreach other $macros {
        if {$other eq $inst || [string compare [$other getName] $name] < 0} continue
        set o [$other getBBox]
        if {$x0 < [$o xMax] && [$o xMin] < $x1 && $y0 < [$o yMax] && [$o yMin] < $y1} {
            lappend faults "$name overlaps [$other getName]"
        }
    }
}
if {[llength $faults]} { error "illegal macros:\n[join $faults \n]" }
puts "macros: [llength $macros] placed and legal"

# narrow gaps between macros
# Gaps under 30 um between two macros are closed to cells, which would be
# stranded there with no room for their wires.
foreach inst $macros {
    set a [$inst getBBox]
    foreach other $macros {
        set b [$other getBBox]
        if {$other eq $inst || [$b yMin] < [$a yMax]} continue
        set gap [expr {([$b yMin] - [$a yMax]) / double([$block getDbUnitsPerMicron])}]
        set x0 [expr {max([$a xMin], [$b xMin])}]
        set x1 [expr {min([$a xMax], [$b xMax])}]
        if {$gap <= 0 || $gap >= 30 || $x1 <= $x0} continue
        set unit [$block getDbUnitsPerMicron]
        create_blockage -region [list [expr {double($x0) / $unit}] [expr {double([$a yMax]) / $unit}] \
                                      [expr {double($x1) / $unit}] [expr {double([$b yMin]) / $unit}]]
    }
}

# narrow gaps between macros and the core edge
# The same holds for a strip under 30 um between a macro and the edge of the
# core or the notch: cells left there drew the bottom rows into overflow.
set unit [$block getDbUnitsPerMicron]
set limit [expr {30 * $unit}]
foreach inst $macros {
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    set east [expr {$y1 > $notch_y ? $notch_x : $core_x1}]
    set north [expr {$x1 > $notch_x ? $notch_y : $core_y1}]
    set strips {}
    if {$x0 - $core_x0 > 0 && $x0 - $core_x0 < $limit} { lappend strips [list $core_x0 $y0 $x0 $y1] }
    if {$y0 - $core_y0 > 0 && $y0 - $core_y0 < $limit} { lappend strips [list $x0 $core_y0 $x1 $y0] }
    if {$east - $x1 > 0 && $east - $x1 < $limit} { lappend strips [list $x1 $y0 $east $y1] }
    if {$north - $y1 > 0 && $north - $y1 < $limit} { lappend strips [list $x0 $y1 $x1 $north] }
    foreach strip $strips {
        create_blockage -region [lmap value $strip { expr {double($value) / $unit} }]
    }
}
