source flow/settings/kit.tcl
source flow/settings/floorplan.tcl
source flow/settings/route.tcl
source flow/settings/scan.tcl
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} { source $::env(GRADE_SETTINGS) }

# planned targets, which the settings and the layout must both meet
set plan_chains 8
set plan_chain_domains {reg_clk 1 core_clk 7}
set plan_orients {R0 MX}
set plan_top_layer Metal5
set plan_supply_layer TopMetal1
# utilization plan and band are each configuration's own settings
foreach setting {utilization_plan utilization_band} {
    if {![info exists $setting]} { error "the settings give no $setting" }
}
set plan_utilization $utilization_plan
set plan_pin_edges {s_axil_* west core_clk west reg_clk west core_rst_n west reg_rst_n west
                    test_mode west scan_en west scan_in* west scan_out* west
                    s_chan_* notch m_pix_* south}
set plan_pin_layers {west Metal3 notch Metal3 south Metal2}

set failures 0
proc listed {items} {
    expr {[llength $items] ? ": [join [lrange $items 0 4] {, }][expr {[llength $items] > 5 ? " and [expr {[llength $items] - 5}] more" : ""}]" : ""}
}

proc result {ok text} {
    if {$ok} { puts "pass: $text" } else { puts "fail: $text"; incr ::failures }
}

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set notch_x [expr {$core_width - $notch_width}]
set notch_y [expr {$core_height - $notch_height}]

proc core_box {box} {
    list [expr {[$box xMin] / double($::unit) - $::core_margin_x}] [expr {[$box yMin] / double($::unit) - $::core_margin_y}] \
         [expr {[$box xMax] / double($::unit) - $::core_margin_x}] [expr {[$box yMax] / double($::unit) - $::core_margin_y}]
}

# settings against the plan
result [expr {$scan_chains == $plan_chains && $scan_domains eq $plan_chain_domains}] \
    "settings ask for $scan_chains scan chains by domain ($scan_domains)"
result [expr {[llength $allowed_orients] && [lsort $allowed_orients] eq [lsort -unique [concat $allowed_orients $plan_orients]]}] \
    "settings allow macro orientations $allowed_orients"
result [expr {$max_routing_layer eq $plan_top_layer && $min_routing_layer in {Metal1 Metal2}}] \
    "settings route signals on $min_routing_layer to $max_routing_layer"
set layer_faults {}
foreach {group spec} $pin_groups {
    lassign $spec patterns edge from to layer
    foreach pattern $patterns {
        if {![dict exists $plan_pin_edges $pattern] || [dict get $plan_pin_edges $pattern] ne $edge
            || [dict get $plan_pin_layers $edge] ne $layer} {
            lappend layer_faults "$pattern on the $edge edge in $layer"
        }
    }
}
result [expr {![llength $layer_faults]}] "settings put each pin group on its planned edge and layer[listed $layer_faults]"

# outline
set outline {}
foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    lappend outline [expr {$x / double($unit) - $core_margin_x}] [expr {$y / double($unit) - $core_margin_y}]
}
set expected [list [expr {-$core_margin_x}] [expr {-$core_margin_y}] \
                   [expr {$core_width + $core_margin_x}] [expr {$core_height + $core_margin_y}]]
set xs [lmap {x y} $outline { set x }]
set ys [lmap {x y} $outline { set y }]
set notched [expr {[llength $outline] == 12}]
result [expr {$notched && abs([tcl::mathfunc::min {*}$xs] - [lindex $expected 0]) < 0.01
              && abs([tcl::mathfunc::max {*}$xs] - [lindex $expected 2]) < 0.01
              && abs([tcl::mathfunc::max {*}$ys] - [lindex $expected 3]) < 0.01}] \
    "die is an L of six corners around the [format %.2f $core_width] x [format %.2f $core_height] um core"

