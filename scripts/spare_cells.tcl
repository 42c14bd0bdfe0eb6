# Spare-cell share, tie-offs and reach

set label spare_cells

# Print a failed input and stop
proc stop {text} {
    puts "FAIL $::label: $text"
    exit 1
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default ne ""} {
        return $default
    }
    stop "$name is not set"
}

proc to_um {value} {
    return [expr {$value / double($::dbu)}]
}

# Read the database
set database [setting SPARE_ODB]
if {![file isfile $database] || ![file readable $database]} {
    stop "missing file $database"
}
set share_low [setting SPARE_SHARE_MIN 0.008]
set share_high [setting SPARE_SHARE_MAX 0.012]
set reach_um [setting SPARE_REACH 150]
foreach value [list $share_low $share_high $reach_um] {
    if {![string is double -strict $value] || $value <= 0} {
        stop "a bound is not a positive number: $value"
    }
}
if {[catch {read_db $database} message]} {
    stop "cannot read $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    stop "$database holds no block"
}
set design [$block getName]
set label "$design spare_cells"
set dbu [$block getDbUnitsPerMicron]
puts "spare_cells: $design from $database"

# Sort the instances
# Decap, fill and antenna cells are physical only and are not counted as instances of the level.
# A set is one tie cell with a flop set or a gate set
set set_kinds [list [lsort {tie sdfrbp_1 a21oi_1}] [lsort {tie mux2_1 nand2_2 nor2_2 inv_2}]]
set kinds [lsort -unique [concat {*}$set_kinds]]
set physical {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
set logic_count 0
set blocks 0
set cells {}
set spares {}
set groups [dict create]
set misnamed {}
set sets [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[lsearch -exact $physical [$master getType]] >= 0} {
        continue
    }
    incr logic_count
    set name [$inst getName]
    if {[string match spare_* $name]} {
        if {![regexp {^spare_(.+)_([0-9]+)_([a-z0-9]+_[0-9]+|tie)$} $name -> group set kind] ||
            [lsearch -exact $kinds $kind] < 0} {
            lappend misnamed $name
            continue
        }
        set expected [expr {$kind eq "tie" ? "sg13g2_tielo" : "sg13g2_$kind"}]
        if {[$master getName] ne $expected} {
            lappend misnamed "$name ([$master getName])"
            continue
        }
        lappend spares $inst
        dict lappend groups $group $inst
        dict lappend sets "$group $set" $kind
        continue
    }
    if {[$master isBlock]} {
        incr blocks
        continue
    }
    lappend cells $inst
}
if {$logic_count == 0} {
    stop "no instance in $database"
}
set failures {}
if {[llength $misnamed] > 0} {
    lappend failures "[llength $misnamed] spare cells do not follow the group naming: [lrange $misnamed 0 4]"
}

# Count the share
set spare_count [llength $spares]
set share [expr {$spare_count / double($logic_count)}]
puts [format "spare_cells: %d instances besides decap, fill and antenna cells, %d of them macros or partitions" \
    $logic_count $blocks]
puts [format "spare_cells: %d spare cells in %d groups, %.2f%% of the instances (bounds %.2f%% to %.2f%%)" \
    $spare_count [dict size $groups] [expr {100 * $share}] [expr {100 * $share_low}] [expr {100 * $share_high}]]
if {$spare_count == 0} {
    lappend failures "no spare cell"
} elseif {$share < $share_low || $share > $share_high} {
    lappend failures [format "spare share %.2f%% outside %.2f%% to %.2f%%" [expr {100 * $share}] \
        [expr {100 * $share_low}] [expr {100 * $share_high}]]
}
foreach kind $kinds {
    set count 0
    foreach inst $spares {
        if {[string match *_$kind [$inst getName]]} {
            incr count
        }
    }
    puts [format "spare_cells:   %-8s %5d" $kind $count]
}

# Check that every set is whole
set broken {}
set set_counts {0 0}
dict for {key members} $sets {
    set found [lsearch -exact $set_kinds [lsort $members]]
    if {$found < 0} {
        lappend broken "$key ([lsort $members])"
    } else {
        lset set_counts $found [expr {[lindex $set_counts $found] + 1}]
    }
}
puts "spare_cells: [lindex $set_counts 0] flop sets (tie cell, scan flop, AND-OR-invert),\
    [lindex $set_counts 1] gate sets (tie cell, multiplexer, NAND, NOR, inverter)"
puts "spare_cells: [llength $broken] sets that are neither"
if {[llength $broken] > 0} {
    lappend failures "[llength $broken] spare sets are not whole: [lrange $broken 0 4]"
}

