# Line-end partition, functional mode

# Core clock
create_clock -name core_clk -period 7.407 [get_ports core_clk]
set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Propagate after the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Scan enable
# Sign-off sets HOLD_MODE_PINS and holds scan_en here. The flow leaves it free, so that it also repairs the shift
# paths, which this period and these budgets cover with margin. test_mode reaches no cell of the partition.
if {[info exists ::env(HOLD_MODE_PINS)]} {
    # Functional mode keeps scan shift off
    set_case_analysis 0 [get_ports scan_en]
} else {
    # Leave the shift enable's setup to the shift mode
    # scan_en changes only around a shift, whose 40 ns clock the shift constraints time, so the flow repairs its
    # hold paths here but not a 7.4 ns setup that no functional cycle has.
    set_false_path -setup -from [get_ports scan_en]
}

# Fanout limit of the kit's Liberty
set_max_fanout 8 [current_design]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Beat, wave and register bus ports
set data_inputs [get_ports -filter "direction == input" {vin_* win_* cfg_*}]
set data_outputs [get_ports -filter "direction == output" {vin_* iout_* wout_* cfg_*}]
set_input_delay {*}$outside -max 4.0 $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max 4.0 $data_outputs
set_output_delay {*}$outside -min 0.0 $data_outputs

# Reset and test ports
# The distributed reset leaves the top's last distribution register on core_clk, so its release is timed like data.
# That register sits beside the partition's pins, so 2.0 ns outside leaves the rest of the cycle to the reset tree
# across the partition.
set control_inputs [get_ports {core_rst_n scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max 2.0 $control_inputs
set_input_delay {*}$outside -min 0.0 $control_inputs
set_output_delay {*}$outside -max 2.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
