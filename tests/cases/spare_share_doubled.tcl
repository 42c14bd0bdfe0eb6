# Bad spares: a second whole set beside every spare set

set block [ord::get_db_block]
set db [ord::get_db]
set added 0
foreach tie [$block getInsts] {
    if {![regexp {^(spare_.+_[0-9]+)_tie$} [$tie getName] -> prefix]} {
        continue
    }
    lassign [$tie getLocation] x y
    set low [odb::dbNet_create $block "${prefix}_copy_low"]
    set copy [odb::dbInst_create $block [$db findMaster sg13g2_tielo] "${prefix}9_tie"]
    [$copy findITerm L_LO] connect $low
    $copy setLocation $x [expr {$y + 3780}]
    $copy setPlacementStatus PLACED
    set kinds {sdfrbp_1 a21oi_1}
    if {[$block findInst "${prefix}_mux2_1"] ne "NULL"} {
        set kinds {mux2_1 nand2_2 nor2_2 inv_2}
    }
    foreach kind $kinds {
        set inst [odb::dbInst_create $block [$db findMaster sg13g2_$kind] "${prefix}9_$kind"]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
                $iterm connect $low
            }
        }
        $inst setLocation $x [expr {$y + 3780}]
        $inst setPlacementStatus PLACED
    }
    incr added [expr {[llength $kinds] + 1}]
}
puts "spare_share_doubled: $added spare cells added"
