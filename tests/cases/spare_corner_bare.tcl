# Bad spares: every spare group within 400 um of the south-west corner taken out

set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    if {hypot($x, $y) < 400000} {
        $inst setDoNotTouch false
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "spare_corner_bare: $removed spare cells taken out"
