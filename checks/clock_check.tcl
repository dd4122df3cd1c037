source flow/common.tcl
source flow/settings/cts.tcl
grade_settings

set work $::env(CHECK_WORK)
set corners {slow fast}
set skew_limit 0.30
set gap_limit 0.15

# verdict over both corners
# Each corner is timed in a session of its own, which writes its results
# only once it has finished, so a corner that crashed leaves no results and
# counts as a failure.
if {![info exists ::env(CHECK_CORNER)]} {
    set failures 0
    foreach corner $corners {
        if {![file exists $work/$corner.txt]} {
            puts "fail: the $corner corner did not finish, see $work/$corner.log"
            incr failures
            continue
        }
        set results [open $work/$corner.txt]
        foreach line [split [string trimright [read $results]] \n] {
            if {[string match fail:* $line]} { incr failures }
            puts $line
        }
        close $results
    }
    if {$failures} {
        puts "CLOCK CHECK FAIL: $failures failed"
        exit 1
    }
    puts "CLOCK CHECK PASS"
    exit 0
}

set corner $::env(CHECK_CORNER)
if {$corner ni $corners} { error "unknown corner $corner" }
file delete $work/$corner.txt
set lines {}
set failures 0

proc note {text} {
    lappend ::lines $text
    puts $text
}

proc result {ok text} {
    if {$ok} { note "pass: $::corner $text" } else { note "fail: $::corner $text"; incr ::failures }
}

proc listed {items} {
    set shown [join [lrange $items 0 3] {, }]
    if {[llength $items] > 4} { append shown " and [expr {[llength $items] - 4}] more" }
    return $shown
}

# design and this corner alone
read_db $::env(CHECK_DB)
define_corners $corner
foreach lib [set ::${corner}_libs] { read_liberty -corner $corner $lib }

# parasitics of this database
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $work/$corner.spef
read_spef -corner $corner $work/$corner.spef

set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]

# rising arrivals at a pin by clock, midway between early and late
proc arrivals {pin} {
    with_output_to_variable text { report_arrival -scene $::corner -digits 4 $pin }
    set found {}
    foreach {match clock early late} [regexp -all -inline {\((\S+) \^\) r ([-\d.]+):([-\d.]+)} $text] {
        dict set found $clock [expr {($early + $late) / 2}]
    }
    return $found
}

proc figures {clock group times} {
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    note [format "%s %-8s %-9s %5d pins  mean %.3f  min %.3f  max %.3f ns" \
        $::corner $clock $group [llength $times] $mean $low $high]
    list $mean $low $high
}

# registers of each clock
# Memories are listed apart and clock gates are part of the tree, as in
# the flow's own clock report.
set means {}
foreach clock {core_clk reg_clk} {
    set times {}
    set missing {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match RM_IHPSG13_* $master] || [string match sg13g2_*lgcp* $master]} continue
        set found [arrivals $pin]
        if {[dict exists $found $clock]} { lappend times [dict get $found $clock] } else { lappend missing [get_full_name $pin] }
    }
    if {![llength $times]} {
        result 0 "$clock reaches no register"
        continue
    }
    lassign [figures $clock registers $times] mean low high
    dict set means $clock $mean
    result [expr {![llength $missing]}] "$clock arrives at every register[expr {[llength $missing] ? " but [listed $missing]" : ""}]"
    result [expr {$high - $low <= $skew_limit}] [format "%s skew %.3f ns (limit %.2f)" $clock [expr {$high - $low}] $skew_limit]
}

# insertion delays
if {[dict size $means] == 2} {
    set gap [expr {[dict get $means reg_clk] - [dict get $means core_clk]}]
    result [expr {abs($gap) <= $gap_limit}] [format "reg_clk mean insertion delay %+.3f ns from core_clk's (limit %.2f)" $gap $gap_limit]
}

# memory clock pins
set memories [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
set times {}
set astray {}
foreach pin [concat [get_pins -of_objects $memories -filter "name == A_CLK"] \
                   [get_pins -of_objects $memories -filter "name == B_CLK"]] {
    set name [get_full_name $pin]
    set found [arrivals $pin]
    if {[dict keys $found] ne "core_clk"} {
        lappend astray $name
        puts "$corner $name [expr {[dict size $found] ? [dict keys $found] : "no clock"}]"
        continue
    }
    lappend times [dict get $found core_clk]
    puts [format "%s %s %.3f" $corner $name [dict get $found core_clk]]
}
if {[llength $times]} { figures core_clk memories $times }

# memory clock lead
# Where the memories' clock pins are set ahead of the registers on purpose,
# each pin must arrive ahead of the registers' mean at every corner, by no
# more than the set advance and 0.15 ns, and at the slow corner by at least
# that advance less 0.1 ns.
if {$memory_clock_lead > 0 && [dict exists $means core_clk]} {
    set leads [lmap time $times { expr {[dict get $means core_clk] - $time} }]
    set low [tcl::mathfunc::min {*}$leads]
    set high [tcl::mathfunc::max {*}$leads]
    set floor [expr {$corner eq "slow" ? $memory_clock_lead - 0.1 : 0.0}]
    result [expr {$low > $floor && $high <= $memory_clock_lead + 0.15}] \
        [format "memory clock pins lead core_clk's registers by %.3f to %.3f ns (set %.2f, bounds %.2f to %.2f)" \
             $low $high $memory_clock_lead $floor [expr {$memory_clock_lead + 0.15}]]
}
result [expr {[llength $times] && ![llength $astray]}] \
    "[llength $times] memory clock pins of [llength $memories] memories on core_clk's tree[expr {[llength $astray] ? ", not [listed $astray]" : ""}]"

# buffered trees
# Every cell on a clock port's net must be a buffer or an inverter, so that
# no sink hangs on the port itself.
set block [ord::get_db_block]
foreach clock {core_clk reg_clk} {
    set net [[$block findBTerm $clock] getNet]
    set buffers {}
    set sinks {}
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set cell [get_lib_cells [[[$iterm getInst] getMaster] getName]]
            if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                lappend buffers [[$iterm getInst] getName]
            } else {
                lappend sinks [$iterm getName]
            }
        }
    }
    if {[llength $sinks]} {
        result 0 "$clock port drives sinks directly: [listed $sinks]"
    } elseif {![llength $buffers]} {
        result 0 "$clock port drives no tree"
    } else {
        result 1 "$clock port drives no sink directly, only its tree at [listed $buffers]"
    }
}

note "$corner corner: $failures failed"
set results [open $work/$corner.txt w]
puts $results [join $lines \n]
close $results
