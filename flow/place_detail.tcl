source flow/common.tcl
open_stage
keep_reserves
require_constrained

# Regions only steered global placement. They go now, because repair adds
# cells that belong to none, and legalizing those out of every region moved
# cells by up to 930 um.
set block [ord::get_db_block]
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

estimate_parasitics -placement

# port buffers, and trees for the test controls held by case analysis
buffer_ports
repair_held_inputs

# Timing repair may take a port buffer out of a short path, which leaves the
# port on a register. The nets that a grade's settings name keep theirs. A
# named port that timing-driven placement left on two or more cells first
# gets a single buffer beside its pin.
if {[info exists kept_port_nets]} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    foreach pattern $kept_port_nets {
        foreach port [get_ports $pattern] {
            set net [get_nets -of_objects $port]
            set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
            if {[llength $loads] > 1} {
                set name [get_full_name $port]
                set box [[$block findBTerm $name] getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
                set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
                insert_buffer -net $net -buffer_cell $port_buffer_cell -location [list $x $y] \
                    -buffer_name ${name}_port_buffer -net_name ${name}_port_net
                puts "port buffer added on $name, which drove [llength $loads] cells"
            }
            set_dont_touch [get_nets -of_objects $port]
        }
    }
}
repair_timing -setup

detailed_placement
check_placement

# supply pins of the new cells
global_connect
set open {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $open]} { error "unconnected supply pins: [lrange $open 0 9]" }

save_stage
write_verilog $::env(STAGE_OUT)/$top.v
