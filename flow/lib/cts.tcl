# Clock tree additions

# Read the constraints again with the tree in place
# The port budgets count from the mean clock arrival at the registers, which only the built tree gives.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC_FILE)
estimate_parasitics -placement

# Repair setup and hold against the propagated clocks
repair_timing_helper
detailed_placement
check_placement -verbose
