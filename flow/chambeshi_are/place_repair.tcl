# Setup repair on the placement
# As in the slice, setup is repaired here under ideal clocks, because the
# stock flow leaves timing to the clock tree step. An electrical repair goes
# first, since the setup repair leaves some long wires over the slew limit.
# New buffers leave the port regions before each legalization.
set release [file join [file dirname [info script]] release_buffers.tcl]
set_dont_use $::env(DONT_USE_CELLS)

estimate_parasitics -placement
repair_design
source $release
detailed_placement

estimate_parasitics -placement
repair_timing -setup -repair_tns 100
source $release
detailed_placement
optimize_mirroring

estimate_parasitics -placement
report_worst_slack -max
report_tns
