# Timing repair on the routed database

set library [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Time the routed wires by their extraction
# The extraction runs in a session of its own (flow/lib/extract.tcl), since it drops the router's patches.
read_corner_spefs $::env(RESULTS_DIR)/$::env(ECO_SPEF)
report_worst_slack -max
report_worst_slack -min

# Estimate the nets that the repair creates or changes from their placement
# Left without a source, new nets had no parasitics: on run 13 a fanout buffer of the smallest size then drove
# 370 fF once routed, and setup went from -1.41 to -2.00 ns.
est::set_parasitics_src placement

# Record each cell's master and place to find the nets that change
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Buffer the clock pins beyond their leaf's reach (flow/lib/clock_reach.tcl), then repair electrical misses,
# setup and hold on the extracted figures
# Setup repair takes out no buffer here: merging two routed nets stopped the incremental global routing with
# GRT-0703 on run 13's database.
global_route -start_incremental
source [file join $library clock_reach.tcl]
fdlm_clock_pin_slew 0.170 60.0
# Sign-off holds the partition's port registers' clocks within 0.5 ns of their mean. On run 32's partition the
# register over it (0.587 ns at sign-off) read 0.295 ns over the mean here, before its clock reach buffers' wires
# were routed, and the registers that passed behind such buffers at most 0.212 ns, so 0.25 ns is taken.
if {[$block getName] eq "fdlm_part"} {
    fdlm_clock_reach_ports {core_clk scan_* test_mode} 0.25
}
# Tie cells beside their memory pins, and a buffer beside each memory pin over 0.45 ns at the slow corner
# (flow/lib/macro_pins.tcl). Sign-off's memory pin limits are 0.595, 0.476 and 0.38 ns at the slow, typical and
# fast corners, and a wire-bound slew scales about as the limits do (run 32: 0.669, 0.533 and 0.434 ns on one pin),
# so 0.45 ns at the slow corner leaves about a quarter of each limit for the estimate of the new wires.
source [file join $library macro_pins.tcl]
set ::fdlm_eco_moved {}
fdlm_macro_ties 20.0
fdlm_macro_pin_slew 0.45 60.0 sg13g2_buf_4
repair_design_helper
# Setup repair may buffer at both levels (a level may set its own ECO_SETUP_MOVE_SEQUENCE). Without the buffer
# move, run 31's partition ended five u_direct.acc_q endpoints at +0.001 ns against the margin of 0.1 ns and sign-off
# at -0.071 ns; with it (six buffers) the flow met the margin and sign-off read +0.026 ns (runs/31-clock-balance.rst).
if {[info exists ::env(ECO_SETUP_MOVE_SEQUENCE)]} {
    set ::env(SETUP_MOVE_SEQUENCE) $::env(ECO_SETUP_MOVE_SEQUENCE)
} else {
    set ::env(SETUP_MOVE_SEQUENCE) sizedown,sizeup,swap,buffer,clone,split
}
repair_timing_helper -setup

# Delay the clock of early port registers, and of registers whose setup miss comes from an early clock
# (flow/lib/clock_reach.tcl). The port registers are brought within 0.3 ns of their mean, 0.1 ns inside the goal.
# Registers are taken up to 0.25 ns of setup slack, since the routed wires take some of it: from run 33's routed
# partition, with 0.1 ns the repair's result read -0.105 ns once extracted (u_direct.acc_q[43]), with 0.25 ns
# (29 buffers) -0.014 ns.
set delay_cells {sg13g2_buf_2 sg13g2_buf_1 sg13g2_dlygate4sd1_1}
if {[$block getName] eq "fdlm_part"} {
    fdlm_clock_port_early $delay_cells 0.30 0.05 0.170
}
fdlm_clock_skew_setup $delay_cells 0.25 0.05 0.170 0.25 100
repair_timing_helper -hold

# Bring new cells that repair put off the rows onto the nearest row
# Run 21's top stopped in the legalization below (DPL-0036) on two buffers of a net over a partition, where the top
# has no rows within the legalizer's reach. The cells move before the capacitors beside them are cleared.
set rows_boxes {}
foreach row [$block getRows] {
    lappend rows_boxes [$row getBBox]
}
set moved 0
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] || [$inst isFixed] || [[$inst getMaster] isBlock]} {
        continue
    }
    lassign [$inst getLocation] x y
    set on_row 0
    foreach box $rows_boxes {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            set on_row 1
            break
        }
    }
    if {!$on_row} {
        lassign [nearest_row_point $x $y] x y
        $inst setLocation $x $y
        incr moved
    }
}
puts "ECO: $moved new cells off the rows moved onto the nearest row"

