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

# Return the scan registers of the block
proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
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
