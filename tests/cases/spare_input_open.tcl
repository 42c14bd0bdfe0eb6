# Bad spares: one NAND input of a spare set left open

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match spare_*_nand2_2 [$inst getName]]} {
        $inst setDoNotTouch false
        [$inst findITerm A] disconnect
        puts "spare_input_open: [$inst getName]/A disconnected"
        break
    }
}
