# Memory input pins on the routed database: tie cells beside their pins, and a buffer beside each slow pin

# Run 32's partition, repaired after routing, met every limit in the flow's view and failed sign-off's slew check
# on nine memory input pins at the typical and fast corners (one also at the slow corner):
# - u_state.u_state_b.u_sram/A_BM[31] to A_BM[38], held high by one sg13g2_tiehi. flow/lib/ties.tcl places a tie
#   cell at the mean of its loads' cell origins, and a memory's origin is its lower left corner: the tie stood at
#   (130.1, 877.0) um and the pins on the memory's upper edge near x = 576 um, so the weak tie drove some 570 um of
#   wire (0.442 ns at the fast corner against 0.38 ns).
# - u_hist.u_hist.u_sram/A_ADDR[7], driven by a buffer 834 um below the memory's lower edge, with three memories
#   between them (0.669 ns at the slow corner against 0.595 ns). The repair estimates a new net from its placement,
#   and a route that runs round a memory is longer than that estimate.
# The repair after routing therefore moves each tie cell that drives a memory pin to the row point nearest the mean
# of its loads' pin positions, and puts a buffer beside the memory pins whose extracted slew is over a limit, so
# that the long wire ends at a standard cell input. Both count as changed cells (::fdlm_eco_moved for the ties): the
# capacitors beside them are cleared, they are legalized, and their nets are routed again.

# Whether a master is one of the kit's memories (the top's partitions are blocks too, and stay as they are)
proc fdlm_is_memory {master} {
    return [expr {[$master isBlock] && [string match RM_IHPSG13_* [$master getName]]}]
}

# The position of a load pin: a memory pin's own shape, or the cell's origin
proc fdlm_load_point {iterm} {
    set inst [$iterm getInst]
    if {[fdlm_is_memory [$inst getMaster]]} {
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} {
            utl::error FLW 990 "no shape for the memory pin [$iterm getName]"
        }
        return [list $x $y]
    }
    return [$inst getLocation]
}

# Move each tie cell that drives a memory pin to the row point nearest its loads, if it stands farther than reach um
proc fdlm_macro_ties {reach_um} {
    set block [ord::get_db_block]
    set reach [to_dbu $reach_um]
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_tie* [[$inst getMaster] getName]] || [$inst isFixed]} {
            continue
        }
        set net NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
        if {$net eq "NULL"} {
            continue
        }
        set loads {}
        set memory 0
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $inst} {
                continue
            }
            if {[fdlm_is_memory [[$iterm getInst] getMaster]]} {
                set memory 1
            }
            lappend loads $iterm
        }
        if {!$memory} {
            continue
        }
        set sum_x 0
        set sum_y 0
        foreach iterm $loads {
            lassign [fdlm_load_point $iterm] x y
            incr sum_x $x
            incr sum_y $y
        }
        lassign [nearest_row_point [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]] x y
        lassign [$inst getLocation] old_x old_y
        if {abs($x - $old_x) + abs($y - $old_y) <= $reach} {
            continue
        }
        $inst setLocation $x $y
        lappend ::fdlm_eco_moved [$inst getName]
        puts [format "Memory pins: %s (%s) moved from (%.1f, %.1f) to (%.1f, %.1f) um, beside its %d loads on %s" \
            [$inst getName] [[$inst getMaster] getName] [expr {double($old_x) / [$block getDbUnitsPerMicron]}] \
            [expr {double($old_y) / [$block getDbUnitsPerMicron]}] [expr {double($x) / [$block getDbUnitsPerMicron]}] \
            [expr {double($y) / [$block getDbUnitsPerMicron]}] [llength $loads] [$net getName]]
        incr moved
    }
    puts "Memory pins: $moved tie cells moved beside their memory pins"
    return $moved
}

# Buffer the memory input pins whose slew is over the limit (ns, the worst of the loaded corners), one buffer for
# the pins of one net within reach um of each other, at their centre
proc fdlm_macro_pin_slew {limit reach_um cell} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set slow {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
            continue
        }
        set tie 0
        set pins {}
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isOutputSignal] && [string match sg13g2_tie* [$master getName]]} {
                set tie 1
            }
            if {![$iterm isInputSignal] || ![fdlm_is_memory $master]} {
                continue
            }
            set pin [sta::find_pin [$iterm getName]]
            if {$pin eq "NULL" || $pin eq ""} {
                utl::error FLW 991 "no timing pin for [$iterm getName]"
            }
            set slew [get_property $pin slew_max]
            if {$slew > $limit} {
                lappend pins [list $iterm $slew]
            }
        }
        if {!$tie && [llength $pins] > 0} {
            lappend slow [list $net $pins]
        }
    }
    set added 0
    foreach item $slow {
        lassign $item net pins
        set left [lsort -real -index 0 [lmap item $pins {
            lassign [fdlm_load_point [lindex $item 0]] x y
            list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] {*}$item
        }]]
        while {[llength $left] > 0} {
            lassign [lindex $left 0] x0 y0
            set group {}
            set rest {}
            foreach entry $left {
                lassign $entry x y
                if {abs($x - $x0) + abs($y - $y0) <= $reach_um} {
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
                puts [format "Memory pins: %s at %.1f ps on %s" [$iterm getName] [expr {1e3 * $slew}] [$net getName]]
            }
            set x [expr {$sum_x / [llength $group]}]
            set y [expr {$sum_y / [llength $group]}]
            set name memreach_$added
            insert_buffer -buffer_cell $cell -net [sta::find_net [$net getName]] -load_pins $load_pins \
                -location [list $x $y] -buffer_name $name -net_name $name
            set new_net [[lindex $group 0 2] getNet]
            if {$new_net eq "NULL" || [$new_net getId] == [$net getId]} {
                utl::error FLW 992 "no buffer $name on [$net getName]"
            }
            puts [format "Memory pins: %s (%s) at %.1f %.1f um drives %d memory pins of %s" $name $cell $x $y \
                [llength $group] [$net getName]]
            incr added
        }
    }
    puts "Memory pins: $added buffers for the memory pins over [format %.0f [expr {1e3 * $limit}]] ps"
    return $added
}
