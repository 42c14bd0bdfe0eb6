# Clock pins beyond their leaf buffer's reach

# Nets whose clock pins moved to another driver: their wires are dropped with the others
set ::fdlm_eco_rewired {}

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

# Drive a clock reach buffer from its driver's input, beside the driver in the tree, where the driver is a buffer
# Return 1 if the buffer moved. A driver left without loads goes, with its net.
proc fdlm_clock_reach_lift {buffer} {
    set input NULL
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
            set input $iterm
        }
    }
    set net [$input getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        return 0
    }
    set source NULL
    foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal]} {
            set source [$iterm getNet]
        }
    }
    if {$source eq "NULL"} {
        return 0
    }
    # Keep the source within the kit's fanout limit of 8
    set loads [llength [lmap iterm [$source getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
    if {$loads >= 8} {
        puts "Clock reach: [$buffer getName] stays, [$source getName] drives $loads pins"
        return 0
    }
    $input disconnect
    $input connect $source
    puts "Clock reach: [$buffer getName] now beside [[$driver getInst] getName], from [$source getName]"
    # A weaker source driver takes the buffer's own cell
    # On the copy of run 32's partition one buffer went onto the net of a sg13g2_buf_2 balance buffer, whose slew
    # then reached 0.45 ns: the lifted register came later than before, and a memory behind the same balance buffer
    # missed hold at A_ADDR[6] by 0.042 ns.
    set upstream [$source getFirstOutput]
    if {$upstream ne "NULL"} {
        set upstream_inst [$upstream getInst]
        set upstream_cell [[$upstream_inst getMaster] getName]
        set own_cell [[$buffer getMaster] getName]
        if {[regexp {^sg13g2_buf_(\d+)$} $upstream_cell -> upstream_size] &&
            [regexp {^sg13g2_buf_(\d+)$} $own_cell -> own_size] && $upstream_size < $own_size} {
            $upstream_inst swapMaster [$buffer getMaster]
            puts "Clock reach: [$upstream_inst getName] resized from $upstream_cell to $own_cell"
        }
    }
    if {[llength [$net getITerms]] == 1} {
        set old [$driver getInst]
        puts "Clock reach: [$old getName] drives nothing now and is removed with [$net getName]"
        foreach iterm [$old getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                $iterm disconnect
            }
        }
        odb::dbInst_destroy $old
        set ::fdlm_eco_rewired [lsearch -all -inline -exact -not $::fdlm_eco_rewired [$net getName]]
        odb::dbNet_destroy $net
    } else {
        lappend ::fdlm_eco_rewired [$net getName]
    }
    return 1
}

# Lift the clock reach buffers in the clock path of every port register whose clock arrives more than spread ns
# after the port registers' mean at the slow corner
# A clock reach buffer adds a stage to its pins' clock. Run 32's partition put two of them in series (before a clock
# gate and before the register, 0.45 ns together) into the clock of the port register u_seq.last_active_q[0], which
# then came 0.587 ns after the port registers' mean at sign-off (limit 0.5 ns). Lifted beside their drivers, they keep
# the pins' level in the tree; only these are lifted, since the wire to a lifted buffer becomes a new net, which the
# repair estimates from placement: lifting all 34 of that partition's buffers left a setup miss of 0.162 ns behind a
# register whose lifted buffer stood 600 um from its source.
# The port registers are those that sign-off counts: behind every input but the clock and test ports (the reset
# among them), and ahead of every output.
proc fdlm_clock_reach_ports {skip spread} {
    set inputs {}
    foreach port [all_inputs] {
        set name [get_full_name $port]
        set kept 1
        foreach pattern $skip {
            if {[string match $pattern $name]} {
                set kept 0
            }
        }
        if {$kept} {
            lappend inputs $port
        }
    }
    set registers [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
        [get_fanin -to [all_outputs] -startpoints_only -only_cells]]
    set ports [dict create]
    foreach pin [get_pins -of_objects [lsort -unique $registers]] {
        if {[get_property $pin is_register_clock]} {
            dict set ports $pin 1
        }
    }
    if {[dict size $ports] == 0} {
        utl::error FLW 964 "no port register found"
    }
    # Take each register clock pin from the database, whose names the timing pins find
    set block [ord::get_db_block]
    set sum 0.0
    set arrivals {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set pin [sta::find_pin [$iterm getName]]
            if {$pin eq "NULL" || $pin eq "" || ![dict exists $ports $pin]} {
                continue
            }
            set arrival [get_property $pin arrival_max_rise]
            lappend arrivals [list $iterm $pin $arrival]
            set sum [expr {$sum + $arrival}]
        }
    }
    if {[llength $arrivals] != [dict size $ports]} {
        utl::error FLW 965 "[llength $arrivals] of [dict size $ports] port register clock pins found in the database"
    }
    set mean [expr {$sum / [llength $arrivals]}]
    set ::fdlm_port_clock_pins $ports
    set ::fdlm_port_clock_mean $mean
    set lifted 0
    set done [dict create]
    foreach item $arrivals {
        lassign $item iterm pin arrival
        if {$arrival <= $mean + $spread} {
            continue
        }
        set name [$iterm getName]
        # Walk the clock path up to the port
        set before $lifted
        for {set step 0} {$step < 40 && $iterm ne "NULL"} {incr step} {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                break
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                break
            }
            set inst [$driver getInst]
            if {[string match clkreach_* [$inst getName]] && ![dict exists $done [$inst getName]]} {
                dict set done [$inst getName] 1
                incr lifted [fdlm_clock_reach_lift $inst]
            }
            # A clock gate's clock input, or a buffer's only input
            set iterm [$inst findITerm CLK]
            if {$iterm eq "NULL"} {
                set inputs [lmap input [$inst getITerms] {
                    expr {[$input isInputSignal] && [$input getNet] ne "NULL" ? $input : [continue]}
                }]
                set iterm [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
            }
        }
        if {$lifted > $before} {
            puts [format "Clock reach: port register pin %s from %.3f to %.3f ns, mean %.3f ns" $name $arrival \
                [get_property $pin arrival_max_rise] $mean]
        }
    }
    puts [format "Clock reach: %d port registers, mean arrival %.3f ns, %d buffers lifted" [llength $arrivals] $mean \
        $lifted]
    return $lifted
}

