# Bad spares: every gate set taken out, whole flop sets left

set block [ord::get_db_block]
set removed 0
foreach mux [$block getInsts] {
    if {![regexp {^(spare_.+_[0-9]+)_mux2_1$} [$mux getName] -> prefix]} {
        continue
    }
    foreach kind {mux2_1 nand2_2 nor2_2 inv_2 tie} {
        set inst [$block findInst "${prefix}_$kind"]
        $inst setDoNotTouch false
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "spare_share_flops_only: $removed spare cells taken out"
