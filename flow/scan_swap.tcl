source flow/common.tcl
source flow/settings/scan.tcl
read_db $::env(STAGE_IN)

# Each flop is replaced by its scan twin of the same drive, under the same
# name and on the same nets. SCE joins scan_en at once; SCD stays open until
# the chains are stitched after global placement.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_flops $master]} continue
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_flops $master]] $name]
    dict for {pin net} $nets { [$twin findITerm $pin] connect $net }
    [$twin findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops swapped"
global_connect

save_stage
