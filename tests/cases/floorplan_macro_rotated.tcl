# Bad floorplan: u_state_b turned so that its pins face away from the lane band

foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *u_state_b* [$inst getName]] && [[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setLocation [$box xMin] [$box yMin]
        $inst setPlacementStatus FIRM
    }
}
