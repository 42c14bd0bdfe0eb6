# Floorplan and scan check

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set level $::env(CHECK_LEVEL)
set failures 0
puts "check_floorplan: $level level, $::env(CHECK_ODB)"

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# A failing line that LISTED_MISSES names for this level is printed as MISS and does not fail the check, and a
# listed line that no longer fails does: each listing stands for a row of signoff/pending and holds its exact text.
set listed {}
set listed_seen {}
proc report {passed text} {
    if {$passed} {
        puts "PASS $text"
    } elseif {[lsearch -exact $::listed $text] >= 0} {
        puts "MISS $text (a listed miss: [setting LISTED_MISSES])"
        lappend ::listed_seen $text
    } else {
        puts "FAIL $text"
        incr ::failures
    }
}

# Read the flow's settings, later files overriding earlier ones
set settings [dict create]
foreach file $::env(CHECK_SETTINGS) {
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*(?:export\s+)?([A-Z][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
            dict set settings $name $value
        }
    }
    close $channel
}
proc setting {name} {
    if {![dict exists $::settings $name]} {
        puts "FAIL setting $name is missing"
        incr ::failures
        return ""
    }
    return [dict get $::settings $name]
}

# Listed misses of this level, one a line as LEVEL: TEXT, where TEXT is the check's own line after FAIL
foreach file [setting LISTED_MISSES] {
    if {![file readable $file]} {
        report 0 "listed misses $file can be read"
        continue
    }
    set channel [open $file]
    set number 0
    foreach line [split [read $channel] "\n"] {
        incr number
        if {[regexp {^\s*(#|$)} $line]} {
            continue
        }
        if {![regexp {^(partition|top): (\S.*\S)\s*$} $line -> listed_level text]} {
            report 0 "listed misses $file line $number is a LEVEL: TEXT line"
            continue
        }
        if {$listed_level eq $level} {
            lappend listed $text
        }
    }
    close $channel
}

# Targets of each level
if {$level eq "partition"} {
    set top_layer Metal5
    set pin_edges {* south}
    set macro_edges {u_hist south u_coef south u_state_a south u_state_b north}
    set chains 4
} elseif {$level eq "top"} {
    set top_layer TopMetal1
    set macro_edges {u_part south}
    set chains 19
} else {
    error "CHECK_LEVEL must be partition or top"
}
set start_utilization 0.53
set max_channel 40.0
set max_chain 1500
set spare_reach 150.0

set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

# Utilization at the start
if {$level eq "partition"} {
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set start [expr {([setting SYNTH_CELL_AREA] + [setting SYNTH_MACRO_AREA]) / $core_area}]
    report [expr {[setting START_UTILIZATION] == $start_utilization}] \
        "starting utilization setting [setting START_UTILIZATION] against $start_utilization"
    report [expr {abs($start - $start_utilization) <= 0.01}] \
        [format "utilization at the start %.1f%% against %.0f%%" [expr {100 * $start}] [expr {100 * $start_utilization}]]
} else {
    puts "N/A utilization at the start: the target is the partitions'"
}

# Macros inside the core, on the manufacturing grid and apart
set grid [expr {round(0.005 * $dbu)}]
foreach macro $macros {
    set box [$macro getBBox]
    set name [$macro getName]
    report [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax]
        && [$box yMax] <= [$core yMax]}] "$name lies inside the core"
    report [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}] "$name lies on the manufacturing grid"
    report [expr {[$macro isFixed]}] "$name is fixed"
    foreach other $macros {
        if {[$other getId] > [$macro getId]} {
            set other_box [$other getBBox]
            report [expr {[$box xMax] <= [$other_box xMin] || [$other_box xMax] <= [$box xMin]
                || [$box yMax] <= [$other_box yMin] || [$other_box yMax] <= [$box yMin]}] \
                "$name and [$other getName] do not overlap"
        }
    }
}

# A legalized placement must be legal, and only then are cells judged against keep-outs and the grid
# Global placement lets cells overlap fixed objects and sit off their rows.
set legal [expr {$::env(CHECK_PLACEMENT) eq "legal"}]
if {$legal} {
    report [expr {![catch {check_placement}]}] "the placement is legal"
} else {
    puts "N/A legal placement: $::env(CHECK_ODB) is a global placement"
}

