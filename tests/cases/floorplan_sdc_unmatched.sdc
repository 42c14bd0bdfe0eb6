# Partition constraints with a name that matches no port

source constraints/fdlm_part_func.sdc

# Misspell a port, which check_constraints must reject
set_false_path -hold -to [get_ports iout_date*]
