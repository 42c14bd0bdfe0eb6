# Partition constraints that leave the outputs free

create_clock -name core_clk -period 7.407 [get_ports core_clk]
set_input_delay -clock core_clk -max 4.0 [all_inputs -no_clocks]
set_input_delay -clock core_clk -min 0.0 [all_inputs -no_clocks]
