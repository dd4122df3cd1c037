source eco/common.tcl
source eco/spares.tcl
eco_open
set out $::env(STAGE_OUT)
set block [ord::get_db_block]
set spare_pool [spare_free]

# The align groups keep their spares for changes of the align arithmetic,
# as the specification's spare rule asks.
set kept_groups {g00 g01 g02 g03 g04 g05}
dict for {kind cells} $spare_pool {
    dict set spare_pool $kind [lmap inst $cells { if {[spare_group $inst] in $kept_groups} continue; set inst }]
}

# a spare of a kind from a given group
proc group_spare {kind group label} {
    foreach inst [dict get $::spare_pool $kind] {
        if {[spare_group $inst] eq $group} { return [take_spare $kind [spare_center $inst] $label] }
    }
    error "group $group has no $kind left for $label"
}

# A spare's inputs move to the given nets, and the inputs named as tied keep
# their tie net, which sets the gate's function.
proc wire_spare {inst name pins {tied {}}} {
    foreach {pin net} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
        spare_pin $iterm $net
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm isOutputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        set constant ""
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
                set constant [constant_of [$iterm getNet]]
            }
        }
        if {$pin in $tied} {
            if {$constant ne "0"} { error "[$inst getName]/$pin is not tied low" }
        } elseif {$constant ne ""} {
            error "[$inst getName]/$pin left tied"
        }
    }
    set output [new_net $name]
    foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { $iterm connect $output } }
    return $output
}

proc spare_gate {kind group name pins {tied {}}} {
    wire_spare [group_spare $kind $group $name] $name $pins $tied
}

# clamp register
# CTRL bit 5 is a spare flop on reg_clk by the register file. It loads 0
# while the register reset is held and bit 5 of a CTRL write of byte 0,
# and holds otherwise, so its reset pin stays on the tie-high net. A spare
# flop's output net is a link of its scan chain and carries the bit, so it
# keeps its name.
lassign [found_net u_reg_if write_low] write_low inverted
if {$inverted} { error "the CTRL byte 0 write was found inverted only" }
lassign [found_net u_reg_if running] running inverted
if {$inverted} { error "the register reset was found inverted only" }
lassign [found_net u_reg_if data5] data5 inverted
if {$inverted} { error "write data bit 5 was found inverted only" }

set clamp_flop [group_spare flop g12 u_reg_if.clamp]
if {[constant_of [[$clamp_flop findITerm RESET_B] getNet]] ne "1"} { error "[$clamp_flop getName]: RESET_B is not tied high" }
set clamp [[$clamp_flop findITerm Q] getNet]
touch $clamp
set clamp_write [spare_gate mux g12 u_reg_if.clamp_write [list A0 $clamp A1 $data5 S $write_low]]
set clamp_next [spare_gate and g12 u_reg_if.clamp_next [list A $clamp_write B $running]]
spare_pin [$clamp_flop findITerm D] $clamp_next

# CTRL reads bit 5 as clamp
# The read register's D gains the bit for an accepted CTRL read while the
# register reset is released.
set read_flop [inst_named [found u_reg_if read_flop]]
set read_d [net_named [found u_reg_if read_d]]
if {[[$read_flop findITerm D] getNet] ne $read_d} { error "read_value\[5\] D is not the net found" }
if {[dict exists $eco_nets u_reg_if read_ctrl]} {
    lassign [found_net u_reg_if read_ctrl] read_ctrl inverted
    if {$inverted} { error "the CTRL read was found inverted only" }
    set read_low [spare_gate nand g12 u_reg_if.read_clamp_n [list A $read_ctrl B $clamp]]
    set read_high [spare_gate inv g12 u_reg_if.read_clamp [list A $read_low]]
} else {
    lassign [found_net u_reg_if read_ctrl_address] read_address inverted
    if {$inverted} { error "the CTRL read address was found inverted only" }
    lassign [found_net u_reg_if read_fire] read_fire fire_inverted
    set read_low [spare_gate nand g12 u_reg_if.read_clamp_n [list A $read_address B $clamp]]
    if {!$fire_inverted} {
        set read_fire [spare_gate inv g12 u_reg_if.read_fire_n [list A $read_fire]]
    }
    set read_high [spare_gate nor g12 u_reg_if.read_clamp [list A $read_fire B $read_low]]
}
set read_next [spare_gate or g12 u_reg_if.read_value5_next [list A $read_d B $read_high]]
move_pin [$read_flop findITerm D] $read_next

