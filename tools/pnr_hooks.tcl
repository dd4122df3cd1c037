# Options of the placer and router's own, which the layout scripts take
# through these procedures.

# The tree builder spends skew on timing unless its own limit bounds it.
proc tree_limits {slew skew} {
    list -max_slew $slew -max_skew $skew
}

# Buffer trees for the inputs that case analysis holds, such as scan_en.
proc repair_held_inputs {} {
    repair_design -case_ports
}
