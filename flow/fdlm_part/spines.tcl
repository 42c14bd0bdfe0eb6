# Partition supply spines

# Build the spines across the whole partition as its supply pins
set die [[ord::get_db_block] getDieArea]
build_spines [to_um [$die xMin]] [to_um [$die xMax]] $::env(SPINE_Y) $::env(SPINE_WIDTH) $::env(SPINE_SPACING) 1

# Check every supply net of the grid
foreach net {VDD VSS} {
    check_power_grid -net $net
}
