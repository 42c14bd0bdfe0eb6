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

# Areas to clear for the diodes of the nets over the limit: reach_x by reach_y um beside each gate cell, and beside
# each gate pin of a memory also the rows below the memory's halo
# A memory's pins lie on its edge, and its rows end where the placement blockage of its halo (10 um) meets the row
# grid: 13.5 um below u_hist's memory on run 32's partition. The diodes for its A_ADDR[7] found no free site within
# 12 by 4 um of the memory's outline there (DPL-0036 in the first antenna round, and also with 36 by 12 um), since
# neither area reached a row.
set ::fdlm_antenna_macro_reach 24.0
proc fdlm_antenna_boxes {nets reach_x reach_y} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set boxes {}
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            utl::error FLW 981 "antenna net $name is not in the database"
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} {
                set box [$iterm getBBox]
                set dx [expr {round($reach_x * $unit)}]
                set dy [expr {round(($reach_y + $::fdlm_antenna_macro_reach) * $unit)}]
            } else {
                set box [$inst getBBox]
                set dx [expr {round($reach_x * $unit)}]
                set dy [expr {round($reach_y * $unit)}]
            }
            lappend boxes [list [expr {[$box xMin] - $dx}] [expr {[$box yMin] - $dy}] [expr {[$box xMax] + $dx}] \
                [expr {[$box yMax] + $dy}]]
        }
    }
    return $boxes
}

# Take out the capacitors and fill cells (CORE_SPACER) that overlap any of the boxes, and count them
proc fdlm_clear_spacers_in {boxes} {
    set block [ord::get_db_block]
    set removed 0
    if {[llength $boxes] == 0} {
        return 0
    }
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

# Place the diodes of repair_antennas, and stop with the database written where their legalization fails
# A failed legalization has been followed by a loop in the session's next instance creation (Makefile, eco_steps), so
# the session does not go on after one.
proc fdlm_repair_antennas {tag} {
    if {[catch {repair_antennas} message]} {
        set block [ord::get_db_block]
        foreach inst [$block getInsts] {
            if {[string match {sg13g2_antenna*} [[$inst getMaster] getName]]} {
                set name [$inst getName]
                lassign [$inst getLocation] x y
                puts "Antenna $tag: diode $name at ($x, $y) status [$inst getPlacementStatus]"
            }
        }
        set path $::env(RESULTS_DIR)/5_5_eco_antenna_failed.odb
        odb::write_db [ord::get_db] $path
        utl::error FLW 982 "diode placement failed in $tag ($message); the database is in $path"
    }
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
        set removed [fdlm_clear_spacers_in [fdlm_antenna_boxes $nets 12.0 4.0]]
        puts "Antenna round $round: [llength $nets] nets over the limit, $removed capacitor and fill cells taken out\
            beside them"
        fdlm_repair_antennas "antenna round $round"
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
