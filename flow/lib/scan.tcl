# Scan insertion

# Swap every register for its scan twin, except those whose names match a pattern
# The twin gets the register's name and nets, with its scan enable on the scan enable port. OpenROAD's own
# scan_replace crashes on this kit once the grid exists, and the twins have pins that swapMaster refuses.
proc swap_to_scan_flops {scan_enable excluded} {
    set twins {
        sg13g2_dfrbp_1 sg13g2_sdfrbp_1
        sg13g2_dfrbp_2 sg13g2_sdfrbp_2
        sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
        sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    }
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $scan_enable] getNet]
    set swapped 0
    set kept {}
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![dict exists $twins $master_name]} {
            continue
        }
        set name [$inst getName]
        set skip 0
        foreach pattern $excluded {
            if {[string match $pattern $name]} {
                set skip 1
            }
        }
        if {$skip} {
            lappend kept $name
            continue
        }

        # Create the twin and move every connection onto it
        set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $master_name]] "${name}__scan"]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                set pin [[$iterm getMTerm] getName]
                $iterm disconnect
                [$twin findITerm $pin] connect $net
            }
        }
        [$twin findITerm SCE] connect $enable_net
        odb::dbInst_destroy $inst
        $twin rename $name
        incr swapped
    }
    puts "Scan: $swapped registers swapped to scan registers, [llength $kept] kept off the chains"
    foreach name $kept {
        puts "Scan: kept off the chains: $name"
    }
    return $swapped
}

# Return the scan registers of the block, spare flops aside
proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

# Return the net that a register's Q drives, creating one if Q is free
proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]__scan_q"]
        $iterm connect $net
    }
    return $net
}

# Add a buffer beside a port, placed at its pin, and return it
# The flow buffers ports before the chains exist, so a scan port that the RTL leaves unread or tied gets none.
proc add_port_buffer {port} {
    set block [ord::get_db_block]
    set name "scan_port_buffer_[regsub -all {[^A-Za-z0-9]} $port _]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] $name]
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    puts "Scan: buffer $name added at $port"
    return $buffer
}

# Return the net that reaches the logic from an input port, past a port buffer, which is added if there is none
proc port_input_net {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${port}__port"]
        $bterm connect $net
    }
    set sinks [$net getITerms]
    if {[llength $sinks] == 1} {
        set sink [lindex $sinks 0]
        if {[string match sg13g2_buf_* [[[$sink getInst] getMaster] getName]]} {
            return [[[$sink getInst] findITerm X] getNet]
        }
    }
    if {[llength $sinks] > 0} {
        utl::error FLW 921 "$port already drives [llength $sinks] pins with no port buffer"
    }
    set buffer [add_port_buffer $port]
    [$buffer findITerm A] connect $net
    set inner [odb::dbNet_create $block "[$buffer getName]_net"]
    [$buffer findITerm X] connect $inner
    return $inner
}

# Drive an output port from a net in place of the tie cell that held it low
proc drive_output_port {port net} {
    set bterm [[ord::get_db_block] findBTerm $port]
    set port_net [$bterm getNet]

    # Look past a port buffer
    set sink $bterm
    foreach iterm [$port_net getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            set sink [$driver findITerm A]
            set port_net [$sink getNet]
        }
    }

    # Move the port, or its buffer, onto the net
    set drivers {}
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        }
    }
    if {[llength $drivers] != 1 || ![string match sg13g2_tie* [[[lindex $drivers 0] getMaster] getName]]} {
        utl::error FLW 920 "$port is not held by a tie cell"
    }
    $sink disconnect
    if {$sink eq $bterm} {
        set buffer [add_port_buffer $port]
        [$buffer findITerm A] connect $net
        set outer [odb::dbNet_create [ord::get_db_block] "[$buffer getName]_net"]
        [$buffer findITerm X] connect $outer
        $bterm connect $outer
    } else {
        $sink connect $net
    }

    # Remove the tie cell once it drives nothing
    if {[llength [$port_net getITerms]] == 1 && [llength [$port_net getBTerms]] == 0} {
        odb::dbInst_destroy [lindex $drivers 0]
        odb::dbNet_destroy $port_net
    }
}

