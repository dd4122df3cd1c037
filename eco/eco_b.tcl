source eco/common.tcl
eco_open
set out $::env(STAGE_OUT)
set status_gate [inst_named [found u_status gate]]
set frame_error [inst_named [found u_status frame_error]]
set set_seen [inst_named [found u_status set_seen]]

# clip of each accumulator
# The search gives the clip as one net or as its high and low halves, in
# either polarity.
set clips {}
foreach lag {1 2 3 4 5 6} {
    set unit u_lag$lag
    lassign [found_net $unit term_valid] valid inverted
    if {$inverted} { error "$unit: term_valid found inverted only" }
    if {[dict exists $eco_nets $unit clip]} {
        lassign [found_net $unit clip] clip inverted
        if {$inverted} {
            set clip [driven sg13g2_inv_1 $unit.saturated_clip [list A $clip] [list [driver_of $clip]]]
        }
    } else {
        lassign [found_net $unit clip_high] high high_inverted
        lassign [found_net $unit clip_low] low low_inverted
        set anchors [list [driver_of $high] [driver_of $low]]
        switch "$high_inverted$low_inverted" {
            00 { set clip [driven sg13g2_or2_1 $unit.saturated_clip [list A $high B $low] $anchors] }
            10 { set clip [driven sg13g2_nand2b_1 $unit.saturated_clip [list A_N $low B $high] $anchors] }
            01 { set clip [driven sg13g2_nand2b_1 $unit.saturated_clip [list A_N $high B $low] $anchors] }
            11 { set clip [driven sg13g2_nand2_1 $unit.saturated_clip [list A $high B $low] $anchors] }
        }
    }
    lappend clips [list $clip $valid [driver_of $valid]]
}

# Units pair up by distance, each pair in one and-or gate.
proc distance {a b} {
    lassign [[lindex $a 2] getLocation] ax ay
    lassign [[lindex $b 2] getLocation] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}
set left $clips
set pairs {}
while {[llength $left]} {
    set best {}
    for {set i 0} {$i < [llength $left]} {incr i} {
        for {set j [expr {$i + 1}]} {$j < [llength $left]} {incr j} {
            set gap [distance [lindex $left $i] [lindex $left $j]]
            if {![llength $best] || $gap < [lindex $best 0]} { set best [list $gap $i $j] }
        }
    }
    lassign $best gap i j
    lappend pairs [list [lindex $left $i] [lindex $left $j]]
    set left [lreplace [lreplace $left $j $j] $i $i]
}

# Each pair's result is buffered at its source, since the status flags lie
# up to a millimetre away.
set index 0
set quiet {}
foreach pair $pairs {
    lassign $pair first second
    set anchors [list [lindex $first 2] [lindex $second 2]]
    set pair_quiet [driven sg13g2_a22oi_1 u_status.saturated_quiet[incr index] [list \
        A1 [lindex $first 0] A2 [lindex $first 1] B1 [lindex $second 0] B2 [lindex $second 1]] $anchors]
    lappend quiet [driven sg13g2_buf_4 u_status.saturated_quiet${index}_far [list A $pair_quiet] $anchors]
}
set saturated_set [driven sg13g2_nand3_1 u_status.saturated_set [pins_of {A B C} $quiet] [list $status_gate]]

# second clear strobe
# The strobe for STATUS bit 1 copies the logic of the first, on bit 1 of the
# write data.
set clear_flop [inst_named [found u_reg_if clear_flop]]
lassign [found_net u_reg_if clear_data] data inverted
set copies [dict create]
set index 0
foreach item [found u_reg_if clear_copy] {
    lassign $item name replaced
    set original [inst_named $name]
    set pins {}
    set output ""
    foreach iterm [$original getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} { set output [$net getName]; continue }
        if {[$net getName] in $replaced} {
            set net $data
        } elseif {[dict exists $copies [$net getName]]} {
            set net [dict get $copies [$net getName]]
        }
        lappend pins [[$iterm getMTerm] getName] $net
    }
    set copy [driven [[$original getMaster] getName] u_reg_if.status_clear1_logic[incr index] $pins [list $original]]
    dict set copies $output $copy
}
set clear_next $copy
set clear [add_flop {u_reg_if.status_clear\[1\]} $clear_next [[$clear_flop findITerm CLK] getNet] $clear_flop]

# saturated flag
# The core reset comes from cells beside the reset synchronizer, far from the
# status flags, so the flag takes it through a buffer of its own.
lassign [found_net u_status core_reset] reset running
set reset [driven sg13g2_buf_4 u_status.saturated_reset [list A $reset] [list [driver_of $reset]]]
set either [driven sg13g2_nor2_1 u_status.saturated_seen_either [list A $saturated_set B $clear] [list $set_seen]]
if {$running} {
    set seen_next [driven sg13g2_nor2b_1 u_status.saturated_seen_next [list A $either B_N $reset] [list $set_seen]]
} else {
    set seen_next [driven sg13g2_nor2_1 u_status.saturated_seen_next [list A $reset B $either] [list $set_seen]]
}
set seen [add_flop u_status.saturated_seen $seen_next [[$set_seen findITerm CLK] getNet] $set_seen]

set flag_net [new_net u_status.saturated_flag]
set kept [driven sg13g2_nand2b_1 u_status.saturated_kept [list A_N $seen B $clear] [list $frame_error]]
set flag_next [driven sg13g2_a21o_1 u_status.saturated_hold [list A1 $flag_net A2 $kept B1 $saturated_set] [list $frame_error]]
if {$running} {
    set flag_next [driven sg13g2_and2_1 u_status.saturated_next [list A $flag_next B $reset] [list $frame_error]]
} else {
    set flag_next [driven sg13g2_nor2b_1 u_status.saturated_next [list A $reset B_N $flag_next] [list $frame_error]]
}
set flag [add_flop u_status.saturated $flag_next [[$status_gate findITerm GCLK] getNet] $frame_error]
foreach iterm [$flag_net getITerms] { move_pin $iterm $flag }
odb::dbNet_destroy $flag_net
set eco_touched [lsearch -all -inline -not -exact $eco_touched $flag_net]

# The status clock runs for a set or a clear of either flag.
set gate_pin [$status_gate findITerm GATE]
set enable [driven sg13g2_or3_1 u_status.status_enable [list A [$gate_pin getNet] B $saturated_set C $clear] \
    [list $status_gate]]
move_pin $gate_pin $enable

# STATUS bit 1 reads the flag
# The register block lies at the far west edge, so the flag goes there
# buffered, as frame_error does.
set read_flop [inst_named [found u_reg_if read_flop]]
set flag_far [driven sg13g2_buf_4 u_status.saturated_far [list A $flag] [list $frame_error]]
set read_pins [list A $flag_far B [lindex [found_net u_reg_if read_status] 0] \
    C [lindex [found_net u_reg_if read_fire] 0] D [lindex [found_net u_reg_if running] 0]]
set read_flag [driven sg13g2_and4_1 u_reg_if.read_saturated $read_pins [list $read_flop]]
set read_next [driven sg13g2_or2_1 u_reg_if.read_value1_next [list A [net_named [found u_reg_if read_d]] B $read_flag] \
    [list $read_flop]]
move_pin [$read_flop findITerm D] $read_next

write_splices $out
finish ECO_B $out
