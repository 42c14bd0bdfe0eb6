# Project procedures for every stage

set library [file dirname [info script]]
foreach name {query pins grid scan spares ties} {
    source [file join $library $name.tcl]
}

# Time the reset's recovery and removal checks, as sign-off does
# OpenSTA leaves them off by default, so that repair never saw the reset tree: run 16 missed recovery by 0.360 ns at
# sign-off on 29 reset pins behind sg13g2_buf_1 buffers driving up to 271 fF (1.7 ns slew).
sta::set_recovery_removal_checks_enabled 1
