source flow/settings/kit.tcl

# a grade's settings may name other memories
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} { source $::env(GRADE_SETTINGS) }

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $::env(IMAGE_DEF)

set width 1600
if {[info exists ::env(IMAGE_WIDTH)]} { set width $::env(IMAGE_WIDTH) }
save_image -width $width $::env(IMAGE)
