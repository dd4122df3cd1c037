source flow/common.tcl
read_db $::env(STAGE_IN)

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Rails on Metal1, Metal5 straps east-west and TopMetal1 straps north-south,
# which are the block's supply pins. The Metal5 straps run along the middle
# of a row and stay under 1.6 um wide. Straps over a rail, or
# wider ones, made pdngen drop the rails' stacked vias to TopMetal1 around
# them (PDN-0179).
set row_height 3.78
set strap_width 1.2
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width $strap_width -pitch [expr {20 * $row_height}] \
    -offset [expr {($row_height - $strap_width) / 2}] -spacing [expr {$row_height - $strap_width}]
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# memories
# Metal5 straps cross the Metal4 supply pins of each memory. The 40 um pitch
# puts a VDD strap over both VDD! and VDDARRAY! in either orientation and
# leaves nine tenths of Metal5 free for wires across the memory.
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE -halo 1.0
add_pdn_stripe -grid memories -layer Metal5 -width 2.0 -pitch 40.0 -offset 5.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen

foreach net {VDD VSS} { check_power_grid -net $net }

# memory supply pins
# Every Metal4 shape of VDD!, VDDARRAY! and VSS! must carry a via up to the
# Metal5 straps, so that each strip of a memory's supply pins is fed.
set block [ord::get_db_block]
set vias {}
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [$box getTechVia]
            if {$via eq "NULL"} { set via [$box getBlockVia] }
            if {[[$via getBottomLayer] getName] eq "Metal4"} {
                dict lappend vias $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
set bare {}
set shapes 0
foreach inst [concat [insts_of $bank_master] [insts_of $ring_master]] {
    set transform [$inst getTransform]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [[$iterm getNet] getName]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach geometry [$mpin getGeometry] {
                if {[[$geometry getTechLayer] getName] ne "Metal4"} continue
                set rect [odb::Rect [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
                $transform apply $rect
                incr shapes
                set joined 0
                foreach via [dict get $vias $net] {
                    lassign $via x0 y0 x1 y1
                    if {$x0 < [$rect xMax] && $x1 > [$rect xMin] && $y0 < [$rect yMax] && $y1 > [$rect yMin]} {
                        set joined 1
                        break
                    }
                }
                if {!$joined} { lappend bare "[$inst getName]/[[$iterm getMTerm] getName]" }
            }
        }
    }
}
if {[llength $bare]} { error "memory supply shapes without a via: [lsort -unique $bare]" }
puts "memory supply shapes: $shapes, each with a via"

save_stage
