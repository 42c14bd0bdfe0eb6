# Bad floorplan: u_coef moved half a micron off the grid and onto u_hist

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match *u_hist* [$inst getName]] && [[$inst getMaster] isBlock]} {
        set target [$inst getBBox]
    }
}
foreach inst [$block getInsts] {
    if {[string match *u_coef* [$inst getName]] && [[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {[$target xMin] + 502}] [expr {[$target yMin] - 40000}]
        $inst setPlacementStatus FIRM
    }
}
