# Top pins

# Follow the order of the interface's top-level port table in the solver row, west to east
set south {vin_valid vin_ready vin_end vin_first vin_data iout_valid iout_ready iout_end iout_data}
set pitch 4.0

# Centre the solver row on the south edge
set die [[ord::get_db_block] getDieArea]
set length [expr {([count_bits $south] - 1) * $pitch}]
set start [expr {round(([to_um [$die dx]] - $length) / 2.0 / 0.48) * 0.48}]
place_pin_row $south south Metal4 $start $pitch
puts [format "Pins: %d solver pins on the south edge from x = %.2f um, %.0f um long" [count_bits $south] $start $length]

# Put clocks, resets, the register bus and the test ports on the west edge, from the strip upwards
set west {
    core_clk core_rst_n hclk hresetn
    ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hburst ahb_hprot ahb_hwdata ahb_hready
    ahb_hreadyout ahb_hresp ahb_hrdata
    scan_en test_mode scan_in scan_out
}
set west_pitch 1.68
set top [place_pin_row $west west Metal3 [expr {$::env(DIE_MARGIN) + 5.04}] $west_pitch]
puts [format "Pins: %d pins on the west edge up to y = %.2f um" [count_bits $west] $top]

# Check that every port has its pin
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
        utl::error FLW 991 "port [$bterm getName] belongs to no pin group"
    }
}
