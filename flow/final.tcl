source flow/common.tcl
source flow/settings/route.tcl
open_stage both
set out $::env(STAGE_OUT)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# outputs, ahead of extraction
save_stage
write_verilog $out/$top.v
write_verilog -include_pwr_gnd $out/${top}_power.v

# routed checks
check_antennas -report_file $out/antenna.rpt
check_placement

# timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/$top.spef
foreach corner {slow fast} { read_spef -corner $corner $out/$top.spef }
set ::clock_tree_built 1
read_constraints constraints/func.sdc
report_corners $out/timing.txt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout cap slew} > $out/setup.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack > $out/hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
report_clocks $out/clocks.txt
puts [read [open $out/clocks.txt]]

# static drop, fed at the TopMetal1 pins
set drops {}
foreach net {VDD VSS} {
    with_output_to_variable text { analyze_power_grid -net $net -corner slow -source_type STRAPS -voltage_file $out/$net.voltage.csv }
    puts $text
    if {[regexp {Worstcase IR drop:\s+([-\d.eE+]+)} $text -> drop]} { lappend drops $net $drop }
}

# summary
set cells 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($unit * $unit)}]
}
set macro_area 0.0
foreach inst [concat [insts_of $bank_master] [insts_of $ring_master]] {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($unit * $unit)}]
}
set core_area [expr {$core_width * $core_height - $notch_width * $notch_height}]
set markers 0
set drc [file join [file dirname $::env(STAGE_IN)] drc.rpt]
if {[file exists $drc]} {
    set report [open $drc]
    while {[gets $report line] >= 0} { if {[string match "violation type:*" $line]} { incr markers } }
    close $report
}
set summary [open $out/summary.txt w]
puts $summary [format "cells %d\ncell_area_um2 %.0f\nutilization %.3f" $cells $area [expr {($area + $macro_area) / $core_area}]]
foreach corner {slow fast} {
    puts $summary [format "setup_wns_%s_ns %.3f\nhold_wns_%s_ns %.3f" \
        $corner [sta::worst_slack -max -corner $corner] $corner [sta::worst_slack -min -corner $corner]]
}
puts $summary "router_violations $markers"
dict for {net drop} $drops { puts $summary [format "ir_drop_%s_mv %.1f" $net [expr {$drop * 1000}]] }
close $summary
puts [read [open $out/summary.txt]]