# Check every input for a tie-off
# An input is tied off when its net has exactly one driver, the output of a tie cell, and nothing but spares on it.
set checked 0
set loose {}
set used {}
set unplaced {}
foreach inst $spares {
    if {![$inst isPlaced]} {
        lappend unplaced [$inst getName]
    }
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type eq "POWER" || $type eq "GROUND"} {
            continue
        }
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {[string match *_tie [$inst getName]]} {
                continue
            }
            if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
                lappend used "[$inst getName]/[[$iterm getMTerm] getName]"
            }
            continue
        }
        incr checked
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        if {$net eq "NULL"} {
            lappend loose "$pin (open)"
            continue
        }
        set drivers {}
        set others 0
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                lappend drivers $other
            } elseif {![string match spare_* [[$other getInst] getName]]} {
                incr others
            }
        }
        if {[llength [$net getBTerms]] > 0} {
            lappend loose "$pin (on a port)"
        } elseif {[llength $drivers] != 1} {
            lappend loose "$pin ([llength $drivers] drivers on [$net getName])"
        } elseif {![string match sg13g2_tie* [[[[lindex $drivers 0] getInst] getMaster] getName]]} {
            lappend loose "$pin (driven by [[[lindex $drivers 0] getInst] getName])"
        } elseif {$others > 0} {
            lappend loose "$pin ([$net getName] also reaches $others cells that are no spares)"
        }
    }
}
puts "spare_cells: $checked spare inputs, [llength $loose] not tied off"
if {[llength $loose] > 0} {
    lappend failures "[llength $loose] spare inputs are not tied off: [lrange $loose 0 4]"
}
if {[llength $unplaced] > 0} {
    lappend failures "[llength $unplaced] spare cells are not placed: [lrange $unplaced 0 4]"
}
if {[llength $used] > 0} {
    puts "spare_cells: [llength $used] spare outputs drive logic, so those spares are in use: [lrange $used 0 4]"
}

# Locate each group at the centre of its cells
set centres {}
set spread_worst 0.0
set spread_group ""
dict for {group members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    foreach inst $members {
        set box [$inst getBBox]
        set spread [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $x, ([$box yMin] + [$box yMax]) / 2.0 - $y)}]
        if {$spread > $spread_worst} {
            set spread_worst $spread
            set spread_group $group
        }
    }
    lappend centres [list $group $x $y]
}
if {$spread_group ne ""} {
    puts [format "spare_cells: the widest group is spare_%s, a cell %.1f um from its centre" $spread_group \
        [to_um $spread_worst]]
}

# Bin the groups on a grid of the reach
set reach [expr {$reach_um * $dbu}]
set bins [dict create]
foreach centre $centres {
    lassign $centre group x y
    dict lappend bins "[expr {int(floor($x / $reach))}] [expr {int(floor($y / $reach))}]" $centre
}

# Measure each cell's distance to its nearest group
# A group in the 3 x 3 bins around a cell and within the reach is nearer than any group outside them, and a
# cell with none there is measured against every group.
set worst -1.0
set worst_cell ""
set worst_group ""
set far {}
set histogram [dict create]
foreach inst $cells {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set column [expr {int(floor($x / $reach))}]
    set row [expr {int(floor($y / $reach))}]
    set best {}
    set best_group ""
    for {set i -1} {$i <= 1} {incr i} {
        for {set j -1} {$j <= 1} {incr j} {
            set key "[expr {$column + $i}] [expr {$row + $j}]"
            if {![dict exists $bins $key]} {
                continue
            }
            foreach centre [dict get $bins $key] {
                set distance [expr {hypot($x - [lindex $centre 1], $y - [lindex $centre 2])}]
                if {$best eq "" || $distance < $best} {
                    set best $distance
                    set best_group [lindex $centre 0]
                }
            }
        }
    }
    if {$best eq "" || $best > $reach} {
        foreach centre $centres {
            set distance [expr {hypot($x - [lindex $centre 1], $y - [lindex $centre 2])}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set best_group [lindex $centre 0]
            }
        }
    }
    if {$best eq ""} {
        break
    }
    dict incr histogram [expr {min(int([to_um $best] / 25.0), 6)}]
    if {$best > $reach} {
        lappend far [format "%s (%.1f um)" [$inst getName] [to_um $best]]
    }
    if {$best > $worst} {
        set worst $best
        set worst_cell $inst
        set worst_group $best_group
    }
}

# Report the reach
puts "spare_cells: [llength $cells] cells measured, centre to the nearest group's centre"
puts "spare_cells:   distance um   cells"
for {set index 0} {$index <= 6} {incr index} {
    set count [expr {[dict exists $histogram $index] ? [dict get $histogram $index] : 0}]
    set range [expr {$index < 6 ? "[expr {25 * $index}] to [expr {25 * ($index + 1)}]" : "150 and more"}]
    puts [format "spare_cells:   %-13s %6d" $range $count]
}
if {[llength $cells] == 0} {
    lappend failures "no cell to measure"
} elseif {[llength $centres] > 0} {
    set box [$worst_cell getBBox]
    puts [format "spare_cells: farthest cell %s (%s) at (%.2f, %.2f) um, %.1f um from spare_%s (reach %s um)" \
        [$worst_cell getName] [[$worst_cell getMaster] getName] [to_um [$box xMin]] [to_um [$box yMin]] \
        [to_um $worst] $worst_group $reach_um]
}
if {[llength $far] > 0} {
    lappend failures "[llength $far] cells farther than $reach_um um from every spare group: [lrange $far 0 4]"
}

# Close with the verdict
if {[llength $failures] > 0} {
    foreach failure $failures {
        puts "spare_cells: $failure"
    }
    puts "FAIL $label: [join $failures {; }]"
    exit 1
}
puts [format "PASS %s: %d spares (%.2f%%) in %d groups, every input tied off, farthest cell %.1f um from a group" \
    $label $spare_count [expr {100 * $share}] [dict size $groups] [to_um $worst]]
