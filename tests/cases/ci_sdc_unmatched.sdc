# Functional constraints with exceptions on a port and registers that the slice lacks
source constraints/are_slice.func.sdc

set_false_path -from [get_ports cfg_mode]
set_multicycle_path 2 -setup -to [get_cells {u_retired.state_reg*}]