# outline proportions
# The die is a 3:2 box less 40% of its width by 40% of its height, each to
# within one site or row. The core box and its notch are whole sites and rows.
set die_width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
set die_height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
set edges_x [lsort -real -unique $xs]
set edges_y [lsort -real -unique $ys]
set die_notch_width [expr {[lindex $edges_x end] - [lindex $edges_x 1]}]
set die_notch_height [expr {[lindex $edges_y end] - [lindex $edges_y 1]}]
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite $site] ne "NULL"} { set site_master [$lib findSite $site] }
}
set site [set site_master]
set site_width [expr {[$site getWidth] / double($unit)}]
set row_height [expr {[$site getHeight] / double($unit)}]
proc whole {value step} { expr {abs($value / $step - round($value / $step)) < 1e-6} }
result [expr {abs($die_width - 1.5 * $die_height) <= $site_width + 1e-6
              && abs($die_notch_width - 0.4 * $die_width) <= $site_width + 1e-6
              && abs($die_notch_height - 0.4 * $die_height) <= $row_height + 1e-6}] \
    [format "die %.2f x %.2f um with a %.2f x %.2f um notch (3:2 less 40%% by 40%%)" \
        $die_width $die_height $die_notch_width $die_notch_height]
result [expr {[whole $core_width $site_width] && [whole $notch_width $site_width]
              && [whole $core_height $row_height] && [whole $notch_height $row_height]}] \
    "core box and notch in whole sites and rows"

# utilization of the L core
# Fill is not counted. On a routed design the figure is the plan's within
# the settings' band; a placed design has the tree and repair still to come, so
# it may only stay below that band.
set cell_area 0.0
set macro_area 0.0
set routed 0
# The core is taken from the layout's own die, less the margins, and not
# from the settings, so that a layout of another outline is measured as it is.
set core_area [expr {($die_width - 2 * $core_margin_x) * ($die_height - 2 * $core_margin_y)
                     - $die_notch_width * $die_notch_height}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($unit * $unit)}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { set routed 1; break }
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set band $utilization_band
if {$routed} {
    set ok [expr {abs($utilization - $plan_utilization) <= $band}]
    set bound [format "plan %.1f%% within %.1f" [expr {100 * $plan_utilization}] [expr {100 * $band}]]
} else {
    set ok [expr {$utilization <= $plan_utilization + $band}]
    set bound [format "placed, at most %.1f%%" [expr {100 * ($plan_utilization + $band)}]]
}
result [expr {$ok && $utilization <= $utilization_max}] \
    [format "utilization %.2f%% of the L core (%s; cells %.0f um2, macros %.0f um2)" \
        [expr {100 * $utilization}] $bound $cell_area $macro_area]

# macros: orientation, pin edge and keep-out
set macros {}
foreach inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { lappend macros $inst } }
set rings [llength [lsearch -all [lmap inst $macros {[$inst getMaster] getName}] $ring_master]]
set banks [llength [lsearch -all [lmap inst $macros {[$inst getMaster] getName}] $bank_master]]
result [expr {$rings == 2 && $banks in {7 8} && $rings + $banks == [llength $macros]}] \
    "$rings window rings and $banks banks, one for each lane"
foreach inst $macros {
    set name [$inst getName]
    set orient [$inst getOrient]
    result [expr {$orient in $plan_orients}] "$name is $orient"
    # The pins lie along the bottom edge in R0 and the top edge in MX. The
    # strip they face must be core, clear of other macros.
    lassign [core_box [$inst getBBox]] x0 y0 x1 y1
    set y_face [expr {$orient eq "MX" ? $y1 + 10.0 : $y0 - 10.0}]
    set open [expr {$y_face > 0 && $y_face < $core_height && !($y_face > $notch_y && $x1 > $notch_x)}]
    foreach other $macros {
        if {$other eq $inst} continue
        lassign [core_box [$other getBBox]] ox0 oy0 ox1 oy1
        if {$ox0 < $x1 && $x0 < $ox1 && $oy0 < $y_face && $y_face < $oy1} { set open 0 }
    }
    result $open "$name faces its pins to free core"
}

