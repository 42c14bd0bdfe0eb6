# Antenna repair after detailed routing

# The decoupling capacitors fill every free site before detailed routing, so a diode finds no room. For each net
# that check_antennas still finds over the limit, the capacitors and fill cells beside its gate pins are taken out,
# repair_antennas places its diodes there, the router joins them, and fill cells close the remaining gaps (no new
# capacitor is placed after routing).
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

proc fdlm_clear_beside {nets reach_x reach_y} {
    set block [ord::get_db_block]
    set reach_x [expr {round($reach_x * [$block getDbUnitsPerMicron])}]
    set reach_y [expr {round($reach_y * [$block getDbUnitsPerMicron])}]
    set boxes {}
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            utl::error FLW 980 "antenna net $name is not in the database"
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set box [[$iterm getInst] getBBox]
                lappend boxes [list [expr {[$box xMin] - $reach_x}] [expr {[$box yMin] - $reach_y}] \
                    [expr {[$box xMax] + $reach_x}] [expr {[$box yMax] + $reach_y}]]
            }
        }
    }
    set removed 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
            continue
        }
        set box [$inst getBBox]
        foreach area $boxes {
            lassign $area x_low y_low x_high y_high
            if {[$box xMax] > $x_low && [$box xMin] < $x_high && [$box yMax] > $y_low && [$box yMin] < $y_high} {
                odb::dbInst_destroy $inst
                incr removed
                break
            }
        }
    }
    return $removed
}

set antenna_report $::env(REPORTS_DIR)/drt_antennas_before_repair.log
set round 0
while {$round < 2} {
    check_antennas -report_file $antenna_report
    set nets [fdlm_antenna_nets $antenna_report]
    if {[llength $nets] == 0} {
        break
    }
    incr round
    set removed [fdlm_clear_beside $nets 12.0 4.0]
    puts "Antenna round $round: [llength $nets] nets over the limit, $removed capacitor and fill cells taken out beside them"
    repair_antennas
    check_placement -verbose
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_antenna_$round.rpt -or_seed $::env(OR_SEED) -verbose 1
    filler_placement $::env(FILL_CELLS)
    connect_supplies
}
puts "Antenna: $round rounds of repair after detailed routing"
