# Scan registers

# Swap the registers of the floorplan's database in a session of its own, without constraints
# The twins are new objects, so a session that holds the constraints would lose every exception naming a register.
# The constraints written with the floorplan name the registers, whose names the twins keep.
source [file join [file dirname [info script]] setup.tcl]
read_db $::env(RESULTS_DIR)/2_1_floorplan.odb
swap_to_scan_flops scan_en [string trim $::env(SCAN_EXCLUDE)]
write_db $::env(RESULTS_DIR)/2_1_floorplan.odb