# Chain registers from a scan input to a scan output in an order that leaves and returns to the south edge
# The west half of the registers is walked northward and the east half southward.
proc stitch_chain {flops scan_in scan_out} {
    set points {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        lappend points [list $inst $x $y]
    }
    set by_x [lsort -integer -index 1 $points]
    set half [expr {[llength $by_x] / 2}]
    set order [concat \
        [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]] \
        [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]]

    set previous [port_input_net $scan_in]
    foreach point $order {
        set inst [lindex $point 0]
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst]
    }
    drive_output_port $scan_out $previous
    puts "Scan: $scan_in to $scan_out through [llength $order] registers"
}

# Return the clock port that reaches a register, through clock gates and buffers
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set source [$driver getInst]
        set input [$source findITerm CLK]
        if {$input eq "NULL"} {
            set input [$source findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Return a net's loads past buffers
proc scan_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
            set output [$inst findITerm X]
            if {[$output getNet] ne "NULL"} {
                lappend loads {*}[scan_loads [$output getNet]]
            }
        } else {
            lappend loads $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend loads $bterm
        }
    }
    return $loads
}

# Return a chain's registers and its end
proc trace_chain {scan_in} {
    set net [[[ord::get_db_block] findBTerm $scan_in] getNet]
    set flops {}
    set end ""
    while {$net ne "NULL" && $end eq ""} {
        set next NULL
        foreach load [scan_loads $net] {
            if {[string match *dbBTerm* $load]} {
                if {[string match scan_out* [$load getName]]} {
                    set end [$load getName]
                }
            } elseif {[[$load getMTerm] getName] eq "SCD"} {
                set next [$load getInst]
            }
        }
        if {$end ne "" || $next eq "NULL"} {
            break
        }
        lappend flops $next
        set net [[$next findITerm Q] getNet]
    }
    return [list $flops $end]
}

# Count a chain's steps between clock leaves
proc leaf_hops {flops} {
    set hops 0
    set previous ""
    foreach inst $flops {
        set leaf [[$inst findITerm CLK] getNet]
        if {$previous ne "" && $leaf ne $previous} {
            incr hops
        }
        set previous $leaf
    }
    return $hops
}

# Return the clock net above a leaf
proc clock_parent {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return $net
    }
    foreach pin {A CLK} {
        set input [[$driver getInst] findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
            return [$input getNet]
        }
    }
    return $net
}

