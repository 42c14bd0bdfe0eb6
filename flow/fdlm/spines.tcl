# Top supply spines

set block [ord::get_db_block]
set die [$block getDieArea]
set top_layer [[[ord::get_db] getTech] findLayer TopMetal1]
set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [find_macros]]
set width $::env(SPINE_WIDTH)
set offset [expr {($width + $::env(SPINE_SPACING)) / 2.0}]
set centre_vdd [expr {$::env(SPINE_Y) + $offset}]
set centre_vss [expr {$::env(SPINE_Y) - $offset}]

# Check that the partitions' spines lie on the top's spine line
foreach inst $partitions {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ne "VDD"} {
            continue
        }
        foreach geometry [$iterm getGeometries] {
            set box [lindex $geometry 1]
            set centre [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
            if {abs($centre - $centre_vdd) > 0.01} {
                utl::error FLW 993 "[$inst getName] has its VDD spine at y = $centre um, the top's at $centre_vdd um"
            }
        }
    }
}

# Straps that replace a TopMetal1 plate from low to high across, or an empty list where no legal split exists
# Slt.c.TM1 allows no TopMetal1 wider than 30 um without a slit, and TM1.b asks 1.64 um of space. The plate is cut
# into at most $limit wide straps with gaps of $gap; a gap may not cross $forbidden, the ranges across of the net's
# other shapes that run along the plate and of vias that land on it alone, and a strap together with the forbidden
# ranges that it touches stays within $limit. The search is eco/fdlm_metal.py's, which cut release 1.0.1's plates.
proc fdlm_gap_free {start gap forbidden} {
    foreach range $forbidden {
        lassign $range low high
        if {$start + $gap > $low && $start < $high} {
            return 0
        }
    }
    return 1
}

proc fdlm_strap_reach {low high forbidden} {
    foreach range $forbidden {
        lassign $range other_low other_high
        if {$other_low < $high && $other_high > $low} {
            set low [expr {min($low, $other_low)}]
            set high [expr {max($high, $other_high)}]
        }
    }
    return [list $low $high]
}

proc fdlm_plate_straps {low high forbidden limit gap minimum grid} {
    set count [expr {int(ceil(double($high - $low + $gap) / ($limit + $gap)))}]
    set pieces {}
    set position $low
    for {set index 0} {$index < $count - 1} {incr index} {
        set target [expr {$position + ($high - $position - ($count - 1 - $index) * $gap) / ($count - $index)}]
        set candidates [list $target [expr {$position + $limit}]]
        foreach range $forbidden {
            lappend candidates [expr {[lindex $range 0] - $gap}] [lindex $range 1]
        }
        set best ""
        foreach start [lsort -integer -unique $candidates] {
            set start [expr {($start / $grid) * $grid}]
            if {$start - $position < $minimum || $high - ($start + $gap) < $minimum || ![fdlm_gap_free $start $gap $forbidden]} {
                continue
            }
            lassign [fdlm_strap_reach $position $start $forbidden] reach_low reach_high
            if {$reach_high - $reach_low > $limit} {
                continue
            }
            if {$best eq "" || abs($start - $target) < abs($best - $target)} {
                set best $start
            }
        }
        if {$best eq ""} {
            return {}
        }
        lappend pieces [list $position $best]
        set position [expr {$best + $gap}]
    }
    lappend pieces [list $position $high]
    foreach piece $pieces {
        lassign [fdlm_strap_reach {*}$piece $forbidden] reach_low reach_high
        if {$reach_high - $reach_low > $limit} {
            return {}
        }
    }
    return $pieces
}

