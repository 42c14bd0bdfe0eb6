# Supply grid

# Join every supply pin, the memories' included, to VDD or VSS
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VDD -pin_pattern {^VDD!$}
    add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    add_global_connection -net VSS -pin_pattern {^VSS!$}
    global_connect
}

# Build the VDD and VSS spines on TopMetal1 along a horizontal line, from x_min to x_max
# Both spines and the vertical straps of both rails are on TopMetal1, so each spine is cut where a strap of
# the other rail crosses it and is joined under that strap by a Metal5 bridge with via arrays at both ends.
# The Metal5 straps of the grid keep clear of the spine band. The strap's own via stacks down to the cell rails
# pass through the bridge's layer, so the bridge is split into strips that leave room around each stack.
# With pins set, every spine segment is also a pin of its net.
proc build_spines {x_min x_max centre width spacing pins} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set top_layer [$tech findLayer TopMetal1]
    set bridge_layer [$tech findLayer Metal5]
    set offset [expr {($width + $spacing) / 2.0}]
    set gap 2.0
    set landing 4.0

    foreach {net_name other_name side} {VDD VSS 1 VSS VDD -1} {
        set net [$block findNet $net_name]
        set other [$block findNet $other_name]
        set y_low [to_dbu [expr {$centre + $side * $offset - $width / 2.0}]]
        set y_high [to_dbu [expr {$centre + $side * $offset + $width / 2.0}]]

        # Find the other rail's straps that cross this spine
        set crossings {}
        foreach swire [$other getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $top_layer || [$box getDY] <= [$box getDX]} {
                    continue
                }
                if {[$box yMin] < $y_high && [$box yMax] > $y_low
                    && [$box xMax] > [to_dbu $x_min] && [$box xMin] < [to_dbu $x_max]} {
                    lappend crossings [list [$box xMin] [$box xMax]]
                }
            }
        }
        set crossings [lsort -integer -index 0 -unique $crossings]

        # Draw the spine segments between crossings
        set swire [odb::dbSWire_create $net ROUTED]
        set bterm [supply_bterm $net $pins]
        set start [to_dbu $x_min]
        foreach crossing $crossings {
            lassign $crossing strap_low strap_high
            set cut_low [expr {$strap_low - [to_dbu $gap]}]
            set cut_high [expr {$strap_high + [to_dbu $gap]}]
            spine_segment $swire $bterm $top_layer $start $y_low $cut_low $y_high

            # Bridge the cut on Metal5 in strips between the other rail's via stacks
            set bridge_low [expr {$cut_low - [to_dbu $landing]}]
            set bridge_high [expr {$cut_high + [to_dbu $landing]}]
            foreach strip [bridge_strips $other $bridge_low $y_low $bridge_high $y_high] {
                lassign $strip strip_low strip_high
                odb::dbSBox_create $swire $bridge_layer $bridge_low $strip_low $bridge_high $strip_high STRIPE
                via_array $swire $bridge_low $strip_low $cut_low $strip_high
                via_array $swire $cut_high $strip_low $bridge_high $strip_high
            }
            set start $cut_high
        }
        spine_segment $swire $bterm $top_layer $start $y_low [to_dbu $x_max] $y_high
        puts [format "Spines: %s on TopMetal1 at y = %.2f um, %d bridges on Metal5" \
            $net_name [to_um [expr {($y_low + $y_high) / 2}]] [llength $crossings]]
    }
}

# Return the supply port of a net, created if missing, or nothing without pins
proc supply_bterm {net pins} {
    if {!$pins} {
        return {}
    }
    set bterm [[ord::get_db_block] findBTerm [$net getName]]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net [$net getName]]
        $bterm setSigType [$net getSigType]
        $bterm setIoType INOUT
        $bterm setSpecial
    }
    return $bterm
}

