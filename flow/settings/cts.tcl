# Liberty's fanout limit of 8 binds the clock nets too, so a leaf drives at
# most 8 sinks.
set leaf_fanout 8
set leaf_diameter 80
set clock_slew 0.2
set clock_skew 0.15

# further options of the tree builder
set tree_build_options {}

# reg_clk is delayed at its root to core_clk's insertion delay
set delay_buffer sg13g2_buf_2


# memories' clock pins ahead of the registers, slow corner, ns
set memory_clock_lead 0
