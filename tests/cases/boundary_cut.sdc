# Top functional constraints with the partition boundary cut

source [file join [file dirname [info script]] .. .. constraints fdlm_func.sdc]

# Cut every path through a partition pin
set_false_path -through [get_pins u_part*/*]
