# Setup repair on the placement
# The stock flow repairs timing only after the clock tree. The slice's long
# paths to the SRAMs and the ports are placement's to mend, so setup is
# repaired here, under ideal clocks, and the cells legalized again. Hold
# waits for the tree.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
estimate_parasitics -placement
report_worst_slack -max
report_tns
