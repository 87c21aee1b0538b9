# are_slice, functional mode (ps, fF)

set period 888.8

# Core clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan held off
# The layout flow sets SDC_FREE_TEST_PORTS to leave scan_en free, so that
# shift paths get hold repair in the same session. scan_en itself is then
# cut, because both modes hold it constant and its fanout is no path of
# theirs. Paths into the scan inputs stay timed at this mode's period, as
# sign-off times them (chambeshi_are-signoff-1). test_mode stays held, since
# the reset bypass it selects is no path of either mode.
if {[info exists ::env(SDC_FREE_TEST_PORTS)]} {
  set_false_path -from [get_ports scan_en]
} else {
  set_case_analysis 0 [get_ports scan_en]
}
# Test mode is off in functional operation
set_case_analysis 0 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their arcs get 10%
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# Boundary budgets
# The slice abuts the spine, and every data port has a register right behind
# it. The top's side of such a path carries the spine wire and its repeaters,
# so it gets 600 ps of the period, and the slice keeps the rest for a port
# buffer and the register.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set boundary 600

# Configuration
set config [get_ports {cfg_*}]
set_input_delay {*}$outside -max $boundary $config
set_input_delay {*}$outside -min 0 $config

# Fill
set fill [get_ports {fill_*}]
set_input_delay {*}$outside -max $boundary $fill
set_input_delay {*}$outside -min 0 $fill

# Receive
set receive [get_ports {rx_*}]
set_input_delay {*}$outside -max $boundary $receive
set_input_delay {*}$outside -min 0 $receive

# Output port and its handshakes, and the sent reports of mac_tx
# The header and data of out_* pass one AND-OR gate after their launch
# registers, which the slice's share of the period still holds.
set_input_delay {*}$outside -max $boundary [get_ports {tx_grant wb_grant tx_sent*}]
set_input_delay {*}$outside -min 0 [get_ports {tx_grant wb_grant tx_sent*}]
set output [get_ports {tx_offer tx_offer_single wb_offer out_*}]
set_output_delay {*}$outside -max $boundary $output
set_output_delay {*}$outside -min 0 $output

# Pop and status
set status [get_ports {pop_* status_*}]
set_output_delay {*}$outside -max $boundary $status
set_output_delay {*}$outside -min 0 $status

# Reset
# rst reaches every unit's state, so the slice keeps most of the period for
# its buffer tree
set_input_delay {*}$outside -max 250 [get_ports rst]
set_input_delay {*}$outside -min 0 [get_ports rst]

# Scan and test
set_input_delay {*}$outside -max 400 [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode scan_in*}]
set_output_delay {*}$outside -max 400 [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out*}]
