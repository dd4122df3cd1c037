# Power recovery after setup repair, in percent of the paths with slack that
# it may downsize (0: none).
set recover_power_percent 0

# Hold margins of repair. Hold into the memories needs 0.1 ns more, which is
# added to their clock pins' hold uncertainty in the flow alone.
set hold_margin 0.05
set memory_hold_margin 0.1

# Setup repair on global routes can leave slew and load misses behind, which
# design repair then mends.
set design_repair_on_routes 0

# options of every design repair, such as slew and load margins
set design_repair_options {}

# where shift mode times scan_en
set scan_enable_timed 0

# Load margin, in percent, of a last design repair after the shift paths'
# hold repair, since routing adds load beyond the placement estimate.
set scan_enable_cap_margin 0

# a last design repair of the scan enable's tree on global routes
set scan_enable_repair_on_routes 0