# strip under the notch
# A macro whose pins face up under the notch reaches the hub through the
# strip between its pin edge and the notch, which the settings keep from
# narrowing.
if {[info exists notch_strip_min]} {
    foreach inst $macros {
        lassign [core_box [$inst getBBox]] x0 y0 x1 y1
        if {[$inst getOrient] ne "MX" || $x1 <= $notch_x || $y1 > $notch_y} continue
        set covered 0
        foreach other $macros {
            lassign [core_box [$other getBBox]] ox0 oy0 ox1 oy1
            if {$other ne $inst && $ox0 < $x1 && $ox1 > max($x0, $notch_x) && $oy0 >= $y1 && $oy0 < $notch_y} { set covered 1 }
        }
        if {$covered} continue
        set working 0
        set under 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
            set tied 0
            foreach other [$net getITerms] {
                if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} { set tied 1 }
            }
            if {$tied} continue
            incr working
            lassign [$iterm getAvgXY] ok x y
            if {$ok && $x / double($unit) - $core_margin_x > $notch_x} { incr under }
        }
        set strip [expr {$notch_y - $y1}]
        result [expr {$strip >= $notch_strip_min - 0.005}] \
            [format "%s has %.2f um up to the notch over its pins (at least %.2f), %d of its %d working pins under the notch" \
                [$inst getName] $strip $notch_strip_min $under $working]
    }
}

set crowded {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
    lassign [core_box [$inst getBBox]] x0 y0 x1 y1
    foreach macro $macros {
        lassign [core_box [$macro getBBox]] mx0 my0 mx1 my1
        if {$x0 < $mx1 + $macro_halo && $mx0 - $macro_halo < $x1 && $y0 < $my1 + $macro_halo && $my0 - $macro_halo < $y1} {
            lappend crowded [$inst getName]
        }
    }
}
result [expr {![llength $crowded]}] "no cell within $macro_halo um of a macro[listed $crowded]"

# pins: edge, span and layer
foreach {group spec} $pin_groups {
    lassign $spec patterns edge from to layer
    set wrong {}
    set count 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set member 0
        foreach pattern $patterns { if {[string match $pattern $name]} { set member 1 } }
        if {!$member} continue
        incr count
        set pin [lindex [$bterm getBPins] 0]
        if {$pin eq ""} { lappend wrong $name; continue }
        set box [lindex [$pin getBoxes] 0]
        lassign [core_box $box] x0 y0 x1 y1
        set x [expr {($x0 + $x1) / 2}]
        set y [expr {($y0 + $y1) / 2}]
        switch $edge {
            west  { set ok [expr {$x0 <= -$core_margin_x + 0.01 && $y >= $from && $y <= $to}] }
            south { set ok [expr {$y0 <= -$core_margin_y + 0.01 && $x >= $from && $x <= $to}] }
            notch { set ok [expr {abs($x1 - ($notch_x + $core_margin_x - $notch_gap)) < 0.01 && $y >= $from && $y <= $to}] }
        }
        if {!$ok || [[$box getTechLayer] getName] ne $layer} { lappend wrong $name }
    }
    result [expr {$count && ![llength $wrong]}] \
        "$group pins: $count on the $edge edge from $from to $to um in $layer[listed $wrong]"
}
set high {}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            set level [$layer getRoutingLevel]
            set top_level [[[ord::get_db_tech] findLayer $plan_top_layer] getRoutingLevel]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {[$layer getName] ne $plan_supply_layer} { lappend high "[$bterm getName] on [$layer getName]" }
            } elseif {$level > $top_level} {
                lappend high "[$bterm getName] on [$layer getName]"
            }
        }
    }
}
result [expr {![llength $high]}] "signal pins on $plan_top_layer or below, supply pins on $plan_supply_layer[listed $high]"

