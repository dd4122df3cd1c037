source flow/common.tcl
source flow/settings/repair.tcl
open_stage both
follow_tree
keep_reserves
require_constrained
memory_hold_margin $memory_hold_margin

# Setup repair takes buffers out, which left long nets on the read data of
# the window rings over their pins' load limit, so design repair follows it.
repair_design {*}$design_repair_options
repair_timing -setup
if {$recover_power_percent > 0} { repair_timing -recover_power $recover_power_percent }
repair_design {*}$design_repair_options
repair_timing -hold -hold_margin $hold_margin

# scan enable tree and shift paths
# Where shift mode times scan_en, its tree is repaired, and hold on the chain
# hops is repaired, with the enable free.
if {$scan_enable_timed} {
    unset_case_analysis [get_ports scan_en]
    repair_design {*}$design_repair_options
    repair_timing -hold -hold_margin $hold_margin
    if {$scan_enable_cap_margin > 0} { repair_design -cap_margin $scan_enable_cap_margin }
    set_case_analysis 0 [get_ports scan_en]
}

detailed_placement
check_placement
global_connect
estimate_parasitics -placement

# timing at both corners
set out $::env(STAGE_OUT)
report_corners $out/timing.txt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout cap slew} > $out/setup.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack > $out/hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt

save_stage
