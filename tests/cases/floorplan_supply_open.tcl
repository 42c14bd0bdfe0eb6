# Bad floorplan: one cell's VDD pin left off the supply and the vias on one memory supply pin removed

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        [$inst findITerm VDD] disconnect
        break
    }
}
foreach inst [$block getInsts] {
    if {[string match *u_hist* [$inst getName]] && [[$inst getMaster] isBlock]} {
        set pins [[$inst findITerm VDDARRAY!] getGeometries]
    }
}
foreach swire [[$block findNet VDD] getSWires] {
    foreach wire [$swire getWires] {
        if {![$wire isVia]} {
            continue
        }
        foreach geometry $pins {
            set pin [lindex $geometry 1]
            if {[$wire xMin] < [$pin xMax] && [$wire xMax] > [$pin xMin] && [$wire yMin] < [$pin yMax] && [$wire yMax] > [$pin yMin]} {
                odb::dbSBox_destroy $wire
                break
            }
        }
    }
}
