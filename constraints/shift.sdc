set here [file dirname [info script]]

# scan clock on both clock ports
create_clock -name scan_clk -period 40.0 [get_ports {core_clk reg_clk}]

# shift controls
# case analysis: the tester holds test_mode high, which bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]
# The speed grade (SCAN_ENABLE_TIMED) times scan_en as a scan input instead,
# so that its tree to the scan muxes is held to the shift period.
if {![info exists ::env(SCAN_ENABLE_TIMED)]} {
    # case analysis: scan_en is high for the whole shift
    set_case_analysis 1 [get_ports scan_en]
}
# case analysis: the tester keeps both resets released while it shifts
set_case_analysis 1 [get_ports {core_rst_n reg_rst_n}]

source [file join $here margins.sdc]
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]

# scan chains
set scan_inputs [get_ports scan_in*]
if {[info exists ::env(SCAN_ENABLE_TIMED)]} { lappend scan_inputs {*}[get_ports scan_en] }
set_input_delay {*}$scan -max 8.0 $scan_inputs
set_input_delay {*}$scan -min 0.0 $scan_inputs
set_output_delay {*}$scan -max 8.0 [get_ports scan_out*]
set_output_delay {*}$scan -min 0.0 [get_ports scan_out*]

# functional ports, on the tester's clock during shift
set functional_in [get_ports {s_chan_* s_axil_*} -filter "direction == input"]
set functional_out [get_ports {s_chan_* m_pix_* s_axil_*} -filter "direction == output"]
set_input_delay {*}$scan -max 8.0 $functional_in
set_input_delay {*}$scan -min 0.0 $functional_in
set_output_delay {*}$scan -max 8.0 $functional_out
set_output_delay {*}$scan -min 0.0 $functional_out
