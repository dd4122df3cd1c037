source eco/common.tcl
source eco/spares.tcl
eco_open
set out $::env(STAGE_OUT)
set block [ord::get_db_block]
set spare_pool [spare_free]

# scan neighbours
# Each new flop goes right before a scan flop of its clock nearby. The
# chains are traced before any splice.
set lag_flop [inst_named [found u_reg_if lag_flop]]
set row_flop [inst_named [found u_sched row_flop]]
set lag_points {}
foreach lag {1 2 3 4 5 6} {
    if {[dict exists $eco_nets u_lag$lag round]} {
        lappend lag_points [center_of_net [lindex [found_net u_lag$lag round] 0]]
    } else {
        lappend lag_points [center_of_net [lindex [found_net u_lag$lag round_even] 0]]
    }
}
set align_here [list [expr {round([tcl::mathop::+ {*}[lmap point $lag_points { lindex $point 0 }]] / 6.0)}] \
               [expr {round([tcl::mathop::+ {*}[lmap point $lag_points { lindex $point 1 }]] / 6.0)}]]
set register_next_flop [nearest_scan_flop [spare_center $lag_flop] reg_clk]
set row_next_flop [nearest_scan_flop [spare_center $row_flop] core_clk]
set align_next_flop [nearest_scan_flop $align_here core_clk]
foreach neighbour [list $register_next_flop $row_next_flop $align_next_flop] { scan_input_of $neighbour }

# truncate register
# CTRL bit 4 sits beside max_lag on the register file's gated leaf. It
# resets through D as the other fields do, so its own reset pin stays on a
# tied-high net.
set file_leaf [[$lag_flop findITerm CLK] getNet]
set held_high [[$lag_flop findITerm RESET_B] getNet]
if {[constant_of $held_high] ne "1"} { error "[$lag_flop getName]: RESET_B is not tied high" }
lassign [found_net u_reg_if write_low] write_low inverted
if {$inverted} { error "the CTRL byte 0 write was found inverted only" }
lassign [found_net u_reg_if running] running inverted
if {$inverted} { error "the register reset was found inverted only" }
lassign [found_net u_reg_if data4] data4 inverted
if {$inverted} { error "write data bit 4 was found inverted only" }

set here [spare_center $lag_flop]
set register_flop [take_spare flop $here u_reg_if.truncate]
set truncate [new_net u_reg_if.truncate]
set register_write [use_spare mux u_reg_if.truncate_write [list A0 $truncate A1 $data4 S $write_low] $here]
set register_next [use_spare and u_reg_if.truncate_next [list A $register_write B $running] $here]
set register_scan_en [nearest_branch $here SCE {port scan_en 0}]
set register_d [use_spare mux u_reg_if.truncate_scan [list A0 $register_next A1 [scan_input_of $register_next_flop] \
    S $register_scan_en] $here]
foreach {pin net} [list D $register_d CLK $file_leaf RESET_B $held_high] { spare_pin [$register_flop findITerm $pin] $net }
[$register_flop findITerm Q] connect $truncate
splice_flop $register_flop [driver_of $register_d] $register_next_flop

# CTRL reads bit 4 as truncate
# The read register's D gains the bit for an accepted CTRL read while the
# register reset is released.
set read_flop [inst_named [found u_reg_if read_flop]]
set read_d [net_named [found u_reg_if read_d]]
lassign [found_net u_reg_if read_ctrl_address] read_ctrl inverted
if {$inverted} { error "the CTRL read address was found inverted only" }
lassign [found_net u_reg_if read_fire] read_fire inverted
if {!$inverted} { error "the accepted read was expected inverted" }
set here [spare_center $read_flop]
set read_low [use_spare nand u_reg_if.read_truncate_n [list A $read_ctrl B $truncate] $here]
set read_high [use_spare nor u_reg_if.read_truncate [list A $read_fire B $read_low] $here]
set read_next [use_spare or u_reg_if.read_value4_next [list A $read_d B $read_high] $here]
move_pin [$read_flop findITerm D] $read_next

# the register bit travels to the scheduler
set truncate_far [use_spare buf u_reg_if.truncate_far [list A $truncate] [spare_center $register_flop]]

# row stage
# Taken at row start beside max_lag, on an ungated leaf through a hold mux,
# with the scheduler's reset.
lassign [found_net u_sched start] start inverted
if {$inverted} { error "row start was found inverted only" }
set core_reset [[$row_flop findITerm RESET_B] getNet]
set reset_source [net_source $core_reset]
set here [spare_center $row_flop]
set row_stage [take_spare flop $here u_sched.row_truncate]
set row_truncate [new_net u_sched.row_truncate]
set row_hold [use_spare mux u_sched.row_truncate_next [list A0 $row_truncate A1 $truncate_far S $start] $here]
set row_scan_en [nearest_branch $here SCE {port scan_en 0}]
set row_d [use_spare mux u_sched.row_truncate_scan [list A0 $row_hold A1 [scan_input_of $row_next_flop] \
    S $row_scan_en] $here]
