# Block top, functional mode

# Core clock
create_clock -name core_clk -period 7.407 [get_ports core_clk]
set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Fabric clock
create_clock -name hclk -period 10.0 [get_ports hclk]
set_clock_uncertainty -setup 0.30 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# Propagate after the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Mode pins
# Sign-off sets HOLD_MODE_PINS and holds them here. The flow leaves them free, so that it also repairs the shift
# paths, which this period and these budgets cover with margin.
if {[info exists ::env(HOLD_MODE_PINS)]} {
    # Functional mode keeps scan shift off
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode takes the resets from their synchronizers
    set_case_analysis 0 [get_ports test_mode]
} else {
    # The mode pins change only between tests and around a shift, so the flow bounds their trees to half the
    # 40 ns shift period instead of timing them against either functional clock
    set_max_delay 20.0 -ignore_clock_latency -from [get_ports {scan_en test_mode}]
    # A static mode pin has no hold race
    set_false_path -hold -from [get_ports {scan_en test_mode}]
}

# Fanout limit of the kit's Liberty
set_max_fanout 8 [current_design]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports -filter "direction == output" ahb_*]

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival hclk]

# Solver link
set link_inputs [get_ports -filter "direction == input" {vin_* iout_*}]
set link_outputs [get_ports -filter "direction == output" {vin_* iout_*}]
set_input_delay {*}$core_outside -max 3.0 $link_inputs
set_input_delay {*}$core_outside -min 0.0 $link_inputs
set_output_delay {*}$core_outside -max 3.0 $link_outputs
set_output_delay {*}$core_outside -min 0.0 $link_outputs

# AHB-Lite
# hresetn is released in step with hclk, as AHB-Lite asks, and resets the AHB-Lite port directly, so it is timed
# like the bus.
set ahb_inputs [get_ports -filter "direction == input" {ahb_* hresetn}]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$fabric_outside -max 5.0 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0.0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 5.0 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0.0 $ahb_outputs

# Test ports
# Each scan port is timed against its chain's clock, so chain 18 must hold the hclk registers and every other chain
# core_clk registers.
set core_test_inputs [get_ports {scan_en test_mode}]
set core_test_outputs {}
for {set chain 0} {$chain < 18} {incr chain} {
    lappend core_test_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_test_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 3.0 $core_test_inputs
set_input_delay {*}$core_outside -min 0.0 $core_test_inputs
set_output_delay {*}$core_outside -max 3.0 $core_test_outputs
set_output_delay {*}$core_outside -min 0.0 $core_test_outputs
set_input_delay {*}$fabric_outside -max 3.0 [get_ports {scan_in[18]}]
set_input_delay {*}$fabric_outside -min 0.0 [get_ports {scan_in[18]}]
set_output_delay {*}$fabric_outside -max 3.0 [get_ports {scan_out[18]}]
set_output_delay {*}$fabric_outside -min 0.0 [get_ports {scan_out[18]}]

# Core reset
# core_rst_n is asserted and released at any time and reaches only u_rst_sync_core, so its paths are bounded
set_max_delay 7.4 -ignore_clock_latency -from [get_ports core_rst_n]
# An asynchronous reset has no hold race
set_false_path -hold -from [get_ports core_rst_n]

# Register bus bridge
# Return the registers that drive the named nets
# A name that matches nothing stops the read, since an empty -from would widen the bound to every path.
proc registers_driving {names} {
    set registers {}
    foreach name $names {
        set nets [get_nets -quiet $name]
        if {[llength $nets] == 0} {
            error "registers_driving: no net matches $name"
        }
        lappend registers {*}[get_cells -of_objects [get_pins -of_objects $nets -filter "direction == output"]]
    }
    return $registers
}

# Crossings into core_clk
set fabric_state [registers_driving {u_bridge.fabric_alive_q core_ready}]
set fabric_request [registers_driving {u_bridge.request_tag_q bus_address* bus_write bus_wdata*}]
# The fabric side's state reaches the first stages of u_sync_fabric and u_sync_echo, which allow one core period
set_max_delay 7.4 -ignore_clock_latency -from $fabric_state -to [get_clocks core_clk]
# An asynchronous sample has no hold race
set_false_path -hold -from $fabric_state -to [get_clocks core_clk]
# The request tag reaches u_sync_request, and the payload is held from the tag's toggle until the core side has
# taken it
set_max_delay 7.4 -ignore_clock_latency -from $fabric_request -to [get_clocks core_clk]
# The payload is stable long before the synchronized tag enables its capture
set_false_path -hold -from $fabric_request -to [get_clocks core_clk]

# Crossings into hclk
set core_state [registers_driving {u_bridge.alive_q}]
set core_response [registers_driving {u_bridge.response_tag_q bus_rdata*}]
# The core side's state reaches the first stage of u_sync_alive, which allows one core period
set_max_delay 7.4 -ignore_clock_latency -from $core_state -to [get_clocks hclk]
# An asynchronous sample has no hold race
set_false_path -hold -from $core_state -to [get_clocks hclk]
# The response tag reaches u_sync_response, and the response data is held from the tag's change until the fabric
# side has taken it
set_max_delay 7.4 -ignore_clock_latency -from $core_response -to [get_clocks hclk]
# The response data is stable long before the synchronized tag enables its capture
set_false_path -hold -from $core_response -to [get_clocks hclk]
