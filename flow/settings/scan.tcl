# One chain takes the reg_clk flops, the rest share the core_clk flops.
set scan_chains 8
set scan_domains {reg_clk 1 core_clk 7}
set scan_flops {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set reset_inputs {core_rst_n reg_rst_n}

# Flops matching these patterns never end a chain, beside the synchronizers.
set scan_never_last {}

# A gate that ands each scan output with test_mode, so that the output is
# low in functional mode whatever its chain's last flop holds after reset,
# and the buffer between it and the port.
set scan_out_gate {}
set scan_out_buffer sg13g2_buf_1
