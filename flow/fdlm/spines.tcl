# Top supply spines

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set top_layer [[[ord::get_db] getTech] findLayer TopMetal1]
set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [find_macros]]

# Carry the strip's TopMetal1 straps that stand in a channel up to the top of the core
# The grid ends with the rows, which stop below the partitions, so the channel straps are drawn here.
set channels {}
for {set index 1} {$index < [llength $partitions]} {incr index} {
    lappend channels [[[lindex $partitions [expr {$index - 1}]] getBBox] xMax] [[[lindex $partitions $index] getBBox] xMin]
}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set carried 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $top_layer} {
                continue
            }
            foreach {left right} $channels {
                if {[$box xMin] >= $left && [$box xMax] <= $right} {
                    odb::dbSBox_create $swire $top_layer [$box xMin] [$box yMax] [$box xMax] [$core yMax] STRIPE
                    incr carried
                }
            }
        }
    }
    puts "Spines: $carried $net_name straps carried up the channels"
}

# Check that the partitions' spines lie on the top's spine line
foreach inst $partitions {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ne "VDD"} {
            continue
        }
        foreach geometry [$iterm getGeometries] {
            set box [lindex $geometry 1]
            set centre [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
            set expected [expr {$::env(SPINE_Y) + ($::env(SPINE_WIDTH) + $::env(SPINE_SPACING)) / 2.0}]
            if {abs($centre - $expected) > 0.01} {
                utl::error FLW 993 "[$inst getName] has its VDD spine at y = $centre um, the top's at $expected um"
            }
        }
    }
}

# Carry the spines across the margins and channels, abutting the partitions' own spines, as the top's supply pins
set edges [list [$die xMin]]
foreach inst $partitions {
    lappend edges [[$inst getBBox] xMin] [[$inst getBBox] xMax]
}
lappend edges [$die xMax]
foreach {x_min x_max} $edges {
    build_spines [to_um $x_min] [to_um $x_max] $::env(SPINE_Y) $::env(SPINE_WIDTH) $::env(SPINE_SPACING) 1
}

# Land each supply tap, where a chip TopMetal2 strap crosses its rail's spine, on TopMetal1 pads of the top
# The taps fall over the partitions, whose spines are their own pins and are cut wherever a strap of the other rail
# crosses them. Under each chip strap's corridor, less 2 um on either side, the top draws its own TopMetal1 over the
# rail's spine pins: the chip's vias land there, and the top's drop analysis is fed at the largest such pad.
set reach [expr {$::env(CHIP_STRAP_CORRIDOR) / 2.0 - 2.0}]
foreach {net_name taps side} [list VDD $::env(TAPS_VDD) 1 VSS $::env(TAPS_VSS) -1] {
    set net [$block findNet $net_name]
    set swire [odb::dbSWire_create $net ROUTED]
    set centre [expr {$::env(SPINE_Y) + $side * ($::env(SPINE_WIDTH) + $::env(SPINE_SPACING)) / 2.0}]
    set y_low [to_dbu [expr {$centre - $::env(SPINE_WIDTH) / 2.0}]]
    set y_high [to_dbu [expr {$centre + $::env(SPINE_WIDTH) / 2.0}]]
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
