source flow/common.tcl

# a grade's settings may name its own spare plan
if {![info exists spare_settings]} { set spare_settings flow/settings/spares_compact.tcl }
source $spare_settings
open_stage

set block [ord::get_db_block]
set db [ord::get_db]
set unit [$block getDbUnitsPerMicron]
set notch_x [expr {$core_width - $notch_width}]
set notch_y [expr {$core_height - $notch_height}]

# tie cells of a group
proc tie_counts {mix} {
    set lows 0
    set highs 0
    foreach {kind master count} $mix {
        foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
            switch -- $kind/[$mterm getName] {
                flop/RESET_B { incr highs $count }
                flop/CLK - flop/SCE - flop/SCD {}
                default { incr lows $count }
            }
        }
    }
    list [expr {($highs + $::spare_tie_loads - 1) / $::spare_tie_loads}] \
         [expr {($lows + $::spare_tie_loads - 1) / $::spare_tie_loads}]
}

proc group_mix {counts} {
    set mix {}
    foreach {kind master count} $::spare_mix {
        if {[dict exists $counts $kind]} { set count [dict get $counts $kind] }
        lappend mix $kind $master $count
    }
    return $mix
}

foreach master [concat $spare_tie_high $spare_tie_low [lmap {kind master count} $spare_mix { set master }]] {
    if {[$db findMaster $master] eq "NULL"} { error "spares: no master $master" }
}

# footprint of the largest group
set row_site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$row_site getWidth] / double($unit)}]
set row_height [expr {[$row_site getHeight] / double($unit)}]
set row_y [tcl::mathfunc::min {*}[lmap row [$block getRows] { lindex [$row getOrigin] 1 }]]
set tie_width [expr {max([[$db findMaster $spare_tie_high] getWidth], [[$db findMaster $spare_tie_low] getWidth]) / double($unit)}]
set total 0.0
set widest $tie_width
foreach {name focus} [concat $spare_focus [list grid {core_clk {} {}}]] {
    set mix [group_mix [lindex $focus 2]]
    set width [expr {[tcl::mathop::+ {*}[tie_counts $mix]] * $tie_width}]
    foreach {kind master count} $mix {
        set cell [expr {[[$db findMaster $master] getWidth] / double($unit)}]
        set width [expr {$width + $count * $cell}]
        set widest [expr {max($widest, $cell)}]
    }
    set total [expr {max($total, $width)}]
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
    lrange $best 1 2
}

# Each group takes its place as a keep-out, so that later groups stand
# beside it rather than on it.
proc claim {x y} {
    lappend ::keepouts [list [expr {$x - $::group_width / 2}] [expr {$y - $::group_height / 2}] \
                             [expr {$x + $::group_width / 2}] [expr {$y + $::group_height / 2}]]
}

# registers by pattern
set registers {}
foreach inst [$block getInsts] {
    if {[$inst findITerm D] eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
    set name [$inst getName]
    foreach {focus settings} $spare_focus {
        foreach pattern [lindex $settings 1] {
            if {![string match $pattern $name]} continue
            set box [$inst getBBox]
            dict lappend registers $focus \
                [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit - $core_margin_x}] \
                [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit - $core_margin_y}]
            break
        }
    }
}

# distance to the nearest of a set of registers, and its place
proc nearest_register {centres x y} {
    set best {}
    foreach {rx ry} $centres {
        set distance [expr {abs($rx - $x) + abs($ry - $y)}]
        if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $rx $ry] }
    }
    return $best
}

# focus groups at their registers' means
# Where a macro keeps a group far from every register, it starts again from
# each register in turn, nearest the mean first.
set groups {}
set far {}
foreach {focus settings} $spare_focus {
    lassign $settings clock patterns counts
    if {![dict exists $registers $focus]} { error "spares: no register of $focus ($patterns)" }
    set centres [dict get $registers $focus]
    set count [expr {[llength $centres] / 2}]
    set mean_x [expr {[tcl::mathop::+ {*}[lmap {x y} $centres { set x }]] / $count}]
    set mean_y [expr {[tcl::mathop::+ {*}[lmap {x y} $centres { set y }]] / $count}]
    lassign [settle $mean_x $mean_y] x y
    set starts [lsort -real -index 0 [lmap {rx ry} $centres { list [expr {abs($rx - $mean_x) + abs($ry - $mean_y)}] $rx $ry }]]
    foreach start $starts {
        if {[lindex [nearest_register $centres $x $y] 0] <= $spare_focus_reach} break
        lassign [settle {*}[lrange $start 1 2]] x y
    }
    claim $x $y
    set distance [expr {abs($x - $mean_x) + abs($y - $mean_y)}]
    set nearest [lindex [nearest_register $centres $x $y] 0]
    puts [format "spares: g%02d %s, %d registers, mean at %.0f %.0f, group at %.0f %.0f, %.1f um from the mean, %.1f um from the nearest" \
        [expr {[llength $groups] / 2}] $focus $count $mean_x $mean_y $x $y $distance $nearest]
    if {$nearest > $spare_focus_reach} { lappend far $focus }
    lappend groups [list $x $y $clock] [group_mix $counts]
}
if {[llength $far]} { error "spares: groups farther than $spare_focus_reach um from every one of their registers: $far" }
set focus_groups [expr {[llength $groups] / 2}]

