# Antenna repair after detailed routing

source [file join [file dirname [file normalize [info script]]] fill_gaps.tcl]

# The decoupling capacitors fill every free site before detailed routing, so a diode finds no room. For each net
# that check_antennas still finds over the limit, the capacitors and fill cells beside its gate pins are taken out,
# repair_antennas places its diodes there, capacitors and fill cells close the remaining gaps, and the router joins
# the diodes and clears whatever the new capacitors crowd.
proc fdlm_antenna_nets {report} {
    set nets {}
    if {![file exists $report]} {
        return $nets
    }
    set source [open $report]
    foreach line [split [read $source] "\n"] {
        if {[regexp {^\s*Net:\s+(\S+)} $line -> name]} {
            lappend nets $name
        }
    }
    close $source
    return [lsort -unique $nets]
}

proc fdlm_antenna_gates {nets} {
    set block [ord::get_db_block]
    set gates {}
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            utl::error FLW 980 "antenna net $name is not in the database"
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend gates [$iterm getInst]
            }
        }
    }
    return $gates
}

# Repair the nets over the antenna rule in rounds of diodes and detailed routing
proc repair_antenna_rounds {rounds} {
    set report $::env(REPORTS_DIR)/drt_antennas_before_repair.log
    set round 0
    while {$round < $rounds} {
        check_antennas -report_file $report
        set nets [fdlm_antenna_nets $report]
        if {[llength $nets] == 0} {
            break
        }
        incr round
        set removed [clear_spacers_beside [fdlm_antenna_gates $nets] 12.0 4.0]
        puts "Antenna round $round: [llength $nets] nets over the limit, $removed capacitor and fill cells taken out\
            beside them"
        repair_antennas
        check_placement -verbose
        # filler_placement looped here on run 22's partition (flow/lib/fill_gaps.tcl), so the round fills its own
        # cleared sites
        fdlm_fill_gaps ANTENNA${round}_FILLER_ [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
        connect_supplies
        detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_antenna_$round.rpt -or_seed $::env(OR_SEED) -verbose 1
    }
    check_antennas -report_file $report
    puts "Antenna: $round rounds of repair after detailed routing, [llength [fdlm_antenna_nets $report]] nets left"
}
