# Top metal fill on TopMetal2

# Check that the partitions stand where their own TopMetal2 fill expects them
# Each partition fills TopMetal2 clear of the strap corridors at the four places that flow/fdlm_part/fill.tcl
# derives from the chip figures, so a partition elsewhere would have fill in a corridor.
set block [ord::get_db_block]
set die [$block getDieArea]
set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [find_macros]]
set width [to_um [[[lindex $partitions 0] getMaster] getWidth]]
set margin [expr {ceil($::env(DIE_MARGIN) / 0.48) * 0.48}]
source [file join [file dirname [file dirname [file normalize [info script]]]] lib channel.tcl]
set channel [fdlm_partition_channel $width]
set die_width [expr {ceil((4 * $width + 3 * $channel) / 0.48 - 1e-6) * 0.48 + 2 * $margin}]
if {[llength $partitions] != 4 || abs([to_um [$die dx]] - $die_width) > 0.001} {
    utl::error FLW 980 "[llength $partitions] partitions in a die [to_um [$die dx]] um wide, the partitions' fill expects 4 in $die_width um"
}
foreach inst $partitions {
    set expected [expr {$margin + [lsearch $partitions $inst] * ($width + $channel)}]
    if {abs([to_um [[$inst getBBox] xMin]] - $expected) > 0.001 || [$inst getOrient] ne "R0"} {
        utl::error FLW 981 "[$inst getName] at x = [to_um [[$inst getBBox] xMin]] um [$inst getOrient], its TopMetal2 fill expects $expected um R0"
    }
}

# Subtract a box from a list of boxes
proc subtract_box {boxes cut} {
    lassign $cut cut_left cut_bottom cut_right cut_top
    set result {}
    foreach box $boxes {
        lassign $box left bottom right top
        if {$cut_left >= $right || $cut_right <= $left || $cut_bottom >= $top || $cut_top <= $bottom} {
            lappend result $box
            continue
        }
        set middle_left [expr {max($left, $cut_left)}]
        set middle_right [expr {min($right, $cut_right)}]
        foreach piece [list \
            [list $left $bottom $middle_left $top] \
            [list $middle_right $bottom $right $top] \
            [list $middle_left $bottom $middle_right [expr {max($bottom, min($top, $cut_bottom))}]] \
            [list $middle_left [expr {min($top, max($bottom, $cut_top))}] $middle_right $top]] {
            lassign $piece x1 y1 x2 y2
            if {$x2 > $x1 && $y2 > $y1} {
                lappend result $piece
            }
        }
    }
    return $result
}

# Fill TopMetal2 between the chip's strap corridors, outside the partitions
# The chip's TopMetal2 straps run north to south at CHIP_STRAP_PITCH about the die's vertical centre line, so each
# gets a corridor of CHIP_STRAP_CORRIDOR that the block leaves empty. The partitions carry their own TopMetal2
# fill, which their abstract does not show, so their outlines are cut out here with 1.5 um to spare, half the
# fill spacing of TM2Fil.b, as the partitions keep the other half inside.
set pitch [expr {round($::env(CHIP_STRAP_PITCH) * [$block getDbUnitsPerMicron])}]
set corridor [expr {round($::env(CHIP_STRAP_CORRIDOR) * [$block getDbUnitsPerMicron])}]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set first [expr {$centre - $pitch / 2}]
while {$first - $pitch > [$die xMin]} {
    set first [expr {$first - $pitch}]
}
set left [$die xMin]
set strips {}
for {set strap $first} {$left < [$die xMax]} {incr strap $pitch} {
    set right [expr {min($strap - $corridor / 2, [$die xMax])}]
    if {$right - $left > $corridor} {
        lappend strips [list $left [$die yMin] $right [$die yMax]]
    }
    set left [expr {$strap + $corridor / 2}]
}
set areas $strips
set edge [to_dbu 1.5]
foreach inst $partitions {
    set box [$inst getBBox]
    set areas [subtract_box $areas [list [expr {[$box xMin] - $edge}] [expr {[$box yMin] - $edge}] \
        [expr {[$box xMax] + $edge}] [expr {[$box yMax] + $edge}]]]
}
# Keep the fill of abutting areas apart: density_fill fills each area from its own edges, so release 1.0.1's fill met
# across the edges that the cut around the partitions leaves between areas (44 TM2Fil.b pairs under the kit's extra
# rules, runs/25-release-1.0.2.rst). Each area gives up half the fill spacing along every edge it shares.
proc fdlm_shrink_shared_edges {areas half} {
    set result {}
    foreach area $areas {
        lassign $area x1 y1 x2 y2
        set left $x1
        set bottom $y1
        set right $x2
        set top $y2
        foreach other $areas {
            if {$other eq $area} {
                continue
            }
            lassign $other u1 v1 u2 v2
            set along_y [expr {min($y2, $v2) > max($y1, $v1)}]
            set along_x [expr {min($x2, $u2) > max($x1, $u1)}]
            if {$along_y && $u2 == $x1} {
                set left [expr {$x1 + $half}]
            }
            if {$along_y && $u1 == $x2} {
                set right [expr {$x2 - $half}]
            }
            if {$along_x && $v2 == $y1} {
                set bottom [expr {$y1 + $half}]
            }
            if {$along_x && $v1 == $y2} {
                set top [expr {$y2 - $half}]
            }
        }
        lappend result [list $left $bottom $right $top]
    }
    return $result
}
set shrunk [fdlm_shrink_shared_edges $areas [to_dbu 1.5]]
set shared 0
foreach area $areas small $shrunk {
    if {$area ne $small} {
        incr shared
    }
}
puts "Fill: $shared of [llength $areas] areas kept 1.5 um back from the edges they share with another"
set areas $shrunk
set minimum [to_dbu 5.0]
set filled 0
foreach area $areas {
    lassign $area x1 y1 x2 y2
    if {$x2 - $x1 < $minimum || $y2 - $y1 < $minimum} {
        continue
    }
    density_fill -rules $::env(TOP_METAL2_FILL_CONFIG) -area [list [to_um $x1] [to_um $y1] [to_um $x2] [to_um $y2]]
    incr filled
}
puts "Fill: TopMetal2 filled in $filled areas of [llength $strips] strips between the chip's strap corridors, outside [llength $partitions] partitions"
