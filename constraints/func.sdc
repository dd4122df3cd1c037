set here [file dirname [info script]]

# core clock: 133 MHz, or a speed grade's period given in CORE_PERIOD_NS
if {[info exists ::env(CORE_PERIOD_NS)]} {
    set core_period $::env(CORE_PERIOD_NS)
} else {
    set core_period 7.518
}
create_clock -name core_clk -period $core_period [get_ports core_clk]

# register clock, divided by two from core_clk outside the block
# Both clocks are phase-locked at the ports and rise together every other
# core_clk edge, so paths between them are timed as synchronous.
create_clock -name reg_clk -period [expr {2 * $core_period}] [get_ports reg_clk]

# test controls held off
# case analysis: the chip ties test_mode low in functional operation
set_case_analysis 0 [get_ports test_mode]
# case analysis: scan_en is low outside scan shift
set_case_analysis 0 [get_ports scan_en]

source [file join $here margins.sdc]
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set reg [at_mean_arrival reg_clk]

# channel stream
set_input_delay {*}$core -max 3.0 [get_ports {s_chan_tvalid s_chan_tdata* s_chan_tuser* s_chan_tlast}]
set_input_delay {*}$core -min 0.0 [get_ports {s_chan_tvalid s_chan_tdata* s_chan_tuser* s_chan_tlast}]
set_output_delay {*}$core -max 3.0 [get_ports s_chan_tready]
set_output_delay {*}$core -min 0.0 [get_ports s_chan_tready]

# pixel stream
set_output_delay {*}$core -max 3.8 [get_ports m_pix_*]
set_output_delay {*}$core -min 0.0 [get_ports m_pix_*]

# register interface
set axil_in [get_ports {s_axil_awvalid s_axil_awaddr* s_axil_wvalid s_axil_wdata* s_axil_wstrb*
                        s_axil_bready s_axil_arvalid s_axil_araddr* s_axil_rready}]
set axil_out [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp*
                         s_axil_arready s_axil_rvalid s_axil_rdata* s_axil_rresp*}]
set_input_delay {*}$reg -max 7.5 $axil_in
set_input_delay {*}$reg -min 0.0 $axil_in
set_output_delay {*}$reg -max 7.5 $axil_out
set_output_delay {*}$reg -min 0.0 $axil_out

# scan ports, idle in this mode
# They keep a core_clk budget so that the chain ends stay timed.
set_input_delay {*}$core -max 3.0 [get_ports scan_in*]
set_input_delay {*}$core -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core -max 3.0 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]

# resets
# core_rst_n is asynchronous. It clears the synchronizer's release stages at
# once and is sampled by its plain stages, so its paths are bounded rather
# than timed to core_clk, and the hold and removal checks are dropped because
# the synchronizer absorbs a late edge. The zero input delay only gives the
# bound a start, at the port itself: a reference pin would add the tree's
# latency to a bound that ignores clock latency.
set_input_delay -clock core_clk 0.0 [get_ports core_rst_n]
set_max_delay -ignore_clock_latency 3.0 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
# reg_rst_n likewise, into the reg_clk synchronizer
set_input_delay -clock reg_clk 0.0 [get_ports reg_rst_n]
set_max_delay -ignore_clock_latency 3.0 -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]
