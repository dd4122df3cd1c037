source flow/settings/kit.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $::env(IMAGE_DEF)

set width 1600
if {[info exists ::env(IMAGE_WIDTH)]} { set width $::env(IMAGE_WIDTH) }
save_image -width $width $::env(IMAGE)