# Collect the strip's TopMetal1 straps of each rail
set straps [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $top_layer && [$box getDY] > [$box getDX]} {
                dict lappend straps $net_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
set vdd_ends [lsort -integer [lmap strap [dict get $straps VDD] {lindex $strap 3}]]
set vss_ends [lsort -integer [lmap strap [dict get $straps VSS] {lindex $strap 1}]]

# Put the strip spines beyond the ends of the straps, VDD above the strip's rows and VSS in the die margin below them
# The grid's VDD straps end at the top VDD rail and its VSS straps at the bottom VSS rail, so each strip spine
# overlaps its own rail's straps by 0.5 um and crosses none of the other rail's grid straps. Both spines are as wide
# as 2 um of clearance from the partitions and from the die's south edge allow.
set vdd_base [expr {[to_um [lindex $vdd_ends end]] - 0.5}]
set vss_base [expr {[to_um [lindex $vss_ends 0]] + 0.5}]
set partition_bottom [to_um [[[lindex $partitions 0] getBBox] yMin]]
set strip_width [expr {floor(50.0 * min($partition_bottom - 2.0 - $vdd_base, $vss_base - 2.0 - [to_um [$die yMin]])) / 50.0}]
if {$strip_width < $width} {
    utl::error FLW 995 "no room for strip spines of $width um between y = [to_um [$die yMin]] and $vss_base um and between $vdd_base and $partition_bottom um"
}
set strip_vdd [expr {$vdd_base + $strip_width / 2.0}]
set strip_vss [expr {$vss_base - $strip_width / 2.0}]
puts [format "Spines: strip spines %.2f um wide at y = %.2f um (VDD) and %.2f um (VSS)" $strip_width $strip_vdd $strip_vss]

# Widen the channel straps and carry them from their rail's strip spine to its centre spine
# The VSS strap keeps 2 um from the western partition and the VDD strap 2 um from the eastern one. They part
# 1.5 um east of the gap in the grid's pair, which keeps the VSS strap 2.5 um from the pair's VDD strap where it
# runs on over the strip. Where the VDD strap crosses the VSS centre spine it narrows to keep 7 um from the
# eastern partition, because the spine's Metal5 bridge reaches 6 um beyond it.
# Straps on Metal1 to Metal5 run under both, between the bands of the strip spines and the centre spines, and
# nearly double their conductance. No signal uses the channels above the strip.
# Over the strip's cells the VSS strap widens west to 2 um short of the next VDD strap of the strip grid. That part
# is drawn as straps of at most 28 um with gaps of 2 um (Slt.c.TM1), and each gap is bridged by a TopMetal1 box of
# 5 um every 30 um along it, which keeps the western straps joined to the channel strap: release 1.0.2's metal-only
# ECO cut the same plates with open gaps, and the top's VSS drop rose from 0.605% to 0.657% (runs/25-release-1.0.2.rst).
# A bridge of 5 um leaves no 30 um square of metal across a gap, and vanishes in the rule's first 3 um of sizing.
set stack_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set stack_low [to_dbu [expr {$strip_vdd + $strip_width / 2.0 + 1.0}]]
set stack_high [to_dbu [expr {$centre_vss - $width / 2.0 - 2.0}]]
set strip_top [to_dbu [expr {$strip_vdd - $strip_width / 2.0}]]
set strip_bottom [to_dbu [expr {$strip_vss - $strip_width / 2.0}]]
for {set index 1} {$index < [llength $partitions]} {incr index} {
    set left [[[lindex $partitions [expr {$index - 1}]] getBBox] xMax]
    set right [[[lindex $partitions $index] getBBox] xMin]
    set found [dict create]
    foreach net_name {VDD VSS} {
        foreach strap [dict get $straps $net_name] {
            if {[lindex $strap 0] >= $left && [lindex $strap 2] <= $right} {
                dict set found $net_name $strap
            }
        }
    }
    if {[dict size $found] != 2 || [lindex [dict get $found VSS] 2] >= [lindex [dict get $found VDD] 0]} {
        utl::error FLW 996 "the channel at x = [to_um $left] um holds no VSS and VDD strap pair, west to east"
    }
    set gap [expr {([lindex [dict get $found VSS] 2] + [lindex [dict get $found VDD] 0]) / 2}]
    set vss_low [expr {$left + [to_dbu 2.0]}]
    set vss_high [expr {$gap + [to_dbu 0.5]}]
    set vdd_low [expr {$gap + [to_dbu 2.5]}]
    set vdd_high [expr {$right - [to_dbu 2.0]}]
    set west [expr {$left - [to_dbu 100.0]}]
    foreach strap [dict get $straps VDD] {
        if {[lindex $strap 2] < $vss_low} {
            set west [expr {max($west, [lindex $strap 2] + [to_dbu 2.0])}]
        }
    }
    set plate_top [expr {$strip_top - [to_dbu 2.0]}]
    set forbidden [list [list $vss_low $vss_high]]
    foreach strap [dict get $straps VSS] {
        lassign $strap x1 y1 x2 y2
        if {$x1 < $vss_high && $x2 > $west && min($y2, $plate_top) - max($y1, $strip_bottom) > [to_dbu 28.0]} {
            lappend forbidden [list $x1 $x2]
        }
    }
    foreach swire [[$block findNet VSS] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] || [$box xMin] >= $vss_high || [$box xMax] <= $west || [$box yMin] >= $plate_top
                || [$box yMax] <= $strip_bottom} {
                continue
            }
            set covered 0
            foreach range $forbidden {
                if {[$box xMin] >= [lindex $range 0] && [$box xMax] <= [lindex $range 1]} {
                    set covered 1
                }
            }
            if {!$covered} {
                lappend forbidden [list [expr {[$box xMin] - [to_dbu 1.0]}] [expr {[$box xMax] + [to_dbu 1.0]}]]
            }
        }
    }
    set pieces [fdlm_plate_straps $west $vss_high $forbidden [to_dbu 28.0] [to_dbu 2.0] [to_dbu 5.0] [to_dbu 0.005]]
    if {[llength $pieces] == 0} {
        utl::error FLW 997 "the VSS strap over the strip at x = [to_um $west] to [to_um $vss_high] um has no split into straps of 28 um"
    }
    set boxes [list \
        VSS [list $vss_low $strip_bottom $vss_high [to_dbu [expr {$centre_vss + $width / 2.0}]]] \
        VDD [list $vdd_low $strip_top $vdd_high $stack_high] \
        VDD [list $vdd_low $strip_top [expr {$right - [to_dbu 7.0]}] [to_dbu [expr {$centre_vdd + $width / 2.0}]]]]
    set bridges 0
    foreach piece $pieces {
        lappend boxes VSS [list [lindex $piece 0] $strip_bottom [lindex $piece 1] $plate_top]
    }
    for {set piece_index 1} {$piece_index < [llength $pieces]} {incr piece_index} {
        set gap_low [lindex $pieces [expr {$piece_index - 1}] 1]
        set gap_high [lindex $pieces $piece_index 0]
        for {set y [expr {$strip_vss + $strip_width / 2.0 + 10.0}]} {[to_dbu [expr {$y + 5.0}]] <= $plate_top - [to_dbu 5.0]} \
            {set y [expr {$y + 30.0}]} {
            lappend boxes VSS [list $gap_low [to_dbu $y] $gap_high [to_dbu [expr {$y + 5.0}]]]
            incr bridges
        }
    }
    puts [format "Spines: VSS over the strip at x = %.2f to %.2f um in %d straps (%s um), %d bridges" [to_um $west] \
        [to_um $vss_high] [llength $pieces] [join [lmap piece $pieces {format %.2f [to_um [expr {[lindex $piece 1] - [lindex $piece 0]}]]}] ", "] $bridges]
    foreach {net_name box} $boxes {
        set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
        odb::dbSBox_create $swire $top_layer {*}$box STRIPE
    }
    set cuts 0
    foreach net_name {VSS VDD} x_low [list $vss_low $vdd_low] x_high [list $vss_high $vdd_high] {
        incr cuts [build_strap_stack [$block findNet $net_name] $stack_layers $x_low $stack_low $x_high $stack_high 10.0]
    }
    puts [format "Spines: channel at x = %.2f um, VSS strap %.2f um (%.2f um over the strip) and VDD strap %.2f um wide" \
        [to_um $left] [to_um [expr {$vss_high - $vss_low}]] [to_um [expr {$vss_high - $west}]] [to_um [expr {$vdd_high - $vdd_low}]]]
    puts [format "Spines: channel at x = %.2f um, Metal1 to Metal5 under both from y = %.2f to %.2f um, %d cuts" \
        [to_um $left] [to_um $stack_low] [to_um $stack_high] $cuts]
}

