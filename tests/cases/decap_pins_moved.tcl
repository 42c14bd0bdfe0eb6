# Bad decap: every pin on the south edge moved up off the edge, so no pin row is found

set block [ord::get_db_block]
set die [$block getDieArea]
set moved 0
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box yMin] <= [$die yMin]} {
                set layer [$box getTechLayer]
                set corners [list [$box xMin] [expr {[$box yMin] + 2000}] [$box xMax] [expr {[$box yMax] + 2000}]]
                odb::dbBox_destroy $box
                odb::dbBox_create $bpin $layer {*}$corners
                incr moved
            }
        }
    }
}
puts "decap_pins_moved: $moved pin shapes moved"
