# Spare cells

# Place one spare group at the centre of every tile of a grid over the rows, with every input tied low
# A tile of at most pitch x pitch keeps every point within 150 um of its centre at a pitch of 200 um. A centre
# over a macro moves to the nearest row, so every row is then sampled every 20 um, and a point farther than
# 140 um from every group gets a group of its own. Each group repeats a set of four cells and a tie cell, whose
# eight loads are the kit's fanout limit, until the spares make up the share of the instances. The flop stays
# free of dont_touch, which would stop the clock tree builder.
proc place_spare_groups {pitch share} {
    set block [ord::get_db_block]
    set rows_box [rows_box]
    set columns [expr {int(ceil([to_um [$rows_box dx]] / $pitch))}]
    set rows [expr {int(ceil([to_um [$rows_box dy]] / $pitch))}]
    set tile_x [expr {[$rows_box dx] / $columns}]
    set tile_y [expr {[$rows_box dy] / $rows}]
    set kinds {sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_inv_2 sg13g2_dfrbp_1}
    set sets [expr {max(1, round($share * [llength [$block getInsts]] / ($columns * $rows * ([llength $kinds] + 1.0))))}]

    # Place the grid's groups
    set spares {}
    set groups {}
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            set x [expr {[$rows_box xMin] + round(($column + 0.5) * $tile_x)}]
            set y [expr {[$rows_box yMin] + round(($row + 0.5) * $tile_y)}]
            lassign [nearest_row_point $x $y] x y
            lappend groups [list $x $y]
            lappend spares {*}[spare_group "spare_${column}_${row}" $x $y $sets $kinds]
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
                lassign [nearest_row_point $x $y] group_x group_y
                lappend groups [list $group_x $group_y]
                lappend spares {*}[spare_group "spare_fill_$added" $group_x $group_y $sets $kinds]
                incr added
            }
        }
    }

    # Join the spares to the supplies, then keep the repair steps from removing or resizing them, flops aside
    # A dont_touch cell takes no new connection, which is why the supplies come first.
    connect_supplies
    foreach inst $spares {
        if {![string match *dfrbp* [[$inst getMaster] getName]]} {
            set_dont_touch [get_cells [$inst getName]]
        }
    }
    puts "Spares: [llength $spares] cells in [llength $groups] groups, a $columns x $rows grid of\
        [format %.1f [to_um $tile_x]] x [format %.1f [to_um $tile_y]] um tiles and $added more in its gaps"
    return $spares
}

# Create one spare group at a point, its sets side by side
proc spare_group {prefix x y sets kinds} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set cells {}
    for {set index 0} {$index < $sets} {incr index} {
        set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] "${prefix}_${index}_tie"]
        set low [odb::dbNet_create $block "${prefix}_${index}_low"]
        [$tie findITerm L_LO] connect $low
        lappend cells $tie
        foreach master_name $kinds {
            set inst [odb::dbInst_create $block [$db findMaster $master_name] \
                "${prefix}_${index}_[string range $master_name 7 end]"]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
                    $iterm connect $low
                }
            }
            lappend cells $inst
        }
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