# Build the strip spines along the whole die, as supply pins of the top
build_spines [to_um [$die xMin]] [to_um [$die xMax]] [expr {($strip_vdd + $strip_vss) / 2.0}] $strip_width \
    [expr {$strip_vdd - $strip_vss - $strip_width}] 1

# Carry the centre spines across the margins and channels, abutting the partitions' own spines, as supply pins
set edges [list [$die xMin]]
foreach inst $partitions {
    lappend edges [[$inst getBBox] xMin] [[$inst getBBox] xMax]
}
lappend edges [$die xMax]
foreach {x_min x_max} $edges {
    build_spines [to_um $x_min] [to_um $x_max] $::env(SPINE_Y) $width $::env(SPINE_SPACING) 1
}

# Land each supply tap, where a chip TopMetal2 strap crosses its rail's centre spine, on TopMetal1 pads of the top
# The taps fall over the partitions, whose spines are their own pins and are cut wherever a strap of the other rail
# crosses them. Under each chip strap's corridor, less 2 um on either side, the top draws its own TopMetal1 over the
# rail's spine pins: the chip's vias land there, and the top's drop analysis is fed at the largest such pad.
set reach [expr {$::env(CHIP_STRAP_CORRIDOR) / 2.0 - 2.0}]
foreach {net_name taps centre} [list VDD $::env(TAPS_VDD) $centre_vdd VSS $::env(TAPS_VSS) $centre_vss] {
    set net [$block findNet $net_name]
    set swire [odb::dbSWire_create $net ROUTED]
    set y_low [to_dbu [expr {$centre - $width / 2.0}]]
    set y_high [to_dbu [expr {$centre + $width / 2.0}]]
    set feeds {}
    foreach x $taps {
        set corridor_low [to_dbu [expr {$x - $reach}]]
        set corridor_high [to_dbu [expr {$x + $reach}]]
        set best {}
        foreach inst $partitions {
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getName] ne $net_name} {
                    continue
                }
                foreach geometry [$iterm getGeometries] {
                    lassign $geometry layer box
                    if {[$layer getName] ne "TopMetal1" || [$box yMin] > $y_low || [$box yMax] < $y_high} {
                        continue
                    }
                    set x_low [expr {max([$box xMin], $corridor_low)}]
                    set x_high [expr {min([$box xMax], $corridor_high)}]
                    if {$x_high - $x_low < [to_dbu 2.0]} {
                        continue
                    }
                    odb::dbSBox_create $swire $top_layer $x_low $y_low $x_high $y_high STRIPE
                    if {$best eq "" || $x_high - $x_low > [lindex $best 1] - [lindex $best 0]} {
                        set best [list $x_low $x_high]
                    }
                }
            }
        }
        if {$best eq ""} {
            utl::error FLW 994 "the $net_name tap at x = $x um has no $net_name spine pin of a partition within $reach um"
        }
        lappend feeds [format %.2f [to_um [expr {([lindex $best 0] + [lindex $best 1]) / 2}]]]
    }
    puts "Taps: $net_name straps at x = $taps um land on pads fed at x = $feeds um, y = [format %.2f $centre] um"
}

# Check every supply net of the grid
foreach net {VDD VSS} {
    check_power_grid -net $net
}
