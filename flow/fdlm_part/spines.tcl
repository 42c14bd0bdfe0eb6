# Partition supply spines

# Build the spines across the whole partition as its supply pins
set die [[ord::get_db_block] getDieArea]
build_spines [to_um [$die xMin]] [to_um [$die xMax]] $::env(SPINE_Y) $::env(SPINE_WIDTH) $::env(SPINE_SPACING) 1

# Cross the cell rows with Metal5 straps between the spine band and the memories
build_cell_straps 2.0 37.8 $::env(SPINE_Y) [expr {$::env(SPINE_WIDTH) + $::env(SPINE_SPACING) / 2.0}] 3.0

# Check every supply net of the grid
foreach net {VDD VSS} {
    check_power_grid -net $net
}
