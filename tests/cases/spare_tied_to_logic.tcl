# Bad spares: one inverter input taken from a logic net

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} {
        continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set output [$iterm getNet]
            break
        }
    }
    if {$output ne ""} {
        break
    }
}
foreach inst [$block getInsts] {
    if {[string match spare_*_inv_2 [$inst getName]]} {
        $inst setDoNotTouch false
        set pin [$inst findITerm A]
        $pin disconnect
        $pin connect $output
        puts "spare_tied_to_logic: [$inst getName]/A moved to [$output getName]"
        break
    }
}
