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

# Mark the supply taps, where the chip's TopMetal2 straps will land on the spines
puts "Taps: VDD at x = $::env(TAPS_VDD) um, VSS at x = $::env(TAPS_VSS) um, on y = $::env(SPINE_Y) um"

# Check every supply net of the grid
foreach net {VDD VSS} {
    check_power_grid -net $net
}