# Halos: no row and no cell inside a macro's keep-out
set halo [expr {round([setting MACRO_HALO] * $dbu)}]
report [expr {$halo > 0}] "macro halo [setting MACRO_HALO] um is set"
foreach macro $macros {
    set box [$macro getBBox]
    set x_low [expr {[$box xMin] - $halo}]
    set y_low [expr {[$box yMin] - $halo}]
    set x_high [expr {[$box xMax] + $halo}]
    set y_high [expr {[$box yMax] + $halo}]
    set rows_inside 0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < $x_high && [$row_box xMax] > $x_low && [$row_box yMin] < $y_high && [$row_box yMax] > $y_low} {
            incr rows_inside
        }
    }
    set cells_inside 0
    foreach cell $cells {
        set cell_box [$cell getBBox]
        if {[$cell isPlaced] && [$cell_box xMin] < $x_high && [$cell_box xMax] > $x_low
            && [$cell_box yMin] < $y_high && [$cell_box yMax] > $y_low} {
            incr cells_inside
        }
    }
    if {$legal} {
        report [expr {$rows_inside == 0 && $cells_inside == 0}] \
            "[$macro getName] keep-out of [setting MACRO_HALO] um holds no row ($rows_inside) and no cell ($cells_inside)"
    } else {
        report [expr {$rows_inside == 0}] "[$macro getName] keep-out of [setting MACRO_HALO] um holds no row ($rows_inside)"
        puts "N/A cells in the keep-out of [$macro getName]: a global placement ($cells_inside cells overlap it)"
    }
}

# Macro orientation: each macro's signal pins face the logic that uses them
foreach macro $macros {
    set name [$macro getName]
    set expected ""
    foreach {word edge} $macro_edges {
        if {[string match "*$word*" $name]} {
            set expected $edge
        }
    }
    set box [$macro getBBox]
    set pins ""
    foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin_box [$iterm getBBox]
        if {$pins eq ""} {
            set pins [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
        } else {
            lassign $pins x0 y0 x1 y1
            set pins [list [expr {min($x0, [$pin_box xMin])}] [expr {min($y0, [$pin_box yMin])}] \
                [expr {max($x1, [$pin_box xMax])}] [expr {max($y1, [$pin_box yMax])}]]
        }
    }
    if {$pins eq ""} {
        report 0 "$name has connected signal pins"
        continue
    }
    lassign $pins x0 y0 x1 y1
    set margin [expr {round(2.0 * $dbu)}]
    set edge mixed
    if {$y1 - [$box yMin] <= $margin} {
        set edge south
    } elseif {[$box yMax] - $y0 <= $margin} {
        set edge north
    } elseif {$x1 - [$box xMin] <= $margin} {
        set edge west
    } elseif {[$box xMax] - $x0 <= $margin} {
        set edge east
    }
    report [expr {$edge eq $expected}] "$name in [$macro getOrient] has its pins on the $edge edge, the plan's $expected"

    # Count the cells within 60 um beyond the pin edge
    set reach [expr {round(60.0 * $dbu)}]
    switch $edge {
        south {set region [list [$box xMin] [expr {[$box yMin] - $reach}] [$box xMax] [$box yMin]]}
        north {set region [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $reach}]]}
        west {set region [list [expr {[$box xMin] - $reach}] [$box yMin] [$box xMin] [$box yMax]]}
        east {set region [list [$box xMax] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]]}
        default {set region {0 0 0 0}}
    }
    lassign $region rx0 ry0 rx1 ry1
    set facing 0
    foreach cell $cells {
        lassign [$cell getLocation] cx cy
        if {$cx >= $rx0 && $cx < $rx1 && $cy >= $ry0 && $cy < $ry1} {
            incr facing
        }
    }
    report [expr {$facing > 0}] "$name faces $facing cells within 60 um of its pin edge"
}

# Signal pins on their edges
proc pin_edge {bterm} {
    set die [[ord::get_db_block] getDieArea]
    set edges {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box yMin] == [$die yMin]} {
                lappend edges south
            } elseif {[$box yMax] == [$die yMax]} {
                lappend edges north
            } elseif {[$box xMin] == [$die xMin]} {
                lappend edges west
            } elseif {[$box xMax] == [$die xMax]} {
                lappend edges east
            } else {
                lappend edges inside
            }
        }
    }
    return [lsort -unique $edges]
}

