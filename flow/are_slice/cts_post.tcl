# Repair after the clock tree
# Port budgets follow the tree's mean arrival, so the constraints are read
# again with the tree built, and setup is repaired here rather than by the
# stock step, which would still use the budgets of ideal clocks. Hold waits
# for global routing.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
report_clock_skew -setup
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