# Draw one spine segment, as a pin too when the spine has a port
proc spine_segment {swire bterm layer x_low y_low x_high y_high} {
    if {$x_high <= $x_low} {
        return
    }
    odb::dbSBox_create $swire $layer $x_low $y_low $x_high $y_high STRIPE
    if {$bterm ne ""} {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer $x_low $y_low $x_high $y_high
        $bpin setPlacementStatus FIRM
    }
}

# Fill a rectangle with a TopVia1 array between Metal5 and TopMetal1
proc via_array {swire x_low y_low x_high y_high} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set cut [to_dbu 0.42]
    set cut_spacing [to_dbu 0.42]
    set bottom_enclosure [to_dbu 0.1]
    set top_enclosure [to_dbu 0.61]
    set enclosure [expr {max($bottom_enclosure, $top_enclosure)}]
    set columns [expr {($x_high - $x_low - 2 * $enclosure + $cut_spacing) / ($cut + $cut_spacing)}]
    set rows [expr {($y_high - $y_low - 2 * $enclosure + $cut_spacing) / ($cut + $cut_spacing)}]
    set name [format "spine_via_%dx%d" $columns $rows]

    # Share one via definition for every array of the same size
    set via [$block findVia $name]
    if {$via eq "NULL"} {
        set params [odb::dbViaParams]
        $params setBottomLayer [$tech findLayer Metal5]
        $params setCutLayer [$tech findLayer TopVia1]
        $params setTopLayer [$tech findLayer TopMetal1]
        $params setXCutSize $cut
        $params setYCutSize $cut
        $params setXCutSpacing $cut_spacing
        $params setYCutSpacing $cut_spacing
        $params setXBottomEnclosure $bottom_enclosure
        $params setYBottomEnclosure $bottom_enclosure
        $params setXTopEnclosure $top_enclosure
        $params setYTopEnclosure $top_enclosure
        $params setNumCutCols $columns
        $params setNumCutRows $rows
        set via [odb::dbVia_create $block $name]
        $via setViaParams $params
    }
    odb::dbSBox_create $swire $via [expr {($x_low + $x_high) / 2}] [expr {($y_low + $y_high) / 2}] STRIPE
}

# Return the horizontal strips of a rectangle that keep Metal5 spacing from a net's vias inside it
# A strip too low for a via array is dropped.
proc bridge_strips {net x_low y_low x_high y_high} {
    set clearance [to_dbu 0.6]
    set blocked {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] && [$box xMin] < $x_high && [$box xMax] > $x_low
                && [$box yMin] < $y_high && [$box yMax] > $y_low} {
                lappend blocked [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
            }
        }
    }
    set strips {}
    set bottom $y_low
    foreach interval [lsort -integer -index 0 $blocked] {
        lassign $interval block_low block_high
        if {$block_low > $bottom} {
            lappend strips [list $bottom $block_low]
        }
        set bottom [expr {max($bottom, $block_high)}]
    }
    if {$bottom < $y_high} {
        lappend strips [list $bottom $y_high]
    }
    set usable {}
    foreach strip $strips {
        if {[lindex $strip 1] - [lindex $strip 0] >= [to_dbu 1.7]} {
            lappend usable $strip
        }
    }
    if {[llength $usable] == 0} {
        utl::error FLW 940 "no room for a Metal5 bridge between [$net getName] vias at x = [to_um $x_low] um"
    }
    return $usable
}

