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

# Wire estimates that follow the extraction rules, so that the tree builder
# and repair see the wires as extraction will. The flag keeps the rules in
# force over the platform's set_layer_rc and set_wire_rc.
proc estimate_by_rules {rules} {
    set_extraction_rules_file -flow $rules
}

# The tree builder realizes latencies set on clock pins as skew.
proc latency_as_skew {} {
    list -latency_as_skew
}

# Repair on extracted wires of a routed design, which routes each round
# again and undoes a round that made timing worse.
proc repair_on_routes {setup_margin hold_margin} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin
}
