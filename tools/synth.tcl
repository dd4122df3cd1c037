set out $::env(SYNTH_DIR)

read_liberty -dont_use {sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_sighold} \
    {*}$::env(SYNTH_LIBS)
foreach lef $::env(SYNTH_LEFS) { read_lef $lef }

# Flops keep their names and polarity, and equal or constant ones stay, so the
# netlist pairs register by register with the RTL in the equivalence check.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -per_port

# Units of some size stay modules, so that every gate keeps its unit's name
# in the flat netlist and the floorplan can place units by name.
set_keep_hierarchy -all -min_size 200

read_rtl -top $::env(DESIGN_TOP) {*}$::env(RTL_FILES)
set_thread_count $::env(THREADS)

foreach sdc $::env(SYNTH_SDC) { read_sdc -read_dir /opt/signoff $sdc }

synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv
write_netlist -flat -paths $out/$::env(DESIGN_TOP).v
