# Capacitors and fill cells for the free sites of every row

# Fill each free run of whole sites, widest cell first, with cells named prefix_ROW_SITE
# The antenna rounds after routing refill the sites that they cleared with this in place of filler_placement: on
# run 22's partition, filler_placement looped in the first round twice (25 minutes each, then stopped), the second
# time checking the name ANTENNA1_FILLER_155_388 of its own pass again and again, at a site that held a one-site
# fill cell before the repair. Runs are taken between the
# cells' outlines and rounded inward to the site grid, and the routine reports each cell that stands off the grid.
proc fdlm_fill_gaps {prefix masters} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set cells {}
    foreach name $masters {
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            utl::error FLW 950 "no master $name to fill with"
        }
        lappend cells [list [$master getWidth] $master]
    }
    set cells [lsort -integer -decreasing -index 0 $cells]

    # Rows by their lower edge, and each instance under every row that its outline crosses
    set rows [dict create]
    set west {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] $row
        lappend west [$box xMin]
    }
    # Sites are counted from the westmost row, so that the segments of a row cut by a macro give distinct names
    set west [tcl::mathfunc::min {*}$west]
    set edges [lsort -integer [dict keys $rows]]
    set height [expr {[[[lindex [dict get $rows [lindex $edges 0]] 0] getBBox] dy]}]
    set base [lindex $edges 0]
    set spans [dict create]
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        set first [expr {max(0, ([$box yMin] - $base) / $height)}]
        set last [expr {([$box yMax] - 1 - $base) / $height}]
        for {set index $first} {$index <= $last} {incr index} {
            dict lappend spans [expr {$base + $index * $height}] [list [$box xMin] [$box xMax]]
        }
    }

    set placed 0
    set off_grid 0
    foreach edge $edges {
        set taken [expr {[dict exists $spans $edge] ? [lsort -integer -index 0 [dict get $spans $edge]] : {}}]
        foreach row [dict get $rows $edge] {
            set site [[$row getSite] getWidth]
            lassign [$row getOrigin] origin_x origin_y
            set box [$row getBBox]
            set row_end [$box xMax]
            set index [expr {($origin_y - $base) / $height}]
            set cursor $origin_x
            foreach span [concat $taken [list [list $row_end $row_end]]] {
                lassign $span low high
                if {$high <= $origin_x || $low > $row_end} {
                    continue
                }
                if {($low - $origin_x) % $site != 0 && $low < $row_end} {
                    incr off_grid
                }
                set low [expr {min($low, $row_end)}]
                if {$low > $cursor} {
                    set start [expr {($cursor - $origin_x + $site - 1) / $site}]
                    set end [expr {($low - $origin_x) / $site}]
                    set k $start
                    while {$k < $end} {
                        set free [expr {($end - $k) * $site}]
                        set chosen NULL
                        foreach item $cells {
                            if {[lindex $item 0] <= $free} {
                                set chosen [lindex $item 1]
                                break
                            }
                        }
                        if {$chosen eq "NULL"} {
                            break
                        }
                        set name ${prefix}${index}_[expr {($origin_x - $west) / $site + $k}]
                        set inst [odb::dbInst_create $block $chosen $name]
                        if {$inst eq "NULL"} {
                            utl::error FLW 951 "the name $name is taken"
                        }
                        $inst setOrient [$row getOrient]
                        $inst setLocation [expr {$origin_x + $k * $site}] $origin_y
                        $inst setPlacementStatus PLACED
                        set k [expr {$k + [$chosen getWidth] / $site}]
                        incr placed
                    }
                }
                set cursor [expr {max($cursor, $high)}]
            }
        }
    }
    puts "Fill: $placed capacitor and fill cells placed with prefix $prefix, $off_grid cell edges off the site grid"
    return $placed
}