# coarse grid
lassign $spare_grid columns rows
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {($column + 0.5) * $core_width / $columns}]
        set y [expr {($row + 0.5) * $core_height / $rows}]
        if {$x > $notch_x && $y > $notch_y} continue
        lassign [settle $x $y] sx sy
        claim $sx $sy
        if {$sx != $x || $sy != $y} {
            puts [format "spares: grid point %.0f %.0f moved %.0f um to %.0f %.0f" $x $y [expr {abs($sx - $x) + abs($sy - $y)}] $sx $sy]
        }
        lappend groups [list $sx $sy core_clk] [group_mix {}]
    }
}
if {[llength $groups] / 2 != $spare_groups} {
    error "spares: [expr {[llength $groups] / 2}] groups ($focus_groups by registers), settings ask for $spare_groups"
}

# groups
# The flops' clock and scan enable join the design's nets, and SCD and Q
# are left for the stitch stage. Every other input is tied, RESET_B high
# and the rest dealt over the tie-low nets in turn.
proc port_net {name} {
    set port [[ord::get_db_block] findBTerm $name]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "spares: no net on the port $name" }
    $port getNet
}

# A spare flop's scan enable joins the nearest scan flop's, so that the
# enable port keeps its buffer in front of every flop.
set enables {}
foreach inst [$block getInsts] {
    set enable [$inst findITerm SCE]
    if {$enable eq "NULL" || [$enable getNet] eq "NULL"} continue
    lassign [$inst getLocation] ex ey
    lappend enables [list $ex $ey [$enable getNet]]
}
if {![llength $enables]} { error "spares: no scan flop to share a scan enable with" }
proc nearest_enable {x y} {
    lassign [dbu $x $y] px py
    set best {}
    foreach entry $::enables {
        lassign $entry ex ey net
        set distance [expr {abs($ex - $px) + abs($ey - $py)}]
        if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $net] }
    }
    lindex $best 1
}
set kept_cells {}
set kept_nets {}
set group 0
foreach {place mix} $groups {
    lassign $place x y clock
    set prefix [format "%s_g%02d" $spare_prefix $group]
    lassign [tie_counts $mix] high_ties low_ties
    set highs {}
    set lows {}
    set cells {}
    for {set index 0} {$index < $high_ties + $low_ties} {incr index} {
        set high [expr {$index < $high_ties}]
        set tie [odb::dbInst_create $block [$db findMaster [expr {$high ? $spare_tie_high : $spare_tie_low}]] ${prefix}_tie$index]
        set net [odb::dbNet_create $block ${prefix}_[expr {$high ? "high" : "low"}]$index]
        foreach iterm [$tie getITerms] { if {[$iterm isOutputSignal]} { $iterm connect $net } }
        if {$high} { lappend highs $net } else { lappend lows $net }
        lappend cells $tie
        lappend kept_cells [$tie getName]
        lappend kept_nets [$net getName]
    }
    set clock_net [port_net $clock]
    set scan_enable [nearest_enable $x $y]
    set pins 0
    set resets 0
    set gates {}
    foreach {kind master count} $mix {
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$kind$index]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                switch -- $kind/[[$iterm getMTerm] getName] {
                    flop/CLK { $iterm connect $clock_net }
                    flop/SCE { $iterm connect $scan_enable }
                    flop/SCD {}
                    flop/RESET_B {
                        $iterm connect [lindex $highs [expr {$resets % $high_ties}]]
                        incr resets
                    }
                    default {
                        $iterm connect [lindex $lows [expr {$pins % $low_ties}]]
                        incr pins
                    }
                }
            }
            if {$kind ne "flop"} { lappend kept_cells [$inst getName] }
            lappend gates $inst
        }
    }
    set cells [concat $gates $cells]

    # rows of cells about the point, on sites and rows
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

# Repair keeps the gates and tie nets once they are marked. The flops stay
# unmarked, because the clock tree builder stops at a dont_touch sink.
set_dont_touch [get_cells $kept_cells]
set_dont_touch [get_nets $kept_nets]
global_connect

set cells [llength [get_cells ${spare_prefix}_g*]]
set design 0
foreach inst [$block getInsts] { if {![[$inst getMaster] isBlock]} { incr design } }
puts [format "spares: %d groups, %d by registers and %d on the grid, %d cells, %.2f%% of %d" \
    $group $focus_groups [expr {$group - $focus_groups}] $cells [expr {100.0 * $cells / $design}] $design]

save_stage
