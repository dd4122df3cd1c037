set min_routing_layer Metal2
set max_routing_layer Metal5
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# antennas and fill
set diode_cell sg13g2_antennanp
set antenna_margin 10
# Fill cells alone: the kit's decap cells break rule M1.b.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# closure on extracted wires
# Sign-off's slow corner takes the extraction's capacitance times 1.12 and
# its fast corner times 0.88, so repair aims beyond zero at both. Setup on
# the lag weight paths read 0.095 ns lower in sign-off than here.
set closure_setup_margin 0.2
set closure_hold_margin 0.05

# A Metal1 wire that runs along a memory's edge must keep 0.22 um from the
# memory's wide Metal1, more than the spacing that the router keeps. Where
# this is set, a Metal1 blockage of this width runs round each memory.
set macro_metal1_keepout 0
