# Top metal fill on TopMetal2

# Fill TopMetal2 between the chip's strap corridors
# The chip's TopMetal2 straps run north to south at CHIP_STRAP_PITCH about the die's vertical centre line, so each
# gets a corridor of CHIP_STRAP_CORRIDOR that the block leaves empty, and the strips between them get fill.
set block [ord::get_db_block]
set die [$block getDieArea]
set pitch [expr {round($::env(CHIP_STRAP_PITCH) * [$block getDbUnitsPerMicron])}]
set corridor [expr {round($::env(CHIP_STRAP_CORRIDOR) * [$block getDbUnitsPerMicron])}]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set first [expr {$centre - $pitch / 2}]
while {$first - $pitch > [$die xMin]} {
    set first [expr {$first - $pitch}]
}
set left [$die xMin]
set strips 0
for {set strap $first} {$left < [$die xMax]} {incr strap $pitch} {
    set right [expr {min($strap - $corridor / 2, [$die xMax])}]
    if {$right - $left > $corridor} {
        density_fill -rules $::env(TOP_METAL2_FILL_CONFIG) \
            -area [list [to_um $left] [to_um [$die yMin]] [to_um $right] [to_um [$die yMax]]]
        incr strips
    }
    set left [expr {$strap + $corridor / 2}]
}
puts "Fill: TopMetal2 filled in $strips strips between the chip's strap corridors"
