# Setup slack kept for later changes, read by synthesis and placement in
# addition to the functional constraints, and never by sign-off. Each reserve
# is added to the setup uncertainty at the clock pins of the stage's
# registers. Names use a dot after flattening and a slash inside kept modules.
proc reserve_setup {pattern reserve} {
    set pins {}
    foreach pin [all_registers -clock_pins] {
        if {[string match $pattern [get_full_name $pin]]} { lappend pins $pin }
    }
    if {![llength $pins]} { error "no register matches $pattern" }
    set_clock_uncertainty -setup [expr {0.225 + $reserve}] $pins
}

# lag units: accumulate and align stages
reserve_setup {u_lag[0-9]*[./]*acc*} 1.0
reserve_setup {u_lag[0-9]*[./]*align*} 1.5
