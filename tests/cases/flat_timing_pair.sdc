# Flat timing cases, one mode (ps, fF)

create_clock -name clk -period 400 [get_ports clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 100 [get_ports a]
set_input_delay {*}$core -min 50 [get_ports a]
set_output_delay {*}$core -max 100 [get_ports y]
set_output_delay {*}$core -min 0 [get_ports y]
