# Bad netlist: the scan data input of one register in the middle of a chain left open

set count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]] && [incr count] == 300} {
        [$inst findITerm SCD] disconnect
        puts "case: scan data input of [$inst getName] left open"
    }
}