# Clear the capacitors and fill cells beside every new, resized or moved cell and every gate of a net over the antenna
# rule, and give those nets their diodes
# The capacitors cover every free site, so only the cleared sites take the new cells and diodes, and the rest of
# the routed rows keep their cells. Detailed routing left the antenna repair to this step, so that one routing
# pass serves both.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName] ||
        [lsearch -exact $::fdlm_eco_moved $name] >= 0} {
        lappend changed $inst
    }
}
source [file join $library antenna.tcl]
check_antennas -report_file $::env(REPORTS_DIR)/5_5_eco_antennas.log
set antenna_nets [fdlm_antenna_nets $::env(REPORTS_DIR)/5_5_eco_antennas.log]
# The area is 36 by 12 um: with 12 by 4 um, run 22's legalization below failed once (DPL-0036), and the session
# then looped in the next instance creation of its first antenna round (see the legalization below).
# Beside a memory's gate pins the area also takes in the rows below its halo (flow/lib/antenna.tcl).
set beside [concat $changed [fdlm_antenna_gates $antenna_nets]]
set cleared [clear_spacers_beside $beside 36.0 12.0]
incr cleared [fdlm_clear_spacers_in [fdlm_antenna_boxes $antenna_nets 36.0 12.0]]
puts "ECO: [llength $changed] cells new, resized or moved, [llength $antenna_nets] nets over the antenna rule,\
    $cleared capacitor and fill cells taken out beside them"
if {[llength $antenna_nets] > 0} {
    fdlm_repair_antennas "the repair's first antenna repair"
}

# Let only new, resized and moved cells move
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
        [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] &&
        [lsearch -exact $::fdlm_eco_moved $name] < 0} {
        $inst setPlacementStatus LOCKED
        lappend kept $inst
    }
}
# Where a cell finds no room, clear wider areas beside the changed cells and legalize again
# Run 22's partition stopped here (DPL-0036) on a register that repair had resized, in rows whose free sites all held
# capacitors beyond the 12 um then cleared beside it. Legalizing again after clearing 36 by 12 um passed, but the
# first antenna round's next instance creation then looped in the instance name table (on two names of that round),
# twice, with filler_placement and with flow/lib/fill_gaps.tcl; a failed legalization is the one step that run 20,
# whose rounds ran, did not take. So the first clearing is wide enough now, and a retry is the last resort.
set attempt 0
while {[catch {detailed_placement} message]} {
    incr attempt
    if {$attempt > 2} {
        utl::error FLW 972 "legalization failed after $attempt wider clearings: $message"
    }
    set reach_x [expr {36.0 + 24.0 * $attempt}]
    set reach_y [expr {12.0 + 8.0 * $attempt}]
    set more [clear_spacers_beside $beside $reach_x $reach_y]
    puts "ECO: legalization failed ($message), $more more capacitor and fill cells taken out within $reach_x by\
        $reach_y um of the changed cells"
}
foreach inst $kept {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Drop the wires of every net whose cells changed or moved
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getId] $net
        }
    }
}
foreach name $::fdlm_eco_rewired {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 973 "the clock net $name is not in the database"
    }
    dict set touched [$net getId] $net
}
set rerouted 0
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "ECO: $changed cells new, resized or moved, [dict size $touched] nets touched, $rerouted wires dropped"

# Put capacitors back into every free site, those that earlier antenna repair left with fill cells included,
# then route the touched nets
# The router also clears the spacing that the new capacitors need from the wires beside them. The sites are filled
# from the database (flow/lib/fill_gaps.tcl), not by filler_placement: filler_placement fills the grid of the
# session's last detailed_placement, which still holds the fill cells destroyed here. On run 22's partition it so
# left some 23,000 narrow runs empty, and on the partition's clock-tree database of run 24 a second
# filler_placement after destroying the first one's 29,023 fill cells placed all 68,365 cells of the first again,
# over the capacitors (DPL-0033), while a detailed_placement between the two made it place exactly 29,023
# (runs/24-release-1.0.1.rst).
set fills 0
foreach inst [$block getInsts] {
    if {[lsearch -exact $::env(FILL_CELLS) [[$inst getMaster] getName]] >= 0} {
        odb::dbInst_destroy $inst
        incr fills
    }
}
# The cells take a prefix of their own, as in each antenna round (flow/lib/antenna.tcl).
set refilled [fdlm_fill_gaps ECO_FILLER_ [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]]
connect_supplies
puts "ECO: $fills fill cells taken out, $refilled capacitor and fill cells placed in the free sites"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

set route_args {}
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
# Each iteration's violations are written beside the final report, to show where routing spends its time.
detailed_route -output_drc $::env(REPORTS_DIR)/5_5_eco_drc.rpt -drc_report_iter_step 1 {*}$route_args -verbose 1

# Repair the antennas that routing left
# Run 19's top left one net after two rounds (part_wout_data[72], ratio 539); a round costs a routing pass only
# while nets are left.
repair_antenna_rounds 4
if {![design_is_routed]} {
    utl::error FLW 970 "the ECO left unrouted nets"
}

orfs_write_db $::env(RESULTS_DIR)/5_5_eco.odb
