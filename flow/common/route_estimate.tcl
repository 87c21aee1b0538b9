# Global routing of the placed slice, as a first look at congestion
# The layer adjustment is the platform's (0.25). Nothing is written back.
source flow/common/load_slice_slow.tcl
set report_dir $::env(REPORT_DIR)

set_global_routing_layer_adjustment M2-M6 0.25
set_routing_layers -signal M2-M6 -clock M4-M6
global_route -congestion_report_file $report_dir/congestion.rpt -allow_congestion -verbose

estimate_parasitics -global_routing
report_wns -digits 1
report_tns -digits 1
