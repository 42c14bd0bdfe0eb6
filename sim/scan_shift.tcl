# Scan shift simulation

source [file join [file dirname [info script]] netlist_lib.tcl]

# Return the chain links that a net reaches through buffers, inverters and assignments
# A link is a scan data pin, a scan input of a lower level or a scan output port, each with the inversion on the way.
proc next_links {module net} {
    set links {}
    set queue [list [list $net 0]]
    set seen [dict create $net 1]
    while {[llength $queue] > 0} {
        set queue [lassign $queue item]
        lassign $item net inverted
        if {[string match {scan_out\[*\]} $net] && [info exists ::port_direction($module,scan_out)]} {
            lappend links [list port [string range $net 9 end-1] $inverted]
        }
        if {![info exists ::loads_of($module,$net)]} {
            continue
        }
        foreach load $::loads_of($module,$net) {
            lassign $load instance pin position
            set following ""
            set flip 0
            if {$instance eq "assign"} {
                set following $pin
            } else {
                set cell $::cell_of($module,$instance)
                if {[is_scan_register $cell] && $pin eq "SCD"} {
                    lappend links [list register $instance $inverted]
                } elseif {[is_module $cell] && $pin eq "scan_in"} {
                    set bit [port_bit $cell scan_in $position]
                    lappend links [list block [list $instance [string range $bit 8 end-1]] $inverted]
                } elseif {[regexp {^sg13g2_(buf|dlygate)} $cell] && $pin eq "A"} {
                    set following [lindex $::pin_nets($module,$instance,X) 0]
                } elseif {[string match sg13g2_inv_* $cell] && $pin eq "A"} {
                    set following [lindex $::pin_nets($module,$instance,Y) 0]
                    set flip 1
                }
            }
            if {$following ne "" && ![dict exists $seen $following]} {
                dict set seen $following 1
                lappend queue [list $following [expr {$inverted ^ $flip}]]
            }
        }
    }
    return $links
}

# Trace the chain that starts at a scan input bit of a module
# Returns the members in shift order, the inversion from input to output, and the scan output bit reached.
proc trace_chain {module bit} {
    set key $module,$bit
    if {[info exists ::traced($key)]} {
        return $::traced($key)
    }
    set members {}
    set inverted 0
    set net "scan_in\[$bit\]"
    set visited [dict create]
    while {1} {
        set links [next_links $module $net]
        if {[llength $links] == 0} {
            fail "trace: $module scan_in\[$bit\] stops at net $net after [llength $members] registers"
        }
        if {[llength $links] > 1} {
            fail "trace: $module scan_in\[$bit\] branches at net $net to [llength $links] links: [lrange $links 0 3]"
        }
        lassign [lindex $links 0] kind target step
        set inverted [expr {$inverted ^ $step}]
        switch $kind {
            port {
                set result [list $members $inverted $target]
                set ::traced($key) $result
                return $result
            }
            register {
                if {[dict exists $visited $target]} {
                    fail "trace: $module scan_in\[$bit\] loops back to $target"
                }
                dict set visited $target 1
                lappend members $target
                set net [lindex $::pin_nets($module,$target,Q) 0]
                if {$net eq ""} {
                    fail "trace: $module $target has no Q net"
                }
            }
            block {
                lassign $target instance inner
                lassign [trace_chain $::cell_of($module,$instance) $inner] inner_members inner_inverted exit
                foreach member $inner_members {
                    lappend members "$instance/$member"
                }
                set inverted [expr {$inverted ^ $inner_inverted}]
                set net [instance_bit_net $module $instance scan_out $exit]
                if {$net eq ""} {
                    fail "trace: $module $instance scan_out\[$exit\] is not connected"
                }
            }
        }
    }
}

# Settings
set top $::env(SIM_TOP)
set netlists $::env(SIM_NETLISTS)
set bench $::env(SIM_BENCH)
set folder [file normalize $::env(SIM_FOLDER)]
set seconds [expr {[info exists ::env(SIM_SECONDS)] ? $::env(SIM_SECONDS) : 900}]
file mkdir $folder
puts "scan_shift: $top from $netlists"