# Put a buffer of the first cell beside a register's clock pin, and return it
proc fdlm_clock_delay_insert {inst name cell} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set clock_iterm [$inst findITerm CLK]
    set clock_net [$clock_iterm getNet]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $cell -net [sta::find_net [$clock_net getName]] \
        -load_pins [list [sta::find_pin [$inst getName]/CLK]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name $name
    set buffer_net [$clock_iterm getNet]
    if {$buffer_net eq "NULL" || [$buffer_net getId] == [$clock_net getId] || [$buffer_net getFirstOutput] eq "NULL"} {
        utl::error FLW 966 "no buffer $name at [$clock_iterm getName]"
    }
    $buffer_net setSigType CLOCK
    return [[$buffer_net getFirstOutput] getInst]
}

# Take a clock buffer out again, and drive the register's clock pin from the buffer's input net
proc fdlm_clock_delay_remove {inst buffer} {
    set clock_iterm [$inst findITerm CLK]
    set buffer_net [$clock_iterm getNet]
    set clock_net NULL
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set clock_net [$iterm getNet]
        }
    }
    $clock_iterm disconnect
    $clock_iterm connect $clock_net
    foreach iterm [$buffer getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            $iterm disconnect
        }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $buffer_net
}

# Return a register's worst hold slack over its data inputs, and the worst setup slack of the paths it launches
proc fdlm_register_slacks {inst} {
    set hold INF
    set launched INF
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial] || [[$iterm getNet] getSigType] eq "CLOCK"} {
            continue
        }
        set pin [sta::find_pin [$iterm getName]]
        if {$pin eq "NULL" || $pin eq ""} {
            continue
        }
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {D SCD SCE}} {
            set slack [get_property $pin slack_min]
            if {$slack ne "INF" && ($hold eq "INF" || $slack < $hold)} {
                set hold $slack
            }
        } elseif {[$iterm isOutputSignal]} {
            set slack [get_property $pin slack_max]
            if {$slack ne "INF" && ($launched eq "INF" || $slack < $launched)} {
                set launched $slack
            }
        }
    }
    return [list [expr {$hold eq "INF" ? 1e9 : $hold}] [expr {$launched eq "INF" ? 1e9 : $launched}]]
}

