# Bad floorplan: vin_valid moved to the north edge

set block [ord::get_db_block]
set die [$block getDieArea]
foreach bpin [[$block findBTerm vin_valid] getBPins] {
    foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set x [$box xMin]
        set width [$box getDX]
        set height [$box getDY]
        odb::dbBox_destroy $box
    }
    odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - $height}] [expr {$x + $width}] [$die yMax]
}
