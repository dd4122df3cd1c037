source flow/common.tcl
set out $::env(STAGE_OUT)
set corner $::env(CORNER)

# one corner alone, on sign-off's extraction
read_db $::env(STAGE_IN)
define_corners $corner
set libs [expr {[string match slow* $corner] ? $slow_libs : $fast_libs}]
foreach lib $libs { read_liberty -corner $corner $lib }
read_spef -corner $corner $::env(STAGE_SPEF)
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]

# each bank's inputs by pin group, and its read data into the read word
# The write enable toggles every other cycle of a row, so it is listed apart
# from the address; the bit mask is tied and untimed.
set groups {address A_ADDR* data A_DIN* write_enable A_WEN read_enable A_REN enable A_MEN}
set report [open $out/$corner.txt w]
puts $report [format "%-14s %-14s %10s %10s" bank pins setup_ns hold_ns]
set block [ord::get_db_block]
set banks 0
foreach inst [lsort -dictionary -index 0 [lmap i [$block getInsts] { list [$i getName] $i }]] {
    lassign $inst name inst
    if {[[$inst getMaster] getName] ne $bank_master} continue
    incr banks
    if {![regexp {g_lane\D*(\d+)} $name -> lane]} { error "bank $name names no lane" }
    foreach {group pattern} $groups {
        set pins [get_pins -of_objects [get_cells $name] -filter "name =~ $pattern"]
        if {![llength $pins]} { error "$name: no pins $pattern" }
        set setup {}
        set hold {}
        foreach pin $pins {
            set value [get_property $pin slack_max]
            if {$value ne "INF"} { lappend setup $value }
            set value [get_property $pin slack_min]
            if {$value ne "INF"} { lappend hold $value }
        }
        if {![llength $setup] || ![llength $hold]} { error "$name: $pattern is not timed" }
        puts $report [format "%-14s %-14s %10.3f %10.3f" "lane $lane" $group \
            [tcl::mathfunc::min {*}$setup] [tcl::mathfunc::min {*}$hold]]
    }
    set setup {}
    set hold {}
    foreach pin [get_pins -of_objects [get_cells $name] -filter "name =~ A_DOUT*"] {
        set value [get_property $pin slack_max]
        if {$value ne "INF"} { lappend setup $value }
        set value [get_property $pin slack_min]
        if {$value ne "INF"} { lappend hold $value }
    }
    if {![llength $setup]} { error "$name: no timed read data" }
    puts $report [format "%-14s %-14s %10.3f %10.3f" "lane $lane" read_data \
        [tcl::mathfunc::min {*}$setup] [tcl::mathfunc::min {*}$hold]]
}
close $report
if {$banks != 7} { error "$banks banks of $bank_master, not 7" }
puts [read [open $out/$corner.txt]]
