# Bad floorplan: one register moved into the keep-out under u_coef's pins

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match *u_coef* [$inst getName]] && [[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
    }
}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
        $inst setLocation [expr {[$box xMin] + 100000}] [expr {[$box yMin] - 3780}]
        break
    }
}
