# Netlist reading and simulation helpers

# Stop the run with a failure line
proc fail {message} {
    puts "FAIL $message"
    exit 1
}

# Return a net or instance name without the escape of a Verilog identifier
proc plain_name {token} {
    set token [string trim $token]
    if {[string index $token 0] eq "\\"} {
        return [string range $token 1 end]
    }
    return $token
}

# Return the bit nets of a connection, most significant first
proc expression_bits {module text} {
    set text [string trim $text]
    if {$text eq ""} {
        return {}
    }
    if {[string index $text 0] eq "\{"} {
        set bits {}
        foreach token [regexp -all -inline {\\\S+\s|[^,\s\{\}]+} [string range $text 1 end-1]] {
            lappend bits [plain_name $token]
        }
        return $bits
    }
    set name [plain_name $text]
    if {[info exists ::vector_range($module,$name)]} {
        lassign $::vector_range($module,$name) msb lsb
        set step [expr {$msb >= $lsb ? -1 : 1}]
        set bits {}
        for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
            lappend bits "$name\[$bit\]"
        }
        return $bits
    }
    return [list $name]
}

# Read one netlist file of OpenROAD's plain structural form into the global tables
# Every statement must be a module header, a declaration, an assignment or an instance, so nothing is skipped unread.
proc read_netlist {path} {
    if {![file readable $path]} {
        fail "netlist: cannot read $path"
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    if {[regexp {//|/\*} $text]} {
        fail "netlist: $path holds comments, which this reader does not take"
    }
    regsub -all {\mendmodule\M} $text {endmodule;} text

    set module ""
    set count 0
    foreach statement [split $text ";"] {
        set statement [string trim $statement]
        if {$statement eq ""} {
            continue
        }

        # Module header
        if {[regexp {^module\s+(\S+)\s*\(} $statement -> name]} {
            set module $name
            lappend ::module_names $module
            set ::instances_of($module) {}
            continue
        }
        if {$module eq ""} {
            fail "netlist: $path: statement outside a module: [string range $statement 0 60]"
        }
        if {$statement eq "endmodule"} {
            set module ""
            continue
        }

        # Declarations
        if {[regexp {^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.+)$} $statement -> kind msb lsb names]} {
            foreach name [split $names ","] {
                set name [plain_name $name]
                if {$msb ne ""} {
                    set ::vector_range($module,$name) [list $msb $lsb]
                }
                if {$kind ne "wire"} {
                    set ::port_direction($module,$name) $kind
                }
            }
            continue
        }

        # Assignments, read as a driver and its load
        if {[regexp {^assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)$} $statement -> target source]} {
            lappend ::loads_of($module,[plain_name $source]) [list assign [plain_name $target] {}]
            continue
        }

        # Instances
        if {![regexp {^(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$} $statement -> cell instance connections]} {
            fail "netlist: $path: unparsed statement: [string range $statement 0 80]"
        }
        set instance [plain_name $instance]
        set pattern {\.(\w+)\(\s*(\{[^\{\}]*\}|\\\S+\s|[^()\s]*)\s*\)}
        set rest [regsub -all $pattern $connections ""]
        if {[string trim $rest ", \n\t"] ne ""} {
            fail "netlist: $path: unparsed connections of $instance: [string range [string trim $rest] 0 80]"
        }
        set ::cell_of($module,$instance) $cell
        lappend ::instances_of($module) $instance
        foreach {-> pin expression} [regexp -all -inline $pattern $connections] {
            set bits [expression_bits $module $expression]
            set ::pin_nets($module,$instance,$pin) $bits
            set position 0
            foreach net $bits {
                lappend ::loads_of($module,$net) [list $instance $pin $position]
                incr position
            }
        }
        incr count
    }
    if {$module ne ""} {
        fail "netlist: $path ends inside module $module"
    }
    puts "netlist: read $path, $count instances"
}

# Return the bit of a port that a position in an instance's connection list stands for
proc port_bit {module port position} {
    if {![info exists ::vector_range($module,$port)]} {
        return $port
    }
    lassign $::vector_range($module,$port) msb lsb
    if {$msb >= $lsb} {
        return "$port\[[expr {$msb - $position}]\]"
    }
    return "$port\[[expr {$msb + $position}]\]"
}

# Return the net connected to one bit of an instance's port
proc instance_bit_net {module instance port bit} {
    set child $::cell_of($module,$instance)
    set position 0
    if {[info exists ::vector_range($child,$port)]} {
        lassign $::vector_range($child,$port) msb lsb
        set position [expr {abs($msb - $bit)}]
    }
    if {![info exists ::pin_nets($module,$instance,$port)]} {
        return ""
    }
    return [lindex $::pin_nets($module,$instance,$port) $position]
}

# Tell whether a cell is a kit register
proc is_register {cell} {
    return [string match sg13g2_*df* $cell]
}

# Tell whether a cell is a kit scan register
proc is_scan_register {cell} {
    return [string match sg13g2_sdf* $cell]
}

# Tell whether a module of that name was read
proc is_module {name} {
    return [info exists ::instances_of($name)]
}

# Return the registers below a module, as paths of instance names
proc registers_below {module} {
    set found {}
    foreach instance $::instances_of($module) {
        set cell $::cell_of($module,$instance)
        if {[is_register $cell]} {
            lappend found [list [list $instance] $cell]
        } elseif {[is_module $cell]} {
            foreach entry [registers_below $cell] {
                lassign $entry path child_cell
                lappend found [list [concat [list $instance] $path] $child_cell]
            }
        }
    }
    return $found
}

# Write copies of the netlists whose registers drive their outputs 100 ps late
# The kit's models switch in zero time, so a register behind more clock buffers than its neighbour would take the
# neighbour's new value. Each register is renamed to a wrapper around the kit's cell that delays Q and Q_N. The
# same delay given by SDF needs every specify block simulated, which made the partition's shift five times slower.
proc write_delayed_netlists {netlists folder} {
    set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
    set channel [open $kit]
    set models [read $channel]
    close $channel

    # Rename the registers in each copy
    set copies {}
    set kinds [dict create]
    foreach netlist $netlists {
        set channel [open $netlist]
        set text [read $channel]
        close $channel
        foreach {-> cell} [regexp -all -inline -line {^\s*(sg13g2_\w*df\w*)\s} $text] {
            dict incr kinds $cell
        }
        regsub -all -line {^(\s*)(sg13g2_\w*df\w*\s)} $text {\1delayed_\2} text
        set copy $folder/delayed_[file tail $netlist]
        set channel [open $copy w]
        puts -nonewline $channel $text
        close $channel
        lappend copies $copy
    }

    # Write one wrapper for each kind of register
    set channel [open $folder/delayed_registers.v w]
    puts $channel "`timescale 1ns / 1ps"
    dict for {cell count} $kinds {
        if {![regexp "module $cell \\((\[^)\]*)\\)" $models -> ports]} {
            fail "delays: no model of $cell in $kit"
        }
        set ports [regexp -all -inline {\w+} $ports]
        set connections {}
        set body {}
        foreach port $ports {
            if {$port in {Q Q_N}} {
                lappend body "  output $port;" "  wire ${port}_cell;" "  assign #0.1 $port = ${port}_cell;"
                lappend connections ".$port\(${port}_cell\)"
            } else {
                lappend body "  input $port;"
                lappend connections ".$port\($port\)"
            }
        }
        puts $channel "module delayed_$cell ([join $ports {, }]);"
        puts $channel [join $body "\n"]
        puts $channel "  $cell kit_cell ([join $connections {, }]);"
        puts $channel "endmodule"
    }
    close $channel
    set total 0
    dict for {cell count} $kinds {
        incr total $count
    }
    puts "delays: $total register cells of [dict size $kinds] kinds in the netlist files drive their outputs 100 ps late"
    return [concat $copies [list $folder/delayed_registers.v]]
}

# Compile a bench and the netlists with the kit's models
# The kit's specify blocks draw one kind of notice from Icarus, which is counted and set aside. Any other message fails.
proc compile_bench {bench netlists image} {
    set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
    set models [list $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v]
    foreach memory {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist} {
        lappend models $kit/sg13g2_sram/verilog/$memory.v
    }
    foreach file [concat [list $bench] $netlists $models] {
        if {![file readable $file]} {
            fail "compile: cannot read $file"
        }
    }
    set command [concat [list iverilog -g2012 -o $image] [list $bench] $netlists $models]
    puts "compile: [file tail $bench] with [llength $netlists] source files"
    set status [catch {exec {*}$command 2>@1} output]
    set notices 0
    foreach line [split $output "\n"] {
        if {$line eq ""} {
            continue
        }
        if {[string match "$kit/*: sorry: ifnone with an edge-sensitive path is not supported." $line]} {
            incr notices
            continue
        }
        puts $line
        set status 1
    }
    if {$status} {
        fail "compile: iverilog reported errors or unexpected messages"
    }
    puts "compile: done, $notices notices on the kit's specify blocks set aside"
}

# Run a compiled bench under a time limit, echoing its lines and returning them
proc run_bench {image seconds arguments} {
    puts "run: [file tail $image] $arguments, limit $seconds s"
    set start [clock seconds]
    set channel [open |[concat [list timeout $seconds vvp -n $image] $arguments [list 2>@1]] r]
    set lines {}
    while {[gets $channel line] >= 0} {
        puts $line
        flush stdout
        lappend lines $line
    }
    set status [catch {close $channel} message options]
    set elapsed [expr {[clock seconds] - $start}]
    if {$status} {
        set code [lindex [dict get $options -errorcode] end]
        if {$code eq "124"} {
            fail "run: timed out after $seconds s"
        }
        fail "run: vvp ended with $message"
    }
    puts "run: finished in $elapsed s"
    return [list $lines $elapsed]
}
