source eco/common.tcl
eco_open
set out $::env(STAGE_OUT)

foreach lag {1 2 3 4 5 6} {
    set unit u_lag$lag
    set name $unit.round
    for {set k 0} {$k < 17} {incr k} {
        set d($k) [net_named [found $unit align_sum_d$k]]
        set flop($k) [inst_named [found $unit align_flop$k]]
        set source($k) [driver_of $d($k)]
    }
    set sources [lmap k [lsort -integer [array names source]] { set source($k) }]
    for {set g 0} {$g < 4} {incr g} {
        set near($g) [lrange $sources [expr {4 * $g}] [expr {4 * $g + 3}]]
    }

    # rounding bit
    # The bit is read_sum[3 - shift] for a shift below 4, and skip is its
    # inverse. An inverted select bit only reorders the data inputs.
    lassign [found_net $unit shift0] shift0 flip0
    lassign [found_net $unit shift1] shift1 flip1
    set flip [expr {$flip0 + 2 * $flip1}]
    set pins [list S0 $shift0 S1 $shift1]
    for {set j 0} {$j < 4} {incr j} {
        lassign [found_net $unit read_sum[expr {3 - ($j ^ $flip)}]] data inverted
        if {$inverted} { error "$unit: read_sum found inverted only" }
        lappend pins A$j $data
    }
    set select [driven sg13g2_mux4_1 ${name}_select $pins $sources]

    # A shift of 4 or more drops every bit below the kept ones. The net
    # search gives a few nets whose union is that condition, some of them
    # inverted.
    set high {}
    set low {}
    foreach term [found $unit shift_high] {
        lassign $term net inverted
        if {$inverted} { lappend low [net_named $net] } else { lappend high [net_named $net] }
    }
    if {[llength $high] == 1 && ![llength $low]} {
        set skip [driven sg13g2_nand2b_1 ${name}_skip [list A_N [lindex $high 0] B $select] $sources]
    } else {
        set terms [list $select]
        set index 0
        for {set first 0} {$first < [llength $high]} {incr first 4} {
            set part [lrange $high $first [expr {$first + 3}]]
            set master [lindex {- sg13g2_inv_1 sg13g2_nor2_1 sg13g2_nor3_1 sg13g2_nor4_1} [llength $part]]
            lappend terms [driven $master ${name}_below[incr index] [pins_of {A B C D} $part] $sources]
        }
        lappend terms {*}$low
        if {[llength $terms] > 4} { error "$unit: [llength $terms] terms for the rounding bit" }
        set skip [driven sg13g2_nand[llength $terms]_1 ${name}_skip [pins_of {A B C D} $terms] $sources]
    }

    # groups of four
    # A group with a bit at 0 blocks the carry.
    for {set g 0} {$g < 4} {incr g} {
        set base [expr {4 * $g}]
        set block($g) [driven sg13g2_nand4_1 ${name}_block$g [list \
            A $d($base) B $d([expr {$base + 1}]) C $d([expr {$base + 2}]) D $d([expr {$base + 3}])] $near($g)]
    }

    # The sum saturates at 0x0FFFF, where the lower half is all ones and
    # so is the upper half, with a clear sign bit. There the increment is
    # held off.
    set lower [driven sg13g2_nor2_2 ${name}_lower [list A $block(0) B $block(1)] $sources]
    set upper [driven sg13g2_nor3_2 ${name}_upper [list A $block(2) B $block(3) C $d(16)] $sources]

    # carries into the groups
    # Past the groups that a carry has crossed, the saturation test needs
    # only the groups still ahead.
    set stop(0) $skip
    set stop(1) [driven sg13g2_or2_1 ${name}_stop1 [list A $skip B $block(0)] $sources]
    set stop(2) [driven sg13g2_or3_1 ${name}_stop2 [list A $skip B $block(0) C $block(1)] $sources]
    set last [driven sg13g2_nor2_1 ${name}_last [list A $block(3) B $d(16)] [concat $near(3) [list $source(16)]]]
    set carry(0) [driven sg13g2_a21oi_2 ${name}_carry0 [list A1 $lower A2 $upper B1 $skip] $near(0)]
    set carry(4) [driven sg13g2_a21oi_2 ${name}_carry4 [list A1 $lower A2 $upper B1 $stop(1)] $near(1)]
    set carry(8) [driven sg13g2_nor2_2 ${name}_carry8 [list A $stop(2) B $upper] $near(2)]
    set carry(12) [driven sg13g2_nor3_2 ${name}_carry12 [list A $stop(2) B $block(2) C $last] $near(3)]

    # sums into the align registers
    # The carry past a group's first bit is formed once, which keeps that
    # bit's net light. Later carries are inverted, and their sums take an
    # xnor.
    for {set g 0} {$g < 4} {incr g} {
        set base [expr {4 * $g}]
        set first [expr {$base + 1}]
        set sum [driven sg13g2_xor2_1 ${name}_sum$base [list A $carry($base) B $d($base)] [list $source($base)]]
        move_pin [$flop($base) findITerm D] $sum
        set carry($first) [driven sg13g2_and2_1 ${name}_carry$first [list A $carry($base) B $d($base)] [list $source($first)]]
        set sum [driven sg13g2_xor2_1 ${name}_sum$first [list A $carry($first) B $d($first)] [list $source($first)]]
        move_pin [$flop($first) findITerm D] $sum
        set inputs [list A $carry($first)]
        foreach k [list [expr {$base + 2}] [expr {$base + 3}]] pin {B C} master {nand2 nand3} {
            lappend inputs $pin $d([expr {$k - 1}])
            set ncarry [driven sg13g2_${master}_1 ${name}_carry$k $inputs [list $source($k)]]
            set sum [driven sg13g2_xnor2_1 ${name}_sum$k [list A $ncarry B $d($k)] [list $source($k)]]
            move_pin [$flop($k) findITerm D] $sum
        }
    }

    # The sign bit changes only from -1 to 0.
    set kept [driven sg13g2_nand2b_1 ${name}_kept [list A_N $block(3) B $carry(12)] [concat $near(3) [list $source(16)]]]
    set sum [driven sg13g2_and2_1 ${name}_sum16 [list A $kept B $d(16)] [list $source(16)]]
    move_pin [$flop(16) findITerm D] $sum
}

finish ECO_A $out