# the register bit travels to the scheduler
# Spare buffers by the register file and on the grid drive the 0.8 mm to
# the scheduler's row stage.
set clamp_near [spare_gate buf g12 u_reg_if.clamp_near [list A $clamp]]
set clamp_far [spare_gate buf g24 u_reg_if.clamp_far [list A $clamp_near]]

# row stages
# Each stage is a spare flop on its own leaf, reset with the row tags
# beside it, that takes the setting through a spare mux under the load
# enable of those tags.
set row_flop [inst_named [found u_sched row_flop]]
set reset_branches {}
set reset_source [net_source [[$row_flop findITerm RESET_B] getNet]]

proc row_stage {group name input enable} {
    set flop [group_spare flop $group $name]
    set here [spare_center $flop]
    set reset [nearest_branch $here RESET_B $::reset_source]
    set q [[$flop findITerm Q] getNet]
    touch $q
    set hold [spare_gate mux $group ${name}_next [list A0 $q A1 $input S $enable]]
    spare_pin [$flop findITerm D] $hold
    spare_pin [$flop findITerm RESET_B] $reset
    lappend ::reset_branches [$reset getName]
    puts "eco: [$flop getName] clocked by [[[$flop findITerm CLK] getNet] getName], reset from [$reset getName]"
    return $q
}

lassign [found_net u_sched start] start inverted
if {$inverted} { error "row start was found inverted only" }
set row_clamp [row_stage g14 u_sched.row_clamp $clamp_far $start]
set row_near [spare_gate buf g14 u_sched.row_clamp_near [list A $row_clamp]]
set row_far [spare_gate buf g21 u_sched.row_clamp_far [list A $row_near]]

lassign [found_net u_pair_buffer tag_enable] tag_enable inverted
if {$inverted} { error "the row tag enable was found inverted only" }
set tag_clamp [row_stage g22 u_pair_buffer.row_tag_clamp $row_far $tag_enable]
set tag_near [spare_gate buf g22 u_pair_buffer.row_tag_clamp_near [list A $tag_clamp]]
set tag_far [spare_gate buf g18 u_pair_buffer.row_tag_clamp_far [list A $tag_near]]

lassign [found_net u_pixel row_enable] row_enable inverted
if {$inverted} { error "row_tag_valid was found inverted only" }
set pixel_clamp [row_stage g15 u_pixel.row_clamp $tag_far $row_enable]

# pixel gates
# Each supplying group has its own keep gate, NAND of the row's clamp and
# the sign, so that no net exceeds the fanout limit. A bit's gate takes the
# sum register's one functional load, ahead of the output register's mux.
set sign [[[inst_named [found u_pixel sum_flop15]] findITerm Q] getNet]
set bit_loads [dict create]
for {set bit 0} {$bit < 16} {incr bit} {
    set flop [inst_named [found u_pixel sum_flop$bit]]
    set q [[$flop findITerm Q] getNet]
    set loads {}
    foreach iterm [$q getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCD"} continue
        lappend loads $iterm
    }
    if {[llength $loads] != 1} { error "[$flop getName]: [llength $loads] functional loads, not one" }
    dict set bit_loads $bit [list $q [lindex $loads 0]]
}