set misplaced {}
set signal_pins 0
if {$level eq "partition"} {
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        incr signal_pins
        if {[pin_edge $bterm] ne "south"} {
            lappend misplaced "[$bterm getName] ([pin_edge $bterm])"
        }
    }
    report [expr {$signal_pins > 0 && [llength $misplaced] == 0}] \
        "all $signal_pins signal pins on the south edge[expr {[llength $misplaced] ? ": not [join [lrange $misplaced 0 9] {, }]" : ""}]"
} else {
    # Read the south row's order from the interface description's top-level port table
    set south_ports {}
    set channel [open $::env(CHECK_INTERFACE)]
    set in_table 0
    foreach line [split [read $channel] "\n"] {
        if {[string match "Top-level ports*" $line]} {
            set in_table 1
        } elseif {$in_table && [regexp {^(\w+)\s+(\d+)\s+(in|out)\s.*\m(south|west)\M} $line -> port width direction edge]} {
            if {$edge eq "south"} {
                lappend south_ports $port $width
            }
        } elseif {$in_table && [string match "Solver link*" $line]} {
            break
        }
    }
    close $channel
    report [expr {[llength $south_ports] > 0}] "the interface description lists [expr {[llength $south_ports] / 2}] south ports"

    # Expect the south row west to east, bits ascending
    set expected {}
    foreach {port width} $south_ports {
        if {$width == 1 && [$block findBTerm $port] ne "NULL"} {
            lappend expected $port
        } else {
            for {set bit 0} {$bit < $width} {incr bit} {
                lappend expected "$port\[$bit\]"
            }
        }
    }
    set row {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        incr signal_pins
        set edge [pin_edge $bterm]
        set name [$bterm getName]
        if {[lsearch -exact $expected $name] >= 0} {
            if {$edge ne "south"} {
                lappend misplaced "$name ($edge)"
            }
            lappend row [list $name [[lindex [$bterm getBPins] 0] getBBox] ]
        } elseif {$edge ne "west"} {
            lappend misplaced "$name ($edge)"
        }
    }
    report [expr {[llength $misplaced] == 0}] \
        "solver pins on the south edge and the rest on the west[expr {[llength $misplaced] ? ": not [join [lrange $misplaced 0 9] {, }]" : ""}]"
    set order {}
    foreach item [lsort -command {apply {{a b} {expr {[[lindex $a 1] xMin] - [[lindex $b 1] xMin]}}}} $row] {
        lappend order [lindex $item 0]
    }
    report [expr {$order eq $expected}] "the [llength $expected] solver pins run west to east in the interface's order"
}

# Routing-layer limits in the settings and on the pins
set tech [[ord::get_db] getTech]
set limit [[$tech findLayer $top_layer] getRoutingLevel]
report [expr {[setting MAX_ROUTING_LAYER] eq $top_layer}] "signal routing limit [setting MAX_ROUTING_LAYER], the target's $top_layer"
set high_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $limit} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}
report [expr {[llength $high_pins] == 0}] "no signal pin above $top_layer ([llength $high_pins])"

# Channels between the partitions
if {$level eq "top"} {
    set boxes {}
    foreach macro $macros {
        lappend boxes [list [[$macro getBBox] xMin] [[$macro getBBox] xMax]]
    }
    set boxes [lsort -integer -index 0 $boxes]
    for {set index 1} {$index < [llength $boxes]} {incr index} {
        set width [um [expr {[lindex $boxes $index 0] - [lindex $boxes [expr {$index - 1}] 1]}]]
        report [expr {$width > 0 && $width <= $max_channel}] [format "channel %d is %.2f um, at most %.0f" $index $width $max_channel]
    }
} else {
    puts "N/A channels: a partition has none"
}

# Supply pins of every instance on a supply net
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
                incr floating
            }
        }
    }
}
report [expr {$floating == 0}] "every supply pin is on a supply net of its kind ($floating are not)"

# Every supply pin of every macro under a via of its net, or touched by a wire of its net on the pin's layer
foreach macro $macros {
    set reached 0
    set pins 0
    set macro_box [$macro getBBox]
    foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            continue
        }
        incr pins
        set net [$iterm getNet]
        set nearby {}
        foreach swire [expr {$net eq "NULL" ? {} : [$net getSWires]}] {
            foreach wire [$swire getWires] {
                if {[$wire xMin] <= [$macro_box xMax] && [$wire xMax] >= [$macro_box xMin]
                    && [$wire yMin] <= [$macro_box yMax] && [$wire yMax] >= [$macro_box yMin]} {
                    lappend nearby $wire
                }
            }
        }
        set geometries [$iterm getGeometries]
        set found 0
        foreach wire $nearby {
            foreach geometry $geometries {
                lassign $geometry layer box
                if {[$wire isVia]} {
                    set touches [expr {[$wire xMin] < [$box xMax] && [$wire xMax] > [$box xMin]
                        && [$wire yMin] < [$box yMax] && [$wire yMax] > [$box yMin]}]
                } else {
                    set touches [expr {[$wire getTechLayer] eq $layer
                        && [$wire xMin] <= [$box xMax] && [$wire xMax] >= [$box xMin]
                        && [$wire yMin] <= [$box yMax] && [$wire yMax] >= [$box yMin]}]
                }
                if {$touches} {
                    set found 1
                }
            }
        }
        incr reached $found
    }
    report [expr {$pins > 0 && $reached == $pins}] "[$macro getName]: the grid reaches $reached of its $pins supply pins"
}

