# Repair on the global routes
# Hold is repaired here rather than after the clock tree, against the wires
# that global routing found. Repaired earlier, against placement estimates,
# the padding on the slice's input ports came on top of long port wires and
# took their setup slack (are_slice-route-2). Setup goes first with the HB
# delay cells barred, then hold may use them.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -global_routing
repair_design_helper
repair_timing_helper -setup

# Global routes read setup 60 to 130 ps worse than sign-off's extraction
# (are_slice-route-3), so hold repair may take setup slack that they show as
# gone; otherwise it leaves the input ports' padding short.
# A level whose hold stage on the routed layout follows may keep setup here
# (HOLD_KEEPS_SETUP): at the top, padding against the global routes took
# up to 500 ps from slice-to-register paths of the chains
# (chambeshi_are-route-17), and the rest of hold is left to that stage.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]

# Buffers keep their size through hold repair, which inserts delay cells
# only. Hold repair with setup allowed to go resized port buffers, and the
# buffers that setup repair had put in their place, into HB cells, whose
# weak drive on the port wires cost 22 ps of setup at sign-off
# (are_slice-route-7, 0.2 ps with the port buffers alone kept in
# are_slice-route-8).
# Buffers that an earlier step holds (the top's fanout buffers) stay held.
set kept_buffers {}
foreach cell [get_cells -quiet -filter "ref_name =~ BUF*"] {
  if {![[sta::sta_to_db_inst $cell] isDoNotTouch]} {
    lappend kept_buffers $cell
  }
}
set_dont_touch $kept_buffers
if {[info exists ::env(HOLD_KEEPS_SETUP)] && $::env(HOLD_KEEPS_SETUP)} {
  repair_timing_helper -hold -max_buffer_percent 40
} else {
  repair_timing_helper -hold -max_buffer_percent 40 -allow_setup_violations
}
unset_dont_touch $kept_buffers
set_dont_use $::env(DONT_USE_CELLS)

# A level may repair again after hold, from a script of its own
set after_hold [file join $::env(DESIGN_DIR) after_hold_repair.tcl]
if {[file exists $after_hold]} {
  source $after_hold
}

# New cells are legalized and their nets routed again
set release [file join $::env(DESIGN_DIR) release_buffers.tcl]
if {[file exists $release]} {
  source $release
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
