source flow/common.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_libraries
read_verilog $::env(NETLIST)
link_design $top

# outline
# The die is the core grown by the margin, so the notch edges keep the
# margin too.
set notch_x [expr {$core_width - $notch_width}]
set notch_y [expr {$core_height - $notch_height}]
set core {}
set die {}
foreach {x y dx dy} [list 0 0 0 0  $core_width 0 2 0  $core_width $notch_y 2 2 \
                          $notch_x $notch_y 2 2  $notch_x $core_height 2 2  0 $core_height 0 2] {
    lappend core {*}[at_core $x $y]
    lappend die [expr {$x + $dx * $core_margin_x}] [expr {$y + $dy * $core_margin_y}]
}
initialize_floorplan -site $site -die_area $die -core_area $core

# tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28

source flow/macros.tcl
source flow/pins.tcl

# rows clear of the macros
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage
