# Hand-off abstract and netlists

# Stop with a failure line
proc stop {text} {
    puts "FAIL handoff_views: $text"
    exit 1
}

# Read the settings
foreach name {HANDOFF_ODB HANDOFF_DIR CHIP_STRAP_PITCH CHIP_STRAP_CORRIDOR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
set odb $::env(HANDOFF_ODB)
set out $::env(HANDOFF_DIR)
if {![file isfile $odb]} {
    stop "missing database $odb"
}
file mkdir $out

# Read the final database
puts "handoff_views: reading $odb"
read_db $odb
set block [ord::get_db_block]
set top [$block getName]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
if {[$die xMin] != 0 || [$die yMin] != 0} {
    stop "the die starts at ([$die xMin], [$die yMin]), not at the origin"
}

# Write the netlists
# The plain netlist leaves out cells without a signal pin (fill, decoupling and tap cells), as sign-off's export
# does. The powered one keeps every instance, so that the chip's LVS finds each device of the GDS in it.
set physical {}
set counted {}
foreach inst [$block getInsts] {
    dict incr counted [$inst getMaster]
}
dict for {master count} $counted {
    set signals 0
    foreach term [$master getMTerms] {
        incr signals [expr {[$term getSigType] ni {POWER GROUND}}]
    }
    if {!$signals} {
        lappend physical [$master getName]
    }
}
write_verilog -remove_cells $physical $out/$top.v
write_verilog -include_pwr_gnd $out/$top.pg.v
puts "handoff_views: $top.v without [llength $physical] physical cell types, $top.pg.v with every instance"

# Place the chip's straps
# The straps run north to south at CHIP_STRAP_PITCH about the die's vertical centre line, as flow/fdlm/fill.tcl
# takes them, and each keeps a corridor of CHIP_STRAP_CORRIDOR free of the block's TopMetal2.
set pitch [expr {round($::env(CHIP_STRAP_PITCH) * $dbu)}]
set half [expr {round($::env(CHIP_STRAP_CORRIDOR) * $dbu) / 2}]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set strap [expr {$centre - $pitch / 2}]
while {$strap - $pitch + $half > [$die xMin]} {
    set strap [expr {$strap - $pitch}]
}
set straps {}
for {} {$strap - $half < [$die xMax]} {incr strap $pitch} {
    lappend straps $strap
}

# Find the supply pads under the straps
# The top's TopMetal1 pads under each strap lie on the rail's spine, where the chip's TopVia2 lands, so they become
# ports of the rail's pin. Each is clipped to its corridor. The TopMetal1 straps across the strip are no pads.
set pads [dict create VDD {} VSS {}]
set rail_of [dict create]
foreach rail {VDD VSS} {
    set net [$block findNet $rail]
    set term [$block findBTerm $rail]
    if {$net eq "NULL" || $term eq "NULL"} {
        stop "no supply pin $rail"
    }
    # Only the spines on the die's horizontal centre line take taps. The strip's own spines along the south edge
    # are pins of the rails too, and every strap crosses both of them, so they are left out.
    set rows {}
    set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
    set reach [expr {round(20.0 * $dbu)}]
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] eq "TopMetal1" && [$box yMax] > $centre_y - $reach
                    && [$box yMin] < $centre_y + $reach} {
                lappend rows [list [$box yMin] [$box yMax]]
            }
        }
    }
    if {[llength $rows] == 0} {
        stop "$rail has no spine pin on TopMetal1"
    }
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} {
                continue
            }
            set on_spine 0
            foreach row $rows {
                lassign $row bottom top_edge
                if {[$box yMin] >= $bottom && [$box yMax] <= $top_edge} {
                    set on_spine 1
                }
            }
            if {!$on_spine} {
                continue
            }
            foreach strap $straps {
                set left [expr {max([$box xMin], $strap - $half)}]
                set right [expr {min([$box xMax], $strap + $half)}]
                if {$right > $left} {
                    dict lappend pads $rail [list $left [$box yMin] $right [$box yMax]]
                    dict lappend rail_of $strap $rail
                }
            }
        }
    }
}
dict for {strap rails} $rail_of {
    if {[llength [lsort -unique $rails]] != 1} {
        stop "the strap at x = [expr {$strap / double($dbu)}] um has pads of both rails"
    }
}
if {[llength [dict get $pads VDD]] == 0 || [llength [dict get $pads VSS]] == 0} {
    stop "no TopMetal1 pads under the straps"
}
puts "handoff_views: [llength $straps] strap corridors, [dict size $rail_of] with supply pads"

# Write the abstract
set raw $out/$top.raw.lef
write_abstract_lef -bloat_occupied_layers $raw
set source [open $raw]
set lines [split [read $source] "\n"]
close $source
file delete $raw

# Return a LEF rectangle in microns
proc rect {box} {
    lassign $box x1 y1 x2 y2
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [format "        RECT  %.3f %.3f %.3f %.3f ;" \
        [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]]
}

# Replace the obstructions and add the pads to the supply pins
# The bloated obstructions end at the last shape of the database, and the fill reaches the die's edge, so each
# occupied layer is blocked over the whole die. TopMetal2 is blocked between the corridors only. The partitions'
# TopMetal2 fill is in their GDS and not in the database, so the strips are blocked whether the top fills them or not.
set die_box [list 0 0 [$die xMax] [$die yMax]]
set layers {}
set result {}
set in_obs 0
foreach line $lines {
    if {[regexp {^  OBS\s*$} $line]} {
        set in_obs 1
        continue
    }
    if {$in_obs} {
        if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
            lappend layers $layer
        } elseif {[regexp {^  END\s*$} $line]} {
            set in_obs 0
            lappend result "  OBS"
            foreach layer $layers {
                lappend result "    LAYER $layer ;" [rect $die_box]
            }
            lappend result "    LAYER TopMetal2 ;"
            set left 0
            foreach strap $straps {
                set right [expr {min($strap - $half, [$die xMax])}]
                if {$right > $left} {
                    lappend result [rect [list $left 0 $right [$die yMax]]]
                }
                set left [expr {max($left, $strap + $half)}]
            }
            if {$left < [$die xMax]} {
                lappend result [rect [list $left 0 [$die xMax] [$die yMax]]]
            }
            lappend result "  END"
        }
        continue
    }
    if {[regexp {^  END (VDD|VSS)\s*$} $line -> rail]} {
        foreach pad [dict get $pads $rail] {
            lappend result "    PORT" "      LAYER TopMetal1 ;" [rect $pad] "    END"
        }
    }
    lappend result $line
}
if {"TopMetal2" in $layers} {
    stop "the database has TopMetal2 wiring, which the abstract would hide"
}
if {[llength $layers] == 0} {
    stop "write_abstract_lef gave no obstructions"
}
set target [open $out/$top.lef w]
puts -nonewline $target [join $result "\n"]
close $target
puts "handoff_views: $top.lef with obstructions on [join $layers {, }] and TopMetal2 between [llength $straps] corridors"
