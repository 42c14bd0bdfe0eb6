# Bad netlist: the register that holds a waiting constant read left without reset

set block [ord::get_db_block]
set targets {}
foreach inst [$block getInsts] {
    if {[string match {u_regs.constant_wait_q*} [$inst getName]]} {
        lappend targets $inst
    }
}
if {[llength $targets] != 1} {
    error "expected one register u_regs.constant_wait_q, found [llength $targets]"
}
set target [lindex $targets 0]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] case_reset_tie]
set high [odb::dbNet_create $block case_reset_high]
[$tie findITerm L_HI] connect $high
[$target findITerm RESET_B] disconnect
[$target findITerm RESET_B] connect $high
puts "case: reset of [$target getName] held high"
