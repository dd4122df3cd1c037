source flow/common.tcl
read_db $::env(STAGE_IN)

# cut layers at the technology LEF's resistance
# The databases keep the tenth of it that the platform's RC script sets, and
# views extracted on that read the clock trees early against sign-off.
set vias [via_resistance_from_lef]
puts "handoff: cut layer resistance from the technology LEF in ohms, $vias"

set out $::env(STAGE_OUT)

if {[info exists ::env(HANDOFF_CORNER)]} {
    set corner $::env(HANDOFF_CORNER)
    set typ_libs [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $sram_dir/lib/${ring_master}_typ_1p20V_25C.lib \
                       $sram_dir/lib/${bank_master}_typ_1p20V_25C.lib]

    # libraries and capacitance scale of each corner
    # The extraction rules hold one nominal model, so the slow and fast
    # corners take its capacitance times 1.12 and 0.88, as sign-off does.
    set corners [dict create \
        slow_1p08V_125C [list $slow_libs 1.12] \
        typ_1p20V_25C   [list $typ_libs 1.0] \
        fast_1p32V_m40C [list $fast_libs 0.88]]
    lassign [dict get $corners $corner] libs scale
    foreach lib $libs { read_liberty $lib }

    # parasitics of this corner
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set nominal $out/$corner.nominal.spef
    set spef $out/${top}_$corner.spef
    write_spef $nominal
    exec python3 flow/spef_scale.py $nominal $scale $spef
    file delete $nominal
    read_spef $spef

    # constraints without port drivers
    # The timing model would count a port's driving cell into every arc,
    # the clock ports' too, so set_driving_cell is ignored while the
    # constraints are read.
    rename set_driving_cell kept_set_driving_cell
    proc set_driving_cell {args} {}
    set ::clock_tree_built 1
    read_constraints constraints/func.sdc
    rename set_driving_cell {}
    rename kept_set_driving_cell set_driving_cell

    write_timing_model -library_name ${top}_$corner $out/${top}_$corner.lib
} else {
    # constraints for the chip
    read_libraries
    read_constraints constraints/func.sdc
    write_sdc $out/$top.sdc

    write_verilog $out/$top.v

    # abstract
    # Outside an L-shaped die the abstract writer blocks every layer, which
    # would close the notch to the neighbour's cells and wires. The die is
    # set to its bounding box for the abstract alone, and the L is drawn on
    # the OVERLAP layer.
    set block [ord::get_db_block]
    set die [$block getDieArea]
    foreach point [[$block getDieAreaPolygon] getPoints] {
        lassign $point x y
        if {$x > 0 && $x < [$die xMax] && $y > 0 && $y < [$die yMax]} { lassign $point notch_x notch_y }
    }
    set overlap [[ord::get_db_tech] findLayer OVERLAP]
    odb::dbObstruction_create $block $overlap 0 0 [$die xMax] $notch_y
    odb::dbObstruction_create $block $overlap 0 $notch_y $notch_x [$die yMax]
    $block setDieArea $die
    write_abstract_lef $out/$top.lef
}
