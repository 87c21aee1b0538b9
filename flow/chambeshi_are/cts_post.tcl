# Top registers against the slices, on the built tree
source [file join $::env(DESIGN_DIR) clock_balance.tcl]

# Repair after the clock tree
# The constraints are read again with the tree built, so that the port
# budgets count from the mean arrival, and setup is repaired here. Hold waits
# for global routing. New buffers leave the port regions before the cells
# are legalized.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
report_clock_skew -setup
repair_timing_helper -setup
source [file join $::env(DESIGN_DIR) release_buffers.tcl]
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
