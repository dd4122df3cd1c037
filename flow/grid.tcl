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
# Rails on Metal1 join the TopMetal1 straps, which are the block's supply
# pins, through stacked vias. Core straps on Metal5 are left out because
# pdngen then cut the rails next to them off the stacks (PDN-0179).
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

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

save_stage
