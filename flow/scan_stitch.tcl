source flow/common.tcl
source flow/settings/scan.tcl
open_stage

set block [ord::get_db_block]
set scan_masters [dict values $scan_flops]

proc net_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_[[$iterm getMTerm] getName]"]
        $iterm connect $net
    }
    return $net
}

# a net left without loads, and the tie cell and buffers that drove it
proc drop_constant {net} {
    if {[llength [$net getBTerms]]} return
    set driver {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else return
    }
    set source {}
    if {$driver ne "" && ![string match sg13g2_tie* [[$driver getMaster] getName]]} {
        set inputs [lmap iterm [$driver getITerms] {
            if {![$iterm isInputSignal]} continue
            set iterm
        }]
        if {[llength $inputs] != 1} {
            error "scan: [$net getName] is driven by [$driver getName], not by a constant"
        }
        set source [[lindex $inputs 0] getNet]
    }
    if {$driver ne ""} { odb::dbInst_destroy $driver }
    odb::dbNet_destroy $net
    if {$source ne "" && $source ne "NULL"} { drop_constant $source }
}

# order along rows of a band, turning at each band's end
proc serpentine {insts band} {
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {int($y / ($band * $unit))}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# synchronizer flops
# Any flop whose clear or data comes from a raw reset input, through buffers
# alone, is part of a reset synchronizer. No chain may end on one, because
# the scan output would then load a first stage.
set synchronizer {}
foreach port $reset_inputs {
    set nets [list [[$block findBTerm $port] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master getName] in $scan_masters && [[$iterm getMTerm] getName] in {D RESET_B}} {
                dict set synchronizer [$inst getName] 1
            } elseif {[string match sg13g2_buf_* [$master getName]]} {
                set out [[$inst findITerm X] getNet]
                if {$out ne "NULL"} { lappend nets $out }
            }
        }
    }
}

proc may_end {inst} {
    set name [$inst getName]
    if {[dict exists $::synchronizer $name]} { return 0 }
    foreach pattern $::scan_never_last { if {[string match $pattern $name]} { return 0 } }
    return 1
}

# chains by clock domain
set chains {}
foreach {clock count} $scan_domains {
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {[[$inst getMaster] getName] in $scan_masters} { lappend flops $inst }
    }
    set flops [serpentine $flops 100.0]
    set size [expr {int(ceil([llength $flops] / double($count)))}]
    for {set chain 0} {$chain < $count} {incr chain} {
        set members [lrange $flops [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
        for {set last [expr {[llength $members] - 1}]} {![may_end [lindex $members $last]]} {incr last -1} {}
        if {$last < [llength $members] - 1} {
            set members [concat [lrange $members 0 $last-1] [lrange $members $last+1 end] [list [lindex $members $last]]]
        }
        lappend chains $clock $members
    }
}
if {[llength $chains] / 2 != $scan_chains} { error "scan: [expr {[llength $chains] / 2}] chains made, $scan_chains ports" }

# stitching
set index 0
foreach {clock members} $chains {
    set scan_in [[$block findBTerm "scan_in\[$index\]"] getNet]
    if {$scan_in eq "NULL"} { error "scan: scan_in\[$index\] has no net" }
    set previous $scan_in
    foreach inst $members {
        [$inst findITerm SCD] connect $previous
        set previous [net_of [$inst findITerm Q]]
    }

    # The scan output was tied low in the RTL. Its tie cell goes, and the
    # port joins the last flop's output.
    set port [$block findBTerm "scan_out\[$index\]"]
    set tied [$port getNet]
    $port disconnect
    if {$tied ne "NULL"} { drop_constant $tied }
    if {$scan_out_gate ne ""} {
        set pin [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
        foreach {kind master input output} [list gate $scan_out_gate A X buffer $scan_out_buffer A X] {
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] scan_out_$kind$index]
            set net [odb::dbNet_create $block scan_out_${kind}_net$index]
            [$inst findITerm $input] connect $previous
            [$inst findITerm $output] connect $net
            if {$kind eq "gate"} { [$inst findITerm B] connect [[$block findBTerm test_mode] getNet] }
            $inst setLocation [$pin xMin] [$pin yMin]
            $inst setPlacementStatus PLACED
            set previous $net
        }
    }
    $port connect $previous
    puts "scan: chain $index on $clock, [llength $members] flops"
    incr index
}

save_stage
