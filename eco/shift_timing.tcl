source flow/common.tcl
source flow/settings/scan.tcl
read_db $::env(STAGE_IN)
read_corners
set out $::env(STAGE_OUT)
set spef [file rootname $::env(STAGE_IN)]
foreach corner {slow fast} { read_spef -corner $corner ${spef}_$corner.spef }
set ::clock_tree_built 1
read_constraints constraints/shift.sdc

# shift mode, every path and the scan outputs
report_corners $out/shift_timing.txt
report_checks -path_delay max -to [get_ports scan_out*] -group_path_count 8 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 3 > $out/shift_setup.txt
report_checks -path_delay min -to [get_ports scan_out*] -group_path_count 8 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 3 > $out/shift_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/shift_electrical.txt

# each scan output's slack at its corner
set table [open $out/scan_out.txt w]
puts $table [format "%-12s %9s %9s %9s %9s" port setup_slow setup_fast hold_slow hold_fast]
for {set index 0} {$index < $::scan_chains} {incr index} {
    set port [get_ports "scan_out\[$index\]"]
    set slacks {}
    foreach kind {max min} {
        foreach corner {slow fast} {
            with_output_to_variable text { report_checks -path_delay $kind -scene $corner -to $port -format end -digits 3 }
            if {![regexp {([-\d.]+) \((MET|VIOLATED)\)} $text -> slack]} { error "no $kind path to scan_out\[$index\] at $corner" }
            lappend slacks $slack
        }
    }
    puts $table [format "%-12s %9.3f %9.3f %9.3f %9.3f" scan_out\[$index\] {*}$slacks]
}
close $table

# the test_mode tree as it switches
# The tester sets test_mode before a test, so both modes hold it constant.
# Its slews and loads are read with the case analysis lifted.
unset_case_analysis [get_ports test_mode]
report_checks -unconstrained -from [get_ports test_mode] -to [get_ports scan_out*] -group_path_count 8 \
    -endpoint_path_count 1 -fields {fanout cap slew} -digits 3 > $out/test_mode_tree.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/test_mode_electrical.txt
puts [read [open $out/shift_timing.txt]]
puts [read [open $out/scan_out.txt]]
