# Bad decap: three decap cells taken out of one row, leaving bare sites

set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_decap_8"} {
        odb::dbInst_destroy $inst
        incr removed
        if {$removed == 3} {
            break
        }
    }
}
puts "decap_hole: $removed decap cells taken out"
