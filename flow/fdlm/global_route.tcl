# Top global routing additions

source [file join [file dirname [file dirname [file normalize [info script]]]] lib global_route.tcl]

# Protect the partitions' pins against antenna charge
# The partition's abstract carries no antenna areas, so the router cannot see a long net that ends on a gate
# inside it, or one that a partition's driver discharges only through the top's wiring. Each net that enters a
# partition, and each gate that a partition output drives, gets a diode beside the pin.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fdlm_part"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set targets {}
        if {[$iterm isInputSignal]} {
            lappend targets $iterm
        } else {
            foreach load [$net getITerms] {
                if {[$load getInst] ne $inst && [$load isInputSignal]} {
                    lappend targets $load
                }
            }
        }
        foreach target $targets {
            lassign [$target getAvgXY] found x y
            if {!$found} {
                lassign [[$target getInst] getLocation] x y
            }
            set diode [odb::dbInst_create $block $diode_master "antenna_[incr diodes]"]
            $diode setLocation $x $y
            $diode setPlacementStatus PLACED
            [$diode findITerm A] connect $net
        }
    }
}
puts "Antenna: $diodes diodes placed beside the partitions' pins and the gates they drive"
connect_supplies
detailed_placement
