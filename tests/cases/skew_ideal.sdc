# Partition constraints with an ideal clock

create_clock -name core_clk -period 7.407 [get_ports core_clk]