# AND functions of each group, in the order they are taken
set gate_kinds {
    g15 {and mux andor nor}
    g11 {and mux mux andor andor nor}
    g10 {and mux mux andor andor nor}
}
# bits go to the group nearest the sum register and the load together
proc group_place {group} {
    foreach inst [dict get $::spare_pool and] { if {[spare_group $inst] eq $group} { return [spare_center $inst] } }
    error "group $group has no and gate left"
}
set pairs {}
dict for {bit item} $bit_loads {
    lassign $item q load
    foreach group [dict keys $gate_kinds] {
        set place [group_place $group]
        set cost [expr {[distance_um $place [pins_center [list $q]]] + [distance_um $place [pin_place $load]]}]
        lappend pairs [list $cost $bit $group]
    }
}
set room [dict create]
dict for {group kinds} $gate_kinds { dict set room $group [llength $kinds] }
set bit_group [dict create]
foreach pair [lsort -real -index 0 $pairs] {
    lassign $pair cost bit group
    if {[dict exists $bit_group $bit] || [dict get $room $group] == 0} continue
    dict set bit_group $bit $group
    dict incr room $group -1
}

set keeps [dict create]
set clamp_neg [dict create]
foreach group [dict keys $gate_kinds] {
    dict set keeps $group [spare_gate nand $group u_pixel.keep_$group [list A $pixel_clamp B $sign]]
}
set used_kinds [dict create g15 0 g11 0 g10 0]
for {set bit 0} {$bit < 16} {incr bit} {
    set group [dict get $bit_group $bit]
    lassign [dict get $bit_loads $bit] q load
    set kinds [dict get $gate_kinds $group]
    set kind [lindex $kinds [dict get $used_kinds $group]]
    dict incr used_kinds $group
    set keep [dict get $keeps $group]
    set name u_pixel.pixel\[$bit\]
    switch $kind {
        and { set gated [spare_gate and $group $name [list A $q B $keep]] }
        mux { set gated [spare_gate mux $group $name [list A1 $q S $keep] {A0}] }
        andor { set gated [spare_gate andor $group $name [list A1 $q A2 $keep] {B1}] }
        nor {
            set sum_n [spare_gate inv $group u_pixel.lag_sum_n\[$bit\] [list A $q]]
            set clamped [spare_gate inv $group u_pixel.clamped_$group [list A $keep]]
            set gated [spare_gate nor $group $name [list A $sum_n B $clamped]]
        }
    }
    move_pin $load $gated
    puts "eco: pixel bit $bit through $kind of $group"
}
if {[dict get $used_kinds g15] != 4 || [dict get $used_kinds g11] != 6 || [dict get $used_kinds g10] != 6} {
    error "pixel gates were not spread as planned: $used_kinds"
}

keep_spares
write_spares $out
set record [open $out/touched.tcl w]
puts $record [list set reset_branches $reset_branches]
close $record
check_fanout

# With ECO_ESTIMATE=1 the change stops here, unrouted, to be timed on
# placement estimates.
if {[info exists ::env(ECO_ESTIMATE)] && $::env(ECO_ESTIMATE)} {
    save_stage
    exit
}
route_metal $out
lef_via_resistance
write_results $out

# hold misses take spare delay cells of the nearest group
proc mend_hold_spares {pins} {
    global_route -start_incremental
    set block [ord::get_db_block]
    foreach pin $pins {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL"} { error "hold miss at $pin, which is no cell pin" }
        set net [$iterm getNet]
        set delay [take_spare delay [pin_place $iterm] hold_$pin]
        set delayed [wire_spare $delay hold_net_[llength $::spare_used] [list A $net]]
        move_pin $iterm $delayed
        puts "eco: [$delay getName] before $pin"
    }
    keep_spares
}
for {set round 1} {[llength [set misses [hold_misses]]] && $round <= 2} {incr round} {
    puts "eco: hold misses at [join $misses {, }]"
    mend_hold_spares $misses
    write_spares $out
    check_fanout
    route_metal $out
    write_results $out
}
if {[llength [hold_misses]]} { error "hold still missed at [join [hold_misses] {, }]" }
write_summary $out
