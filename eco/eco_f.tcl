# ECO F: the core domain's reset taken in on core_clk edges
# The reset mux that gives the core's bulk reset (rst_n, inverted) reads the
# synchronizer's release stage, which core_rst_n clears at once. Its
# functional input moves to the plain stage, which takes the reset in on
# core_clk edges. The pixel output register resets at D instead of at its
# clear pins. New cells go into fill; no cell is removed, resized or moved.
# The release stages stay in place and keep their scan path.
source eco/common.tcl
source eco/spares.tcl
set out $::env(STAGE_OUT)

open_stage both
set_routing_layers -signal $::min_routing_layer-$::max_routing_layer -clock $::min_routing_layer-$::max_routing_layer
foreach {layer adjustment} $::layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

proc stage_flop {register} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first $register [$inst getName]] == 0} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "[llength $found] cells of $register" }
    return [lindex $found 0]
}

proc master_of {inst} { [$inst getMaster] getName }

proc repeater {inst} { regexp {^sg13g2_(inv|buf)_\d+$} [master_of $inst] }

proc output_of {inst} {
    foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    error "[$inst getName] has no output"
}

# the logic inputs that a flop's output reaches through buffers and
# inverters, each with its polarity; scan inputs are left out, since the
# chain keeps its path
proc logic_loads {net {polarity 0} {depth 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "SCD"} continue
        set inst [$iterm getInst]
        if {[repeater $inst] && $depth < 8} {
            set inverted [string match sg13g2_inv_* [master_of $inst]]
            lappend found {*}[logic_loads [[output_of $inst] getNet] [expr {$polarity ^ $inverted}] [expr {$depth + 1}]]
        } else {
            lappend found [list $iterm $polarity]
        }
    }
    return $found
}

proc flop_pin {flop pin} {
    set iterm [$flop findITerm $pin]
    if {$iterm eq "NULL"} { error "[$flop getName] has no pin $pin" }
    return $iterm
}

proc pin_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }

set test_mode [[$block findBTerm test_mode] getNet]
set release [stage_flop {u_core_reset.release_stages\[1\]}]
set sync [stage_flop {u_core_reset.sync_stages\[1\]}]
set release_q [[$release findITerm Q] getNet]
set sync_q [[$sync findITerm Q] getNet]
puts "eco: release stage [$release getName], net [$release_q getName]"
puts "eco: plain stage [$sync getName], net [$sync_q getName]"

# the reset mux: test_mode selects core_rst_n, and 0 selects the release stage
set mux_loads [logic_loads $release_q]
if {[llength $mux_loads] != 1} {
    error "the release stage reaches [llength $mux_loads] logic inputs: [join [lmap item $mux_loads { pin_name [lindex $item 0] }] {, }]"
}
lassign [lindex $mux_loads 0] mux_pin mux_polarity
set mux [$mux_pin getInst]
if {![string match sg13g2_mux2_* [master_of $mux]] || [[$mux_pin getMTerm] getName] ne "A0" ||
    [net_source [[$mux findITerm S] getNet]] ne {port test_mode 0}} {
    error "the release stage reaches [pin_name $mux_pin] ([master_of $mux]), not a reset mux's A0 selected by test_mode"
}
puts "eco: reset mux [$mux getName] ([master_of $mux]), A0 at polarity $mux_polarity on [[$mux_pin getNet] getName]"

# The mux's input takes the plain stage through a new inverter or buffer
# beside the stage, as its polarity asks, since the stage's own output is a
# small flop's.
set stage_master [expr {$mux_polarity ? "sg13g2_inv_4" : "sg13g2_buf_4"}]
set old_net [$mux_pin getNet]
set stage_net [driven $stage_master core_reset_stage [list A $sync_q] [list $sync]]
move_pin $mux_pin $stage_net
puts "eco: [pin_name $mux_pin] moves from [$old_net getName] to [$stage_net getName] ($stage_master on [$sync_q getName])"
puts "eco: [$old_net getName] keeps [loads_of $old_net] loads"