# scan chains
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver [$other getInst] } }
        if {$driver eq ""} { return "" }
        set source [$driver findITerm CLK]
        if {$source eq "NULL"} { set source [$driver findITerm A] }
        if {$source eq "NULL"} { return "" }
        set net [$source getNet]
    }
    return ""
}

# the port that drives a net through buffers and inverters, with the
# count of inversions
proc net_port {net} {
    set inverted 0
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [list [$bterm getName] $inverted] }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            set inverted [expr {1 - $inverted}]
        } elseif {![string match sg13g2_buf_* $master]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    return {}
}

# A flop without a scan input joins a chain behind a mux that scan_en
# selects, whose selected input is the chain's bit.
proc spliced_flop {iterm} {
    set mux [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "A1" || ![string match sg13g2_mux2_* [[$mux getMaster] getName]]} { return "" }
    if {[net_port [[$mux findITerm S] getNet]] ne {scan_en 0}} { return "" }
    set out [[$mux findITerm X] getNet]
    if {$out eq "NULL"} { return "" }
    foreach load [$out getITerms] {
        set flop [$load getInst]
        if {[[$load getMTerm] getName] eq "D" && [$flop findITerm SCD] eq "NULL" && [$flop findITerm Q] ne "NULL"} {
            return $flop
        }
    }
    return ""
}

# An AND gate with test_mode on its other input holds a scan output low in
# functional mode, and the chain passes it.
proc output_gate {iterm} {
    set gate [$iterm getInst]
    if {![string match sg13g2_and2_* [[$gate getMaster] getName]]} { return 0 }
    set other [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]
    expr {[net_port [[$gate findITerm $other] getNet]] eq {test_mode 0}}
}

# The chain goes from each SCD on a net to that flop's Q, and through
# buffers, inverters and delay cells alone, which repair may have put there,
# or a scan output's gate, to the next SCD or to the scan output. A chain
# bit on a wide net can sit ten buffers down its repaired tree.
proc chain_step {net} {
    set front [list $net]
    for {set depth 0} {$depth < 16 && [llength $front]} {incr depth} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getName] eq "SCD"} { return [list flop [$iterm getInst]] }
                set flop [spliced_flop $iterm]
                if {$flop ne ""} { return [list flop $flop] }
            }
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} { return [list port [$bterm getName]] }
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {![$iterm isInputSignal] || !([string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]
                                                  || [string match sg13g2_dlygate* $master] || [output_gate $iterm])} continue
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                }
            }
        }
        set front $next
    }
    return {}
}

set chained {}
set chain_domains {}
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set step [chain_step [[$block findBTerm "scan_in\[$index\]"] getNet]]
    set domains {}
    set length 0
    while {[lindex $step 0] eq "flop" && $length < 100000} {
        set flop [lindex $step 1]
        dict set chained [$flop getName] 1
        dict set domains [clock_port [$flop findITerm CLK]] 1
        incr length
        set q [[$flop findITerm Q] getNet]
        set step [expr {$q eq "NULL" ? {} : [chain_step $q]}]
    }
    set end [expr {[lindex $step 0] eq "port" ? [lindex $step 1] : "no port"}]
    set ok [expr {$length > 0 && [dict size $domains] == 1 && $end eq "scan_out\[$index\]"}]
    result $ok "chain $index: $length flops on [join [dict keys $domains] {, }], ends at $end"
    if {$ok} { dict incr chain_domains [lindex [dict keys $domains] 0] }
}
result [expr {$index == $plan_chains && [lsort -stride 2 $chain_domains] eq [lsort -stride 2 $plan_chain_domains]}] \
    "$index scan chains, by domain: $chain_domains"
set loose {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in [dict values $scan_flops] && ![dict exists $chained [$inst getName]]} {
        lappend loose [$inst getName]
    }
}
result [expr {![llength $loose]}] "every scan flop is on a chain[listed $loose]"

if {$failures} {
    puts "FLOORPLAN CHECK FAIL: $failures failed"
    exit 1
}
puts "FLOORPLAN CHECK PASS"