# Cross the standard-cell rows with Metal5 straps of both rails
# pdngen cannot draw these: a strap parallel to the cell rails covers a rail of the other net along its whole
# length, which then finds no via stack to TopMetal1 (PDN-0178, then PDN-0179). Here each strap is centred on a
# rail of its own net, so the other net's stacks one row away stay clear, and the strap joins the TopMetal1 straps
# of its rail through the stacks that pdngen builds there. Via arrays of its own on those stacks put cuts on
# another grid over pdngen's, which broke TopVia1's width rule (TV1.a) 1,063 times in run 16. VDD and VSS alternate every
# half pitch, which must be an odd number of rows. The straps stop short of the memories and of the spine band.
proc build_cell_straps {width pitch spine_centre spine_reach clearance} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set layer [$tech findLayer Metal5]
    set top_layer [$tech findLayer TopMetal1]
    set core [$block getCoreArea]
    set row [lindex [$block getRows] 0]
    set row_height [[$row getSite] getHeight]
    set half [to_dbu [expr {$pitch / 2.0}]]
    if {$half % $row_height != 0 || ($half / $row_height) % 2 != 1} {
        utl::error FLW 945 "Metal5 strap half pitch [to_um $half] um is no odd number of rows"
    }

    # Find the lowest rail of each net
    set rails [dict create]
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "Metal1" && [$box getDX] > [$box getDY]} {
                    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
                    if {![dict exists $rails $net_name] || $centre < [dict get $rails $net_name]} {
                        dict set rails $net_name $centre
                    }
                }
            }
        }
    }
    if {[dict size $rails] != 2} {
        utl::error FLW 946 "no Metal1 rails of both nets found"
    }

    # Keep the straps off the memories, with their grids' halo, and off the spine band
    set keepouts {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend keepouts [list [expr {[$box xMin] - [to_dbu $clearance]}] [expr {[$box yMin] - [to_dbu $clearance]}] \
                [expr {[$box xMax] + [to_dbu $clearance]}] [expr {[$box yMax] + [to_dbu $clearance]}]]
        }
    }
    set spine_low [to_dbu [expr {$spine_centre - $spine_reach - $clearance - $width / 2.0}]]
    set spine_high [to_dbu [expr {$spine_centre + $spine_reach + $clearance + $width / 2.0}]]

    set drawn 0
    set joints 0
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        set swire [odb::dbSWire_create $net ROUTED]

        # Collect this net's TopMetal1 straps
        set straps {}
        foreach other [$net getSWires] {
            foreach box [$other getWires] {
                if {![$box isVia] && [$box getTechLayer] eq $top_layer && [$box getDY] > [$box getDX]} {
                    lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
                }
            }
        }

        # Step by whole pitches from the lowest VDD rail, VSS half a pitch away
        set first [dict get $rails VDD]
        if {$net_name eq "VSS"} {
            set first [expr {$first + $half}]
            while {$first - 2 * $half - [to_dbu $width] / 2 >= [$core yMin]} {
                set first [expr {$first - 2 * $half}]
            }
        }
        for {set centre $first} {$centre < [$core yMax]} {incr centre [expr {2 * $half}]} {
            set y_low [expr {$centre - [to_dbu $width] / 2}]
            set y_high [expr {$y_low + [to_dbu $width]}]
            if {$y_low < [$core yMin] || $y_high > [$core yMax] || ($y_high > $spine_low && $y_low < $spine_high)} {
                continue
            }

            # Split the strap around every memory in its way
            set spans [list [list [$core xMin] [$core xMax]]]
            foreach keepout $keepouts {
                lassign $keepout k_x_low k_y_low k_x_high k_y_high
                if {$y_high <= $k_y_low || $y_low >= $k_y_high} {
                    continue
                }
                set cut {}
                foreach span $spans {
                    lassign $span s_low s_high
                    if {$s_high <= $k_x_low || $s_low >= $k_x_high} {
                        lappend cut $span
                        continue
                    }
                    if {$s_low < $k_x_low} {
                        lappend cut [list $s_low $k_x_low]
                    }
                    if {$s_high > $k_x_high} {
                        lappend cut [list $k_x_high $s_high]
                    }
                }
                set spans $cut
            }

            # Draw each span and join it to the TopMetal1 straps it crosses
            foreach span $spans {
                lassign $span s_low s_high
                set crossed {}
                foreach strap $straps {
                    lassign $strap t_x_low t_x_high t_y_low t_y_high
                    if {$t_x_low >= $s_low && $t_x_high <= $s_high && $t_y_low <= $y_low && $t_y_high >= $y_high} {
                        lappend crossed $strap
                    }
                }
                if {[llength $crossed] == 0} {
                    continue
                }
                odb::dbSBox_create $swire $layer $s_low $y_low $s_high $y_high STRIPE
                incr drawn
                incr joints [llength $crossed]
            }
        }
    }
    puts "Cell straps: $drawn Metal5 straps of [format %.2f $width] um, joined at $joints TopMetal1 straps"
}

