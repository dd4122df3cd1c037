source flow/settings/kit.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $::env(IMAGE_DEF)

save_image -width 1600 $::env(IMAGE)
