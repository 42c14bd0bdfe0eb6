# Bad netlist: the scan enable of one register in a chain held low

set block [ord::get_db_block]
set count 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]] && [incr count] == 100} {
        set target $inst
    }
}
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] case_scan_enable_tie]
set low [odb::dbNet_create $block case_scan_enable_low]
[$tie findITerm L_LO] connect $low
[$target findITerm SCE] disconnect
[$target findITerm SCE] connect $low
puts "case: scan enable of [$target getName] held low"
