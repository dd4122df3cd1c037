# The core is a 3:2 box less its upper right corner, which a neighbour's
# logic takes. Sizes are whole sites (0.48 um) and rows (3.78 um).
set site CoreSite
set core_margin_x 10.08
set core_margin_y 11.34
set core_width 2560.32
set core_height 1712.34
set notch_width 1020.00
set notch_height 680.40
set utilization_max 0.50

# hub between the window rings, where the row bits fan out to the lanes
set hub_box {700 969 1536 1590}

# macros, lower left corners in core coordinates
# Banks fill two columns of four. Rows 1 and 3 are mirrored so that each
# pair of banks faces a lane channel. Lanes go to the slots nearest the hub
# and the normalizer first, so a seventh-lane build leaves the south-west slot.
set bank_columns {1010.00 20.00}
set bank_rows {711.00 444.03 287.00 20.00}
set bank_orients {R0 MX R0 MX}
set ring_places {
    0 {730.00 1590.00 R0}
    1 {1010.00 850.00 MX}
}
set macro_halo 5.0
set allowed_orients {R0 MX}

# pins, along edges in core coordinates
# Each group lists its port patterns, then edge, span and layer. The notch
# edge is the inner vertical edge of the cut-out corner.
set pin_groups {
    scan    {{test_mode scan_en scan_in* scan_out*}            west  870 1010 Metal3}
    clocks  {{core_clk core_rst_n reg_clk reg_rst_n}           west 1030 1070 Metal3}
    axil    {{s_axil_*}                                       west 1090 1700 Metal3}
    channel {{s_chan_*}                                       notch 1050 1580 Metal3}
    pixel   {{m_pix_*}                                        south 1760 2520 Metal2}
}

# The router takes the notch for an obstruction, so a pin there keeps the
# Metal3 spacing from it, and the neighbour's wire reaches in that far.
set notch_gap 0.24
