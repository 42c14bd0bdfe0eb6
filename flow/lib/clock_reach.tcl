# Clock pins beyond their leaf buffer's reach

# Give the register and memory clock pins whose slew is over the limit a buffer of the leaf's own cell beside them
# The tree builder can leave a leaf buffer driving a register far from its other loads: in run 20's partition one
# sg13g2_buf_16 drove four registers beside it and u_seq.coef_rdata_q[17] 204 um away, whose clock pin then had
# 159.5 ps of slew at the typical corner against sign-off's 150 ps, and eleven more register and memory clock pins
# stood between 136 and 148 ps. Those pins read 0.18 to 0.21 ns at the slow corner and every other one under
# 0.17 ns, so the limit is taken at the slow corner. The pins over it are grouped by net and by place, each group
# within reach of one buffer, and the buffer stands at the group's centre; the repair that follows times the
# registers behind it.
proc fdlm_clock_pin_slew {limit reach} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set slow {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver NULL
        set pins {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                continue
            }
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {![$master isBlock] && ![$master isSequential]} {
                continue
            }
            set pin [sta::find_pin [$iterm getName]]
            if {$pin eq "NULL" || $pin eq ""} {
                utl::error FLW 960 "no timing pin for [$iterm getName]"
            }
            set slew [get_property $pin slew_max]
            if {$slew > $limit} {
                lappend pins [list $iterm $slew]
            }
        }
        if {[llength $pins] > 0} {
            if {$driver eq "NULL"} {
                utl::error FLW 961 "clock net [$net getName] has slow pins and no driver"
            }
            lappend slow [list $net $driver $pins]
        }
    }
    set added 0
    foreach item $slow {
        lassign $item net driver pins
        set cell [[[$driver getInst] getMaster] getName]
        if {![string match *buf* $cell]} {
            set cell sg13g2_buf_8
        }
        # Group the pins: each group takes every pin within reach of its first, west to east
        set left [lsort -real -index 0 [lmap item $pins {
            lassign [[lindex $item 0] getAvgXY] ok x y
            list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] {*}$item
        }]]
        while {[llength $left] > 0} {
            lassign [lindex $left 0] x0 y0
            set group {}
            set rest {}
            foreach entry $left {
                lassign $entry x y
                if {abs($x - $x0) + abs($y - $y0) <= $reach} {
                    lappend group $entry
                } else {
                    lappend rest $entry
                }
            }
            set left $rest
            set sum_x 0.0
            set sum_y 0.0
            set load_pins {}
            foreach entry $group {
                lassign $entry x y iterm slew
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                lappend load_pins [sta::find_pin [$iterm getName]]
                puts [format "Clock reach: %s at %.1f ps on %s" [$iterm getName] [expr {1e3 * $slew}] [$net getName]]
            }
            set x [expr {$sum_x / [llength $group]}]
            set y [expr {$sum_y / [llength $group]}]
            set name clkreach_$added
            insert_buffer -buffer_cell $cell -net [sta::find_net [$net getName]] -load_pins $load_pins \
                -location [list $x $y] -buffer_name $name -net_name $name
            set new_net [[lindex $group 0 2] getNet]
            if {$new_net eq "NULL" || [$new_net getId] == [$net getId]} {
                utl::error FLW 962 "no buffer $name on [$net getName]"
            }
            $new_net setSigType CLOCK
            puts [format "Clock reach: %s (%s) at %.1f %.1f um drives %d clock pins of %s" $name $cell $x $y \
                [llength $group] [$net getName]]
            incr added
        }
    }
    puts "Clock reach: $added buffers for the clock pins over [format %.0f [expr {1e3 * $limit}]] ps"
    return $added
}
