# Functional constraints whose status outputs have lost their output delays
source constraints/are_slice.func.sdc

unset_output_delay -clock clk [get_ports {status_*}]
