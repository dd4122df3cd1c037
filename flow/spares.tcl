source flow/common.tcl
source flow/settings/spares.tcl
open_stage

set block [ord::get_db_block]
set db [ord::get_db]
set unit [$block getDbUnitsPerMicron]
set notch_x [expr {$core_width - $notch_width}]
set notch_y [expr {$core_height - $notch_height}]

# group footprint
set row_site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$row_site getWidth] / double($unit)}]
set row_height [expr {[$row_site getHeight] / double($unit)}]
set row_y [tcl::mathfunc::min {*}[lmap row [$block getRows] { lindex [$row getOrigin] 1 }]]
set total [expr {[[$db findMaster $spare_tie] getWidth] / double($unit)}]
set widest $total
foreach {kind master count} $spare_mix {
    if {[$db findMaster $master] eq "NULL"} { error "spares: no master $master" }
    set width [expr {[[$db findMaster $master] getWidth] / double($unit)}]
    set total [expr {$total + $count * $width}]
    set widest [expr {max($widest, $width)}]
}
set row_limit [expr {$total / $spare_group_rows + $widest / 2}]
set group_width [expr {min($row_limit, $total)}]
set group_height [expr {$spare_group_rows * $row_height}]

# keep-outs in core coordinates: the notch and each macro with its halo
set keepouts [list [list $notch_x $notch_y $core_width $core_height]]
set margin [expr {$macro_halo + $spare_macro_clearance}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] / double($unit) - $core_margin_x - $margin}] \
                           [expr {[$box yMin] / double($unit) - $core_margin_y - $margin}] \
                           [expr {[$box xMax] / double($unit) - $core_margin_x + $margin}] \
                           [expr {[$box yMax] / double($unit) - $core_margin_y + $margin}]]
}

proc inside_core {x y} {
    set half_x [expr {$::group_width / 2}]
    set half_y [expr {$::group_height / 2}]
    list [expr {min(max($x, $half_x), $::core_width - $half_x)}] [expr {min(max($y, $half_y), $::core_height - $half_y)}]
}

proc blocked_by {x y} {
    set half_x [expr {$::group_width / 2}]
    set half_y [expr {$::group_height / 2}]
    lmap box $::keepouts {
        lassign $box x0 y0 x1 y1
        if {$x + $half_x <= $x0 || $x - $half_x >= $x1 || $y + $half_y <= $y0 || $y - $half_y >= $y1} continue
        set box
    }
}

# A point on a keep-out moves to the nearest of its sides that is clear.
proc settle {x y} {
    lassign [inside_core $x $y] x y
    set boxes [blocked_by $x $y]
    if {![llength $boxes]} { return [list $x $y] }
    set half_x [expr {$::group_width / 2 + 0.5}]
    set half_y [expr {$::group_height / 2 + 0.5}]
    set best {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        foreach candidate [list [list [expr {$x0 - $half_x}] $y] [list [expr {$x1 + $half_x}] $y] \
                                [list $x [expr {$y0 - $half_y}]] [list $x [expr {$y1 + $half_y}]]] {
            lassign [inside_core {*}$candidate] cx cy
            if {[llength [blocked_by $cx $cy]]} continue
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $cx $cy] }
        }
    }
    if {![llength $best]} { error "spares: no clear place near $x $y" }
    puts [format "spares: point %.0f %.0f moved %.0f um to %.0f %.0f" $x $y {*}$best]
    lrange $best 1 2
}

# coarse grid
set points {}
lassign $spare_grid columns rows
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {($column + 0.5) * $core_width / $columns}]
        set y [expr {($row + 0.5) * $core_height / $rows}]
        if {$x > $notch_x && $y > $notch_y} continue
        lappend points [settle $x $y]
    }
}
set grid_groups [llength $points]

# rings around the units' mean locations
set units {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach pattern $spare_focus {
        if {![string match $pattern.* $name]} continue
        set box [$inst getBBox]
        dict lappend units [lindex [split $name .] 0] \
            [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit - $core_margin_x}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit - $core_margin_y}]
    }
}
foreach pattern $spare_focus {
    set found 0
    foreach name [dict keys $units] { if {[string match $pattern $name]} { set found 1 } }
    if {!$found} { error "spares: no cell of $pattern" }
}
foreach name [lsort -dictionary [dict keys $units]] {
    set centres [dict get $units $name]
    set count [expr {[llength $centres] / 2}]
    set mean_x [expr {[tcl::mathop::+ {*}[lmap {x y} $centres { set x }]] / $count}]
    set mean_y [expr {[tcl::mathop::+ {*}[lmap {x y} $centres { set y }]] / $count}]
    puts [format "spares: %s, %d cells, mean at %.0f %.0f" $name $count $mean_x $mean_y]
    for {set index 0} {$index < $spare_focus_groups} {incr index} {
        set angle [expr {2 * acos(-1) * $index / $spare_focus_groups}]
        lappend points [settle [expr {$mean_x + $spare_focus_radius * cos($angle)}] \
                               [expr {$mean_y + $spare_focus_radius * sin($angle)}]]
    }
}
if {[llength $points] != $spare_groups} {
    error "spares: [llength $points] groups ($grid_groups on the grid), settings ask for $spare_groups"
}

# groups
# Every input, the flops' clocks and active-low resets included, is tied
# low, so a flop is held in reset with a known output. The inputs are dealt
# over the group's tie cells in turn.
set tie_master [$db findMaster $spare_tie]
set group 0
foreach point $points {
    set prefix [format "%s_g%02d" $spare_prefix $group]
    set lows {}
    set ties {}
    for {set index 0} {$index < $spare_ties} {incr index} {
        set tie [odb::dbInst_create $block $tie_master ${prefix}_tie$index]
        set low [odb::dbNet_create $block ${prefix}_low$index]
        foreach iterm [$tie getITerms] { if {[$iterm isOutputSignal]} { $iterm connect $low } }
        lappend lows $low
        lappend ties $tie
    }
    set cells {}
    set pins 0
    foreach {kind master count} $spare_mix {
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$kind$index]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                $iterm connect [lindex $lows [expr {$pins % $spare_ties}]]
                incr pins
            }
            lappend cells $inst
        }
    }
    lappend cells {*}$ties

    # rows of cells about the point, on sites and rows
    lassign $point x y
    lassign [dbu [expr {$x - $group_width / 2}] [expr {$y - $group_height / 2}]] left bottom
    set site [expr {round($site_width * $unit)}]
    set pitch [expr {round($row_height * $unit)}]
    set left [expr {round(($left - $core_margin_x * $unit) / $site) * $site + round($core_margin_x * $unit)}]
    set line [expr {round(($bottom - $row_y) / double($pitch))}]
    set offset 0
    foreach inst $cells {
        set width [[$inst getMaster] getWidth]
        if {$offset > 0 && $offset + $width > $row_limit * $unit} {
            incr line
            set offset 0
        }
        $inst setOrient [expr {$line % 2 ? "MX" : "R0"}]
        $inst setLocation [expr {$left + $offset}] [expr {$row_y + $line * $pitch}]
        $inst setPlacementStatus PLACED
        incr offset $width
    }
    incr group
}

# Repair sizes, removes and rebuilds cells that it did not place, unless
# they are marked once wired.
set_dont_touch [get_cells ${spare_prefix}_g*]
set_dont_touch [get_nets ${spare_prefix}_g*_low*]
global_connect

set cells [llength [get_cells ${spare_prefix}_g*]]
puts [format "spares: %d groups, %d on the grid, %d cells" $group $grid_groups $cells]

save_stage
