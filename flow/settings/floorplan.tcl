# The core is a 3:2 box less its upper right corner, which a neighbour's
# logic takes. Sizes are whole sites (0.48 um) and rows (3.78 um).
set site CoreSite
set core_margin_x 10.08
set core_margin_y 10.50
set core_width 2489.28
set core_height 1651.86
set notch_width 1003.68
set notch_height 669.06
set utilization_max 0.50

# planned utilization of the L core, and the band around it that the
# floorplan check allows on the routed design
set utilization_plan 0.44
set utilization_band 0.005

# hub between the window rings, where the row bits fan out to the lanes
set hub_box {600 832 1482 1528}

# macros, lower left corners in core coordinates
# Banks sit in two columns of four slots either side of the spine. Slots
# are mirrored in pairs so that two banks face each lane channel. With
# seven lanes, ring 1 takes the east column's top slot, which keeps its pin
# edge clear of the notch and lowers the hub's floor. Lanes take the slots
# nearest the normalizer first.
set bank_slots {
    {1010.00 444.03 MX} {1010.00 287.00 R0} {1010.00 20.00 MX}
    {20.00 711.00 R0} {20.00 444.03 MX} {20.00 287.00 R0} {20.00 20.00 MX}
}
set ring_places {
    0 {660.00 1530.00 R0}
    1 {1010.00 711.00 MX}
}
set macro_halo 5.0
set allowed_orients {R0 MX}

# pins, along edges in core coordinates
# Each group lists its port patterns, then edge, span and layer. The notch
# edge is the inner vertical edge of the cut-out corner.
set pin_groups {
    scan    {{test_mode scan_en scan_in* scan_out*}            west  870 1010 Metal3}
    clocks  {{core_clk core_rst_n reg_clk reg_rst_n}           west 1030 1070 Metal3}
    axil    {{s_axil_*}                                       west 1090 1640 Metal3}
    channel {{s_chan_*}                                       notch 1000 1510 Metal3}
    pixel   {{m_pix_*}                                        south 1740 2460 Metal2}
}

# The router takes the notch for an obstruction, so a pin there keeps the
# Metal3 spacing from it, and the neighbour's wire reaches in that far.
set notch_gap 0.24
