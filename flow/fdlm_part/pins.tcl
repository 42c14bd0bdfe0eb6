# Partition pins

# Group the ports by interface along the south edge, west to east
# The register bus enters by the west corridor, the wave ports face the east region that leads to the history band,
# and the beat ports sit under the port band.
set groups {
    {cfg_valid cfg_write cfg_addr cfg_wdata cfg_ack cfg_rdata}
    {scan_en test_mode scan_in scan_out core_rst_n core_clk}
    {vin_valid vin_step vin_restart vin_data vin_credit}
    {iout_valid iout_data}
    {wout_valid wout_mode wout_step wout_data}
    {win_valid win_mode win_step win_data}
}
set pitch 2.4

# Spread the groups with equal gaps across the core width
set core [[ord::get_db_block] getCoreArea]
set bits 0
foreach group $groups {
    incr bits [count_bits $group]
}
set span [expr {[to_um [$core dx]] - ($bits - [llength $groups]) * $pitch}]
set gap [expr {floor($span / ([llength $groups] + 1) / 0.48) * 0.48}]
if {$gap < 0} {
    utl::error FLW 910 "the partition's $bits pins do not fit its width at a $pitch um pitch"
}
puts "Pins: $bits on the south edge at $pitch um, $gap um between groups"

# Place each group
set position [expr {[to_um [$core xMin]] + $gap}]
foreach group $groups {
    set position [expr {[place_pin_row $group south Metal4 $position $pitch] - $pitch + $gap}]
}

# Check that every port has its pin
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
        utl::error FLW 911 "port [$bterm getName] belongs to no pin group"
    }
}
