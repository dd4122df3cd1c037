# Hold kept at the register interface's outputs, read by placement and
# repair and never by sign-off. Shift mode times these outputs against
# scan_clk's mean arrival, which the core_clk registers set, and sign-off
# reads them at the fast corner up to 0.07 ns below the flow.
source /opt/signoff/sdc.tcl
set reg [at_mean_arrival reg_clk]
set axil_out [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp*
                         s_axil_arready s_axil_rvalid s_axil_rdata* s_axil_rresp*}]
set_output_delay {*}$reg -min -0.1 $axil_out
