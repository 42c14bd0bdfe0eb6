# Clock pins beyond their leaf buffer's reach

# The net into a clock buffer that drives a net, or NULL where the driver is no buffer (a clock gate, a port)
proc fdlm_clock_reach_source {driver} {
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        return NULL
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Nets whose clock pins moved to a new buffer beside their driver: their wires are dropped with the others
set ::fdlm_eco_rewired {}

# Give the register and memory clock pins whose slew is over the limit a buffer of the leaf's own cell beside them
# The tree builder can leave a leaf buffer driving a register far from its other loads: in run 20's partition one
# sg13g2_buf_16 drove four registers beside it and u_seq.coef_rdata_q[17] 204 um away, whose clock pin then had
# 159.5 ps of slew at the typical corner against sign-off's 150 ps, and eleven more register and memory clock pins
# stood between 136 and 148 ps. Those pins read 0.18 to 0.21 ns at the slow corner and every other one under
# 0.17 ns, so the limit is taken at the slow corner. The pins over it are grouped by net and by place, each group
# within reach of one buffer, and the buffer stands at the group's centre; the repair that follows times the
# registers behind it. Where the net's driver is a buffer, the new buffer is driven from that buffer's input, so
# that the pins keep their level in the tree.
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
            # Where the net's driver is a buffer, the new buffer takes the driver's input and so stands beside the
            # driver in the tree, at its level: in series, run 32's partition put two such buffers (0.45 ns) in the
            # clock path of the port register u_seq.last_active_q[0], whose clock then came 0.587 ns after the port
            # registers' mean at sign-off (limit 0.5 ns).
            set source [fdlm_clock_reach_source $driver]
            set mode "after [[$driver getInst] getName]"
            if {$source ne "NULL"} {
                set buffer_input NULL
                foreach iterm [$new_net getITerms] {
                    if {[$iterm isOutputSignal]} {
                        foreach input [[$iterm getInst] getITerms] {
                            if {[$input isInputSignal]} {
                                set buffer_input $input
                            }
                        }
                    }
                }
                if {$buffer_input eq "NULL"} {
                    utl::error FLW 963 "no input pin on the buffer $name"
                }
                $buffer_input disconnect
                $buffer_input connect $source
                set mode "beside [[$driver getInst] getName], from [$source getName]"
                # A driver left without loads goes, with its net
                if {[llength [$net getITerms]] == 1} {
                    set old [$driver getInst]
                    puts [format "Clock reach: %s (%s) at %.1f %.1f um drives %d clock pins of %s, in place of %s,\
                        from %s" $name $cell $x $y [llength $group] [$net getName] [$old getName] [$source getName]]
                    incr added
                    foreach iterm [$old getITerms] {
                        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                            $iterm disconnect
                        }
                    }
                    odb::dbInst_destroy $old
                    set ::fdlm_eco_rewired [lsearch -all -inline -exact -not $::fdlm_eco_rewired [$net getName]]
                    odb::dbNet_destroy $net
                    break
                }
                lappend ::fdlm_eco_rewired [$net getName]
            }
            puts [format "Clock reach: %s (%s) at %.1f %.1f um drives %d clock pins of %s, %s" $name $cell $x $y \
                [llength $group] [$net getName] $mode]
            incr added
        }
    }
    puts "Clock reach: $added buffers for the clock pins over [format %.0f [expr {1e3 * $limit}]] ps"
    return $added
}