# pixel output register
# Each flop behind an m_pix port takes its reset in at D through an AND with
# the reset leaf that cleared it, and its clear pin is tied high, so that a
# core reset changes the port only at a core_clk edge. The ANDs and the tie
# cells are new cells in fill beside the flops.
set pixel_flops {}
foreach port [$block getBTerms] {
    if {![string match m_pix_* [$port getName]]} continue
    lassign [net_source [$port getNet]] kind name inverted
    set flop [$block findInst $name]
    if {$kind ne "cell" || $inverted || [$flop findITerm RESET_B] eq "NULL" || [$flop findITerm D] eq "NULL"} {
        error "[$port getName] comes from $kind $name, not a flop with a clear pin"
    }
    set reset [[$flop findITerm RESET_B] getNet]
    lassign [net_source $reset] reset_kind reset_name reset_inverted
    if {$reset_kind ne "cell" || $reset_name ne [$mux getName] || !$reset_inverted} {
        error "[$flop getName] is cleared from $reset_kind $reset_name, not through the reset mux"
    }
    lappend pixel_flops [list [$port getName] $flop $reset]
}
if {[llength $pixel_flops] != 20} { error "[llength $pixel_flops] pixel flops, not 20" }
set pixel_flops [lsort -command {apply {{a b} {
    expr {[lindex [[lindex $a 1] getLocation] 0] - [lindex [[lindex $b 1] getLocation] 0]}
}}} $pixel_flops]
set index 0
set tie ""
foreach item $pixel_flops {
    lassign $item port flop reset
    if {$index % 7 == 0} {
        set group [lrange $pixel_flops $index [expr {$index + 6}]]
        set tie [driven sg13g2_tiehi pixel_reset_tie[expr {$index / 7}] {} [lmap member $group { lindex $member 1 }]]
    }
    set d [flop_pin $flop D]
    set gated [driven sg13g2_and2_1 pixel_reset$index [list A [$d getNet] B $reset] [list $flop]]
    move_pin $d $gated
    move_pin [flop_pin $flop RESET_B] $tie
    puts "eco: [$flop getName] ($port) resets at D from [$reset getName]"
    incr index
}

lef_via_resistance
finish eco_f $out

# the reset's paths to the stream ports
# From the plain stage, the reset reaches s_chan_tready through its gate and
# each pixel flop through its AND: both are timed paths, at the slow corner
# for setup and the fast corner for hold. With the flops' clear arcs timed
# as well, no path may reach an m_pix port, since no clear pin behind one is
# left. Clear arcs to s_chan_tready are not judged: once the reset is 0 at
# the gate, the port is 0 whatever the cleared flops behind it do, and the
# gate's own path is timed. Recovery and removal stay with the sign-off.
set launch [get_pins -of_objects [get_cells [$sync getName]] -filter "name == CLK"]
set pixel_d [get_pins [lmap item $pixel_flops { string cat [[lindex $item 1] getName] /D }]]
proc worst_path {from to check corner} {
    set paths [find_timing_paths -from $from -to $to -path_delay $check -scene $corner]
    if {![llength $paths]} { return "" }
    get_property [lindex $paths 0] slack
}
set record [open $out/reset_paths.txt w]
puts $record [format "%-28s %-5s %-6s %10s" endpoint check corner slack_ns]
set worst [dict create]
foreach {label to} [list s_chan_tready [get_ports s_chan_tready] pixel_flops_D $pixel_d] {
    foreach {check corner} {max slow min fast} {
        set slack [worst_path $launch $to $check $corner]
        if {$slack eq ""} { error "no $check path from the plain stage to $label at $corner" }
        puts $record [format "%-28s %-5s %-6s %10.4f" $label $check $corner $slack]
        dict set worst ${label}_${check}_$corner $slack
    }
}
set sta_preset_clear_arcs_enabled 1
foreach port [get_ports {m_pix_*}] {
    foreach {check corner} {max slow min fast} {
        if {[worst_path $launch $port $check $corner] ne ""} {
            error "the reset still reaches [get_full_name $port] through a clear pin"
        }
    }
}
puts $record [format "%-28s %-5s %-6s %10s" m_pix_ports "any" "both" "no_path"]
foreach {check corner} {max slow min fast} {
    set slack [worst_path $launch [get_ports s_chan_tready] $check $corner]
    puts $record [format "%-28s %-5s %-6s %10.4f" s_chan_tready_with_clears $check $corner $slack]
}
set sta_preset_clear_arcs_enabled 0
close $record
puts [read [open $out/reset_paths.txt]]
set summary [open $out/summary.txt a]
dict for {key slack} $worst { puts $summary [format "reset_%s_ns %.4f" $key $slack] }
close $summary
with_output_to_variable text {
    report_checks -from $launch -to [get_ports s_chan_tready] -path_delay max -scene slow -fields {slew cap fanout}
    report_checks -from $launch -to $pixel_d -path_delay max -scene slow -fields {slew cap fanout}
}
set paths [open $out/reset_path_slow.txt w]
puts $paths $text
close $paths
dict for {key slack} $worst {
    if {$slack < 0} { error "the reset misses $key by [format %.4f $slack] ns" }
}
