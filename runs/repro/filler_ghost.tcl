# Reproduction: filler_placement fills the grid of the session's last detailed_placement
# Run 24 ran it on the partition's clock-tree database (4_cts.odb) in the partition's flow setup, as
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/fdlm_part/config.mk ... run RUN_SCRIPT=runs/repro/filler_ghost.tcl GHOST_MODE=plain|dpl
# plain: the second filler_placement placed 68,365 cells over the first pass's (DPL-0033); dpl: 29,023, the count destroyed.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set block [ord::get_db_block]
set mode $::env(GHOST_MODE)
proc count_fills {} {
    set n 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[lsearch -exact $::env(FILL_CELLS) [[$inst getMaster] getName]] >= 0} { incr n }
    }
    return $n
}
detailed_placement
filler_placement -prefix FIRST_ [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
set fills [count_fills]
puts "GHOST: $fills fill cells after the first filler placement"
set destroyed 0
foreach inst [$block getInsts] {
    if {[lsearch -exact $::env(FILL_CELLS) [[$inst getMaster] getName]] >= 0} {
        odb::dbInst_destroy $inst
        incr destroyed
    }
}
puts "GHOST: $destroyed fill cells destroyed"
if {$mode eq "dpl"} {
    detailed_placement
}
filler_placement -prefix SECOND_ [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
puts "GHOST: mode $mode, [count_fills] fill cells after the second filler placement"
check_placement -verbose
