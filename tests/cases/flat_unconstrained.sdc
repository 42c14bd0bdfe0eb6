# Top constraints that leave the outputs free

create_clock -name core_clk -period 7.407 [get_ports core_clk]
create_clock -name hclk -period 10.0 [get_ports hclk]
set_propagated_clock [all_clocks]
set_input_delay -clock core_clk 3.0 [get_ports -filter "direction == input" {vin_* iout_*}]
