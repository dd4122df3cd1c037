source eco/common.tcl
open_stage both
set out $::env(STAGE_OUT)
time_corners $out
puts [read [open $out/timing.txt]]
puts [read [open $out/lag_stages.txt]]
