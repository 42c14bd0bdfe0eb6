# Spare cells

# Spare sets
# Each set holds one tie cell and exactly eight inputs, the kit's fanout limit. The flop set makes a sticky status
# bit (a scan flop, which a metal change can join to a chain, and an AND-OR-invert for its set and hold), the gate
# set a gate on a strobe, an inverted enable and one leg of a read multiplexer.
set ::spare_sets {
    {sg13g2_sdfrbp_1 sg13g2_a21oi_1}
    {sg13g2_mux2_1 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_inv_2}
}

# Return the sets of each group, counted for the level as a whole
# The share is taken of the instances expected at the end of the flow, the count at placement times the growth that
# the tree and the repairs gave the last build. Every group gets at least one set, flop sets first where there is
# room for no more, and the sets are dealt to the groups in rounds with the two kinds spread evenly. Rounding group
# by group gave release 1.1's partition one set a group, 0.61% of its instances.
proc spare_plan {groups instances share growth} {
    set target [expr {$share * $instances * $growth}]
    set flop_size [expr {[llength [lindex $::spare_sets 0]] + 1}]
    set gate_size [expr {[llength [lindex $::spare_sets 1]] + 1}]
    set sets [expr {max($groups, round(2.0 * $target / ($flop_size + $gate_size)))}]
    if {$sets == $groups} {
        set gates [expr {min($groups, max(0, round(($target - $flop_size * $groups) / double($gate_size - $flop_size))))}]
    } else {
        set gates [expr {$sets / 2}]
    }
    set plan [lrepeat $groups {}]
    for {set index 0} {$index < $sets} {incr index} {
        set group [expr {$index % $groups}]
        set step [expr {$index + $index / $groups}]
        set kind [expr {($step + 1) * $gates / $sets > $step * $gates / $sets ? 1 : 0}]
        lset plan $group [concat [lindex $plan $group] $kind]
    }
    return $plan
}

# Return the instances that a level's spares are counted against, physical cells aside
proc spare_base_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            continue
        }
        incr count
    }
    return $count
}

# Keep the repair steps from removing or resizing the spares, flops aside
# A dont_touch cell takes no new connection, so the supplies are joined first. A dont_touch flop stops the clock
# tree builder.
proc keep_spares {spares} {
    connect_supplies
    foreach inst $spares {
        if {![string match *dfrbp* [[$inst getMaster] getName]]} {
            set_dont_touch [get_cells [$inst getName]]
        }
    }
}

# Place spare groups over a grid of tiles and in the gaps that the macros leave
# A tile of at most pitch x pitch keeps every point within 150 um of its centre at a pitch of 200 um. A centre
# over a macro moves to the nearest row, so every row is then sampled every 20 um, and a point farther than
# 140 um from every group gets a group of its own.
proc place_spare_groups {pitch share growth} {
    set block [ord::get_db_block]
    set rows_box [rows_box]
    set columns [expr {int(ceil([to_um [$rows_box dx]] / $pitch))}]
    set rows [expr {int(ceil([to_um [$rows_box dy]] / $pitch))}]
    set tile_x [expr {[$rows_box dx] / $columns}]
    set tile_y [expr {[$rows_box dy] / $rows}]
    set instances [spare_base_count]

    # Find the grid's groups
    set groups {}
    set names {}
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            set x [expr {[$rows_box xMin] + round(($column + 0.5) * $tile_x)}]
            set y [expr {[$rows_box yMin] + round(($row + 0.5) * $tile_y)}]
            lappend groups [nearest_row_point $x $y]
            lappend names "spare_${column}_${row}"
        }
    }

    # Fill the gaps that the macros leave
    set reach [to_dbu 140]
    set step [to_dbu 20]
    set added 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $step} {
            set y [$box yMin]
            set covered 0
            foreach group $groups {
                lassign $group group_x group_y
                if {hypot($x - $group_x, $y - $group_y) <= $reach} {
                    set covered 1
                    break
                }
            }
            if {!$covered} {
                lappend groups [nearest_row_point $x $y]
                lappend names "spare_fill_$added"
                incr added
            }
        }
    }

    # Place the sets
    set plan [spare_plan [llength $groups] $instances $share $growth]
    set spares {}
    foreach group $groups name $names kinds $plan {
        lassign $group x y
        lappend spares {*}[spare_group $name $x $y $kinds]
    }
    keep_spares $spares
    puts "Spares: [llength $spares] cells in [llength $groups] groups against $instances instances, a $columns x $rows\
        grid of [format %.1f [to_um $tile_x]] x [format %.1f [to_um $tile_y]] um tiles and $added more in its gaps"
    return $spares
}

# Create one spare group at a point, its sets side by side
proc spare_group {prefix x y kinds} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set cells {}
    set index 0
    foreach kind $kinds {
        set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] "${prefix}_${index}_tie"]
        set low [odb::dbNet_create $block "${prefix}_${index}_low"]
        [$tie findITerm L_LO] connect $low
        lappend cells $tie
        foreach master_name [lindex $::spare_sets $kind] {
            set inst [odb::dbInst_create $block [$db findMaster $master_name] \
                "${prefix}_${index}_[string range $master_name 7 end]"]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
                    $iterm connect $low
                }
            }
            lappend cells $inst
        }
        incr index
    }
    foreach inst $cells {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set x [expr {$x + [[$inst getMaster] getWidth]}]
    }
    return $cells
}

# Return the point on a row nearest to a point
proc nearest_row_point {x y} {
    set best {}
    set best_distance {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box dx] < [to_dbu 40]} {
            continue
        }
        set row_x [expr {min(max($x, [$box xMin]), [$box xMax] - [to_dbu 40])}]
        set row_y [$box yMin]
        set distance [expr {abs($row_x - $x) + abs($row_y - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best [list $row_x $row_y]
            set best_distance $distance
        }
    }
    return $best
}

# Return the box around every row
proc rows_box {} {
    set rows [[ord::get_db_block] getRows]
    set box [[lindex $rows 0] getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    foreach row $rows {
        set box [$row getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    return [odb::new_Rect $x0 $y0 $x1 $y1]
}

# Take out the capacitor and fill cells within a reach of any of the given cells, and return their number
proc clear_spacers_beside {insts reach_x reach_y} {
    set block [ord::get_db_block]
    set reach_x [expr {round($reach_x * [$block getDbUnitsPerMicron])}]
    set reach_y [expr {round($reach_y * [$block getDbUnitsPerMicron])}]
    set boxes {}
    foreach inst $insts {
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $reach_x}] [expr {[$box yMin] - $reach_y}] \
            [expr {[$box xMax] + $reach_x}] [expr {[$box yMax] + $reach_y}]]
    }
    set removed 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
            continue
        }
        set box [$inst getBBox]
        foreach area $boxes {
            lassign $area x_low y_low x_high y_high
            if {[$box xMax] > $x_low && [$box xMin] < $x_high && [$box yMax] > $y_low && [$box yMin] < $y_high} {
                odb::dbInst_destroy $inst
                incr removed
                break
            }
        }
    }
    return $removed
}