# Every cell on the grid, once the cells sit in their rows
if {$legal} {
    foreach net {VDD VSS} {
        set result [with_output_to_variable grid_report [list check_power_grid -net $net]]
        set connected [expr {[string first "All shapes on net $net are connected" "$grid_report$result"] >= 0}]
        if {!$connected || [string match *WARNING* $grid_report]} {
            puts $grid_report
        }
        report [expr {$connected && ![string match *WARNING* $grid_report]}] "$net grid reaches every cell"
    }
} else {
    puts "N/A grid reach of the cells: a global placement leaves cells off their rows"
}

# Scan chains, traced from each scan input through the scan data pins to its scan output
proc loads_through_buffers {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                set loads [concat $loads [loads_through_buffers [[$inst findITerm X] getNet]]]
            } else {
                lappend loads $iterm
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend loads $bterm
        }
    }
    return $loads
}

set scan_registers 0
foreach inst $cells {
    if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        incr scan_registers
    }
}
set chained 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
        report 0 "scan_in\[$chain\] exists"
        continue
    }
    set net [$port getNet]
    set length 0
    set end ""
    while {$net ne "NULL" && $length <= 100000} {
        set next ""
        foreach load [loads_through_buffers $net] {
            if {[string match "*dbBTerm*" $load]} {
                if {[string match scan_out* [$load getName]]} {
                    set end [$load getName]
                }
            } elseif {[[$load getMTerm] getName] eq "SCD"} {
                set next [$load getInst]
            } elseif {[[[$load getInst] getMaster] isBlock] && [string match scan_in* [[$load getMTerm] getName]]} {
                set end "[[$load getInst] getName]/[[$load getMTerm] getName]"
            }
        }
        if {$next eq "" || $end ne ""} {
            break
        }
        incr length
        set net [[$next findITerm Q] getNet]
    }
    incr chained $length
    if {$level eq "top" && $chain < 16} {
        set expected "u_part[expr {$chain / 4}]/scan_in\[[expr {$chain % 4}]\]"
        report [expr {$end eq $expected}] "scan_in\[$chain\] reaches $expected"
    } else {
        set ok [expr {$end eq "scan_out\[$chain\]" && $length > 0}]
        report $ok "chain $chain: scan_in\[$chain\] through $length registers to [expr {$end eq "" ? "nothing" : $end}]"
        if {$length > $max_chain} {
            puts "NOTE chain $chain holds $length registers, more than the plan's $max_chain"
        }
    }
}
if {$level eq "partition"} {
    report [expr {$chained == $scan_registers}] "the chains hold all $scan_registers scan registers ($chained)"
} else {
    report [expr {$chained == $scan_registers}] "the top's chains hold all its $scan_registers scan registers ($chained)"
    for {set chain 0} {$chain < 16} {incr chain} {
        set pin "u_part[expr {$chain / 4}]/scan_out\[[expr {$chain % 4}]\]"
        set inst [$block findInst "u_part[expr {$chain / 4}]"]
        set net [[$inst findITerm "scan_out\[[expr {$chain % 4}]\]"] getNet]
        set ends {}
        foreach load [loads_through_buffers $net] {
            if {[string match "*dbBTerm*" $load]} {
                lappend ends [$load getName]
            }
        }
        report [expr {$ends eq [list "scan_out\[$chain\]"]}] "$pin reaches scan_out\[$chain\]"
    }
}

# Spare groups within reach of every cell
set spares {}
foreach cell $cells {
    if {[string match spare_*_0_tie [$cell getName]]} {
        lappend spares [$cell getLocation]
    }
}
set far 0
set reach [expr {$spare_reach * $dbu}]
foreach cell $cells {
    lassign [$cell getLocation] cx cy
    set nearest ""
    foreach spare $spares {
        lassign $spare sx sy
        set distance [expr {hypot($cx - $sx, $cy - $sy)}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    if {$nearest eq "" || $nearest > $reach} {
        incr far
    }
}
report [expr {[llength $spares] > 0 && $far == 0}] \
    "[llength $spares] spare groups, every cell within $spare_reach um of one ($far are not)"

foreach text $listed {
    if {[lsearch -exact $listed_seen $text] < 0} {
        report 0 "listed miss not seen failing, so its listing is out of date: $text"
    }
}
if {$failures > 0} {
    utl::error FLW 980 "check_floorplan: $failures checks failed"
}
if {[llength $listed_seen] > 0} {
    puts "check_floorplan: every check passed except the listed misses ([llength $listed_seen])"
} else {
    puts "check_floorplan: all checks passed"
}