# Read the netlists
foreach netlist $netlists {
    read_netlist $netlist
}
if {![is_module $top]} {
    fail "netlist: no module $top in $netlists"
}
if {![info exists ::vector_range($top,scan_in)] || ![info exists ::vector_range($top,scan_out)]} {
    fail "netlist: $top has no scan_in and scan_out vectors"
}

# Trace every chain
lassign $::vector_range($top,scan_in) msb lsb
set chains [expr {$msb - $lsb + 1}]
set table {}
set chained 0
set members_file [open $folder/chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
    lassign [trace_chain $top $chain] members inverted exit
    if {$exit != $chain} {
        fail "trace: chain $chain leaves at scan_out\[$exit\]"
    }
    set length [llength $members]
    if {$length == 0} {
        fail "trace: chain $chain holds no register"
    }
    lappend table [list $chain $length $inverted]
    incr chained $length
    puts "trace: chain $chain, $length registers, [expr {$inverted ? {inverted} : {not inverted}}], first [lindex $members 0], last [lindex $members end]"
    foreach member $members {
        puts $members_file "$chain $member"
    }
}
close $members_file

# Check that every scan register is on a chain
# Spare flops (instances named spare_*, placed by flow/lib/spares.tcl) stay off
# the chains until a metal change joins one, so they are counted apart.
set scan_registers {}
set spare_registers 0
foreach entry [registers_below $top] {
    lassign $entry path cell
    if {[is_scan_register $cell]} {
        if {[string match spare_* [lindex $path end]]} {
            incr spare_registers
            continue
        }
        lappend scan_registers [join $path /]
    }
}
if {[llength $scan_registers] != $chained} {
    fail "trace: $chained registers on chains, but the netlist holds [llength $scan_registers] scan registers (and $spare_registers spare flops)"
}
puts "trace: $chains chains hold all $chained scan registers ($spare_registers spare flops are off the chains)"

# Write the chain table for the bench, two words a chain
set channel [open $folder/chains.hex w]
foreach row $table {
    lassign $row chain length inverted
    puts $channel [format "%08x\n%08x" $length $inverted]
}
close $channel

# Compile and run
set sources [write_delayed_netlists $netlists $folder]
set image $folder/scan.vvp
compile_bench $bench $sources $image
lassign [run_bench $image $seconds [list +test=scan +chains=$folder/chains.hex]] lines elapsed

# Judge every line of the run
set results [dict create]
set verdict ""
foreach line $lines {
    if {[regexp {^CHAIN (\d+) length (\d+) (PASS|FAIL)(.*)$} $line -> chain length outcome detail]} {
        if {[dict exists $results $chain]} {
            fail "run: chain $chain reported twice"
        }
        dict set results $chain [list $length $outcome [string trim $detail]]
    } elseif {[regexp {^SCAN (PASS|FAIL)$} $line -> verdict]} {
    } elseif {[regexp {^(shift|scan):} $line] || [regexp {\$finish called} $line]} {
    } else {
        fail "run: unexpected line: $line"
    }
}

# Report each chain
puts ""
puts [format "%-14s %8s  %s" chain length result]
set failures 0
foreach row $table {
    lassign $row chain length inverted
    if {![dict exists $results $chain]} {
        puts [format "%-14s %8d  %s" "scan_in\[$chain\]" $length "FAIL not reported"]
        incr failures
        continue
    }
    lassign [dict get $results $chain] reported outcome detail
    if {$reported != $length} {
        set outcome FAIL
        set detail "bench used length $reported"
    }
    if {$outcome ne "PASS"} {
        incr failures
    }
    puts [format "%-14s %8d  %s %s" "scan_in\[$chain\]" $length $outcome $detail]
}
if {[dict size $results] != $chains} {
    fail "run: [dict size $results] chain results for $chains chains"
}
if {$failures > 0 || $verdict ne "PASS"} {
    fail "scan_shift: $top, $failures of $chains chains failed, bench verdict '$verdict', $elapsed s"
}
puts "PASS scan_shift: $top, all $chains chains deliver their patterns, $elapsed s"