# Fill a rectangle with an array of cuts on one cut layer
# Vias one to four need 0.29 um between cuts that have three neighbours, so every array of them keeps it.
proc cut_array {swire cut_name x_low y_low x_high y_high} {
    set block [ord::get_db_block]
    set cut_layer [[[ord::get_db] getTech] findLayer $cut_name]
    if {$cut_name eq "TopVia1"} {
        lassign [list 0.42 0.42 0.1 0.61] cut spacing bottom_enclosure top_enclosure
    } else {
        lassign [list 0.19 0.29 0.05 0.05] cut spacing bottom_enclosure top_enclosure
    }
    set cut [to_dbu $cut]
    set spacing [to_dbu $spacing]
    set bottom_enclosure [to_dbu $bottom_enclosure]
    set top_enclosure [to_dbu $top_enclosure]
    set enclosure [expr {max($bottom_enclosure, $top_enclosure)}]
    set columns [expr {($x_high - $x_low - 2 * $enclosure + $spacing) / ($cut + $spacing)}]
    set rows [expr {($y_high - $y_low - 2 * $enclosure + $spacing) / ($cut + $spacing)}]
    if {$columns < 1 || $rows < 1} {
        utl::error FLW 941 "no room for a $cut_name array at x = [to_um $x_low] um, y = [to_um $y_low] um"
    }
    set name [format "stack_%s_%dx%d" [string tolower $cut_name] $columns $rows]

    # Share one via definition for every array of the same size
    set via [$block findVia $name]
    if {$via eq "NULL"} {
        set params [odb::dbViaParams]
        $params setBottomLayer [$cut_layer getLowerLayer]
        $params setCutLayer $cut_layer
        $params setTopLayer [$cut_layer getUpperLayer]
        $params setXCutSize $cut
        $params setYCutSize $cut
        $params setXCutSpacing $spacing
        $params setYCutSpacing $spacing
        $params setXBottomEnclosure $bottom_enclosure
        $params setYBottomEnclosure $bottom_enclosure
        $params setXTopEnclosure $top_enclosure
        $params setYTopEnclosure $top_enclosure
        $params setNumCutCols $columns
        $params setNumCutRows $rows
        set via [odb::dbVia_create $block $name]
        $via setViaParams $params
    }
    odb::dbSBox_create $swire $via [expr {($x_low + $x_high) / 2}] [expr {($y_low + $y_high) / 2}] STRIPE
    return [expr {$columns * $rows}]
}

# Lay a strap of the same outline on each of the given layers under a TopMetal1 strap
# Each end is joined up to TopMetal1 by a stack of cut arrays over the given landing length. The layers run
# parallel to the TopMetal1 strap and carry their share of its current.
proc build_strap_stack {net layers x_low y_low x_high y_high landing} {
    set tech [[ord::get_db] getTech]
    set swire [odb::dbSWire_create $net ROUTED]
    set landing [to_dbu $landing]
    set cuts 0
    foreach layer_name $layers {
        set layer [$tech findLayer $layer_name]
        odb::dbSBox_create $swire $layer $x_low $y_low $x_high $y_high STRIPE

        # Join this layer to the next one up at both ends
        set cut_layer [$layer getUpperLayer]
        foreach {end_low end_high} [list $y_low [expr {$y_low + $landing}] [expr {$y_high - $landing}] $y_high] {
            incr cuts [cut_array $swire [$cut_layer getName] $x_low $end_low $x_high $end_high]
        }
    }
    return $cuts
}