set row_reset [nearest_branch $here RESET_B $reset_source]
set row_leaf [nearest_leaf $here core_clk]
foreach {pin net} [list D $row_d CLK $row_leaf RESET_B $row_reset] { spare_pin [$row_stage findITerm $pin] $net }
[$row_stage findITerm Q] connect $row_truncate
splice_flop $row_stage [driver_of $row_d] $row_next_flop
set row_far [use_spare buf u_sched.row_truncate_far [list A $row_truncate] [spare_center $row_stage]]

# align stage
# The lag units' setting follows the row while lag 1 has no pair, which is
# the cycle of step 0, and holds through steps 1 to 31.
set pair_valid [net_named [found u_sched pair_valid0]]
set here $align_here
set align_stage [take_spare flop $here align_truncate]
set align_truncate [new_net align_truncate]
set align_hold [use_spare mux align_truncate_next [list A0 $row_far A1 $align_truncate S $pair_valid] $here]
set align_scan_en [nearest_branch $here SCE {port scan_en 0}]
set align_d [use_spare mux align_truncate_scan [list A0 $align_hold A1 [scan_input_of $align_next_flop] \
    S $align_scan_en] $here]
set align_reset [nearest_branch $here RESET_B $reset_source]
set align_leaf [nearest_leaf $here core_clk]
foreach {pin net} [list D $align_d CLK $align_leaf RESET_B $align_reset] { spare_pin [$align_stage findITerm $pin] $net }
[$align_stage findITerm Q] connect $align_truncate
splice_flop $align_stage [driver_of $align_d] $align_next_flop
set truncate_lags [use_spare buf align_truncate_far [list A $align_truncate] [spare_center $align_stage]]

# rounding in each lag unit
# A net that carries the rounding bit inverted is forced high; where the bit
# is split by shift parity, each half is forced under its own parity. No
# spare lies near enough to the rounding nets of lags 2, 5 and 6 for the
# align stage's slack, so each lag unit takes new gates beside the net's
# driver. ECO_SPARES_ONLY=1 takes spares instead, as a trial of the
# metal-only change.
set spares_only [expr {[info exists ::env(ECO_SPARES_ONLY)] && $::env(ECO_SPARES_ONLY)}]

proc force_high {net name kind pins} {
    set loads {}
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { lappend loads $iterm } }
    if {$::spares_only} {
        set forced [use_spare $kind $name $pins [center_of_net $net]]
    } else {
        set master [dict get {or sg13g2_or2_1 and_or sg13g2_a21o_1} $kind]
        set forced [driven $master $name $pins [list [driver_of $net]]]
    }
    foreach iterm $loads { move_pin $iterm $forced }
}

foreach lag {1 2 3 4 5 6} {
    set unit u_lag$lag
    if {[dict exists $eco_nets $unit round]} {
        lassign [found_net $unit round] round inverted
        if {!$inverted} { error "$unit: the rounding bit was found in true polarity only" }
        force_high $round $unit.round_truncated or [list A $round B $truncate_lags]
        continue
    }
    foreach parity {even odd} {
        lassign [found_net $unit round_$parity] round inverted
        lassign [found_net $unit shift_$parity] shift shift_inverted
        if {!$inverted || $shift_inverted} { error "$unit: the $parity rounding nets have the wrong polarity" }
        if {$spares_only} {
            set enable [use_spare and $unit.truncate_$parity [list A $shift B $truncate_lags] [center_of_net $round]]
            force_high $round $unit.round_truncated_$parity or [list A $round B $enable]
        } else {
            force_high $round $unit.round_truncated_$parity and_or [list A1 $shift A2 $truncate_lags B1 $round]
        }
    }
}

keep_spares
set record [open $out/touched.tcl w]
puts $record [list set eco_leaves [list [$file_leaf getName] [$row_leaf getName] [$align_leaf getName]]]
puts $record [list set eco_neighbours [lmap flop [list $register_next_flop $row_next_flop $align_next_flop] { $flop getName }]]
close $record
write_splices $out
write_spares $out
check_fanout
if {[llength $::eco_cells]} { place_new_cells ECO_C }
route_metal $out
lef_via_resistance
write_results $out
for {set round 1} {[llength [set misses [hold_misses]]] && $round <= 2} {incr round} {
    puts "eco: hold misses at [join $misses {, }]"
    mend_hold $misses
    place_new_cells ECO_C
    route_metal $out
    write_results $out
}
if {[llength [hold_misses]]} { error "hold still missed at [join [hold_misses] {, }]" }
write_summary $out