# Stitch the chains again on the built clock tree, by leaf and then by position
# The leaves' parents are walked in the same stripes as at placement, and the walk is then cut into chains of equal
# length. A cut may fall inside a leaf, so each chain stays within one register of the others.
proc restitch_by_leaf {chains} {
    set block [ord::get_db_block]
    set inputs [port_bits scan_in]
    set outputs [port_bits scan_out]
    if {[llength $inputs] != $chains || [llength $outputs] != $chains} {
        utl::error FLW 922 "expected $chains scan port pairs, found [llength $inputs] and [llength $outputs]"
    }

    # Count hops as stitched
    set flops [scan_flops]
    set hops 0
    set traced 0
    foreach scan_in $inputs {
        lassign [trace_chain $scan_in] members end
        incr hops [leaf_hops $members]
        incr traced [llength $members]
    }
    if {$traced != [llength $flops]} {
        utl::error FLW 923 "the chains hold $traced of [llength $flops] scan registers before the new stitch"
    }
    puts "Scan: $hops hops between clock leaves on the chains as stitched at placement"

    # Group registers by leaf and parent
    set leaves [dict create]
    set parents [dict create]
    foreach inst $flops {
        set leaf [[$inst findITerm CLK] getNet]
        if {$leaf eq "NULL"} {
            utl::error FLW 924 "[$inst getName] has no clock net"
        }
        if {![dict exists $leaves $leaf]} {
            dict lappend parents [clock_parent $leaf] $leaf
        }
        lassign [$inst getLocation] x y
        dict lappend leaves $leaf [list $inst $x $y]
    }

    # Find each parent's centre
    set groups {}
    dict for {parent members} $parents {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach leaf $members {
            foreach point [dict get $leaves $leaf] {
                incr sum_x [lindex $point 1]
                incr sum_y [lindex $point 2]
                incr count
            }
        }
        lappend groups [list $members [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
    }

    # Cut parents into stripes
    set total [llength $flops]
    set stripes [lrepeat $chains {}]
    set before 0
    foreach group [lsort -integer -index 1 $groups] {
        set count [lindex $group 3]
        set stripe [expr {min($chains - 1, int(($before + $count / 2.0) * $chains / $total))}]
        lset stripes $stripe [concat [lindex $stripes $stripe] [list $group]]
        incr before $count
    }

    # Walk each stripe north, then south
    set order {}
    foreach stripe $stripes {
        set size 0
        foreach group $stripe {
            incr size [lindex $group 3]
        }
        set west {}
        set east {}
        set before 0
        foreach group [lsort -integer -index 1 $stripe] {
            if {$before + [lindex $group 3] / 2.0 < $size / 2.0} {
                lappend west $group
            } else {
                lappend east $group
            }
            incr before [lindex $group 3]
        }
        foreach {half direction} [list $west -increasing $east -decreasing] {
            foreach group [lsort -integer $direction -index 2 $half] {
                set places {}
                foreach leaf [lindex $group 0] {
                    set points [dict get $leaves $leaf]
                    set sum_y 0
                    foreach point $points {
                        incr sum_y [lindex $point 2]
                    }
                    lappend places [list $leaf [expr {$sum_y / [llength $points]}]]
                }
                foreach place [lsort -integer $direction -index 1 $places] {
                    set points [lsort -integer -index 1 [dict get $leaves [lindex $place 0]]]
                    foreach point [lsort -integer $direction -index 2 $points] {
                        lappend order [lindex $point 0]
                    }
                }
            }
        }
    }

    # Free the scan pins
    set old_nets [dict create]
    foreach inst $flops {
        set pin [$inst findITerm SCD]
        if {[$pin getNet] ne "NULL"} {
            dict set old_nets [[$pin getNet] getName] 1
            $pin disconnect
        }
    }
    set sinks {}
    foreach scan_out $outputs {
        set sink NULL
        foreach iterm [[[$block findBTerm $scan_out] getNet] getITerms] {
            if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
                set sink [[$iterm getInst] findITerm A]
            }
        }
        if {$sink eq "NULL" || [$sink getNet] eq "NULL"} {
            utl::error FLW 925 "$scan_out has no port buffer to drive"
        }
        dict set old_nets [[$sink getNet] getName] 1
        $sink disconnect
        lappend sinks $sink
    }

    # Stitch chains of equal length
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $total / $chains}]
        set last [expr {($chain + 1) * $total / $chains - 1}]
        set previous [port_input_net [lindex $inputs $chain]]
        foreach inst [lrange $order $first $last] {
            [$inst findITerm SCD] connect $previous
            set previous [output_net $inst]
        }
        [lindex $sinks $chain] connect $previous
    }

    # Remove the old stitch's leftovers
    # A net of the old stitch that now drives nothing goes, with the buffer that drove it, back to a net with loads.
    set removed_nets 0
    set removed_buffers 0
    set names [dict keys $old_nets]
    while {[llength $names] > 0} {
        set names [lassign $names name]
        set net [$block findNet $name]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
            continue
        }
        set driver NULL
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads > 0} {
            continue
        }
        if {$driver ne "NULL"} {
            set master [[$driver getMaster] getName]
            if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
                continue
            }
            set input [[$driver findITerm A] getNet]
            odb::dbInst_destroy $driver
            incr removed_buffers
            if {$input ne "NULL"} {
                lappend names [$input getName]
            }
        }
        odb::dbNet_destroy $net
        incr removed_nets
    }
    puts "Scan: $removed_nets nets and $removed_buffers buffers of the old stitch removed"

    # Trace new chains
    set hops 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        lassign [trace_chain [lindex $inputs $chain]] members end
        set expected [expr {($chain + 1) * $total / $chains - $chain * $total / $chains}]
        if {$end ne [lindex $outputs $chain] || [llength $members] != $expected} {
            utl::error FLW 926 "[lindex $inputs $chain] reaches [expr {$end eq "" ? "nothing" : $end}] through\
                [llength $members] registers, expected [lindex $outputs $chain] through $expected"
        }
        incr hops [leaf_hops $members]
        puts "Scan: [lindex $inputs $chain] to $end through [llength $members] registers, [leaf_hops $members] hops"
    }
    puts "Scan: $hops hops between clock leaves on the chains stitched by leaf"
}
