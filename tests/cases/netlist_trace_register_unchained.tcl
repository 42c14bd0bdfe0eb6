# Bad netlist: one scan register taken off its chain, its successor fed from its predecessor
# The chain stays whole without it, so only the count of scan registers against the chains' members shows it.

set count 0
set done 0
foreach inst [[ord::get_db_block] getInsts] {
    if {$done || ![string match sg13g2_sdfrbp* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    if {[incr count] < 300} {
        continue
    }
    set scd [$inst findITerm SCD]
    set before [$scd getNet]
    set q [$inst findITerm Q]
    if {$before eq "NULL" || [$q getNet] eq "NULL"} {
        continue
    }
    foreach load [[$q getNet] getITerms] {
        if {[[$load getMTerm] getName] eq "SCD" && [$load getInst] ne $inst} {
            $load disconnect
            $load connect $before
            $scd disconnect
            puts "case: [$inst getName] off its chain, [[$load getInst] getName] fed from [$before getName]"
            set done 1
            break
        }
    }
}
if {!$done} {
    puts "case: no scan register with its successor on its output found"
    exit 1
}