# Delay the clock of a register that misses setup because its clock comes early
# A register whose capture clock arrives well before its launching register's can miss setup on a path that sizing
# no longer shortens: on the copy of run 33's partition two u_seq.g_lane[1].next_entry_q endpoints kept -0.085 ns
# through two repair rounds, with their clock 0.537 ns before the launching register's. A buffer beside the register's
# clock pin moves its clock later. Each cell is tried from the fastest, and one is kept only where the register's hold
# slack, the setup slack of the paths that it launches and its clock pin's slew stay within their margins, and a port
# register stays within spread ns of the port registers' mean (fdlm_clock_reach_ports). Otherwise the buffer goes again.
proc fdlm_clock_skew_setup {cells target margin slew_limit spread count} {
    set block [ord::get_db_block]
    # Take the endpoints' names before any edit, which leaves the paths found invalid
    set ends [lmap end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 \
        -slack_max $target] { get_full_name [get_property $end endpoint] }]
    set added 0
    set tried 0
    foreach end $ends {
        set pin [sta::find_pin $end]
        if {$pin eq "NULL" || $pin eq ""} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq "" || [[$iterm getMTerm] getName] ne "D"} {
            continue
        }
        set inst [$iterm getInst]
        set clock_iterm [$inst findITerm CLK]
        if {![[$inst getMaster] isSequential] || $clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
            continue
        }
        set clock_pin [sta::find_pin [$inst getName]/CLK]
        set setup [get_property $pin slack_max]
        set port [expr {[info exists ::fdlm_port_clock_pins] && [dict exists $::fdlm_port_clock_pins $clock_pin]}]
        set buffer [fdlm_clock_delay_insert $inst clkskew_$tried [lindex $cells 0]]
        incr tried
        set kept ""
        foreach cell $cells {
            $buffer swapMaster [[ord::get_db] findMaster $cell]
            set new_setup [get_property $pin slack_max]
            lassign [fdlm_register_slacks $inst] hold launched
            set slew [get_property $clock_pin slew_max]
            set late [get_property $clock_pin arrival_max_rise]
            set fits [expr {$new_setup > $setup && $hold >= $margin && $launched >= $margin && $slew <= $slew_limit &&
                (!$port || $late <= $::fdlm_port_clock_mean + $spread)}]
            puts [format "Clock skew: %s with %s, setup %.3f to %.3f ns, hold %.3f ns, launched %.3f ns, slew %.3f ns,\
                clock %.3f ns%s%s" [$iterm getName] $cell $setup $new_setup $hold $launched $slew $late \
                [expr {$port ? " (port register)" : ""}] [expr {$fits ? "" : ", refused"}]]
            if {!$fits} {
                break
            }
            set kept $cell
            if {$new_setup >= $target} {
                break
            }
        }
        if {$kept eq ""} {
            fdlm_clock_delay_remove $inst $buffer
            continue
        }
        $buffer swapMaster [[ord::get_db] findMaster $kept]
        incr added
    }
    puts "Clock skew: [llength $ends] endpoints under $target ns, $added of $tried registers take a clock buffer"
    return $added
}

# Delay the clock of every port register that comes more than spread ns before the port registers' mean
# Sign-off holds the port registers within 0.5 ns of their mean, and the partition's goal is 0.4 ns. On the copy of
# run 33's partition, after its clock reach buffers were lifted, the worst port register came early:
# u_state.read_q[1] at 0.468 ns before the mean. Each register takes the fastest cell that brings it within the
# spread, or the slowest that its hold slack, the setup slack of the paths that it launches and its clock pin's
# slew allow.
proc fdlm_clock_port_early {cells spread margin slew_limit} {
    if {![info exists ::fdlm_port_clock_pins]} {
        utl::error FLW 967 "the port registers are not known: run fdlm_clock_reach_ports first"
    }
    set block [ord::get_db_block]
    set sum 0.0
    set arrivals {}
    foreach pin [dict keys $::fdlm_port_clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        set sum [expr {$sum + $arrival}]
        lappend arrivals [list $pin $arrival]
    }
    set mean [expr {$sum / [llength $arrivals]}]
    set early [lsort -real -index 1 [lmap item $arrivals {
        expr {[lindex $item 1] < $mean - $spread ? $item : [continue]}
    }]]
    set added 0
    set short 0
    foreach item $early {
        lassign $item clock_pin arrival
        set clock_iterm [sta::sta_to_db_pin $clock_pin]
        set inst [$clock_iterm getInst]
        set buffer [fdlm_clock_delay_insert $inst clkport_$added [lindex $cells 0]]
        set kept ""
        foreach cell $cells {
            $buffer swapMaster [[ord::get_db] findMaster $cell]
            lassign [fdlm_register_slacks $inst] hold launched
            set slew [get_property $clock_pin slew_max]
            set late [get_property $clock_pin arrival_max_rise]
            set fits [expr {$hold >= $margin && $launched >= $margin && $slew <= $slew_limit && $late <= $mean + $spread}]
            puts [format "Clock port: %s with %s, from %.3f to %.3f ns, mean %.3f ns, hold %.3f ns, launched %.3f ns,\
                slew %.3f ns%s" [$clock_iterm getName] $cell $arrival $late $mean $hold $launched $slew \
                [expr {$fits ? "" : ", refused"}]]
            if {!$fits} {
                break
            }
            set kept $cell
            if {$late >= $mean - $spread} {
                break
            }
        }
        if {$kept eq ""} {
            fdlm_clock_delay_remove $inst $buffer
            incr short
            continue
        }
        $buffer swapMaster [[ord::get_db] findMaster $kept]
        if {[get_property $clock_pin arrival_max_rise] < $mean - $spread} {
            incr short
        }
        incr added
    }
    puts [format "Clock port: %d port registers more than %.2f ns before the mean of %.3f ns, %d take a clock buffer,\
        %d stay early" [llength $early] $spread $mean $added $short]
    return $added
}
