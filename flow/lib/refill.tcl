# Capacitor refill after the repair

set library [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REFILL_ODB) 5_1_grt.sdc
source [file join $library antenna.tcl]
set block [ord::get_db_block]

# Take out every fill cell, so that neighbouring fill cells of different passes join into one free run
# Run 22's top kept a run of 4 sites as two sg13g2_fill_2: one that the repair's filler_placement left beside a
# cleared area, and one that the antenna round then put into the cleared site beside it.
set fills 0
foreach inst [$block getInsts] {
    if {[lsearch -exact $::env(FILL_CELLS) [[$inst getMaster] getName]] >= 0} {
        odb::dbInst_destroy $inst
        incr fills
    }
}
puts "Refill: $fills fill cells taken out"

# Fill every free run again, capacitors first
set placed [fdlm_fill_gaps REFILL_ [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]]
set capacitors 0
foreach inst [$block getInsts] {
    if {[string match REFILL_* [$inst getName]] &&
        [lsearch -exact $::env(DECAP_CELLS) [[$inst getMaster] getName]] >= 0} {
        incr capacitors
    }
}
connect_supplies
check_placement -verbose
puts "Refill: $placed cells placed, $capacitors of them capacitors"

# Route again where new capacitors stand, to clear the spacing that their Metal1 needs from the wires beside them
if {$capacitors > 0} {
    set route_args {}
    append_env_var route_args OR_SEED -or_seed 1
    append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
    append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
    append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
    detailed_route -output_drc $::env(REPORTS_DIR)/5_5_refill_drc.rpt {*}$route_args -verbose 1
}
if {![design_is_routed]} {
    utl::error FLW 960 "the refill left unrouted nets"
}
check_antennas -report_file $::env(REPORTS_DIR)/5_5_refill_antennas.log
set left [llength [fdlm_antenna_nets $::env(REPORTS_DIR)/5_5_refill_antennas.log]]
if {$left > 0} {
    utl::error FLW 961 "$left nets over the antenna rule after the refill"
}

orfs_write_db $::env(RESULTS_DIR)/5_5_refill.odb
