# Detailed routing again for the nets that routing left open
# Sign-off's extraction writes a net whose wires touch none of its pins with
# no connections, and its timer then refuses the whole file, so the routed
# database is taken back through the router for those nets alone: their
# wires are removed, global routing gives them new guides, and detailed
# routing runs two passes.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set block [ord::get_db_block]

# Open nets from the last detailed routing report
set report_file $::env(REPORTS_DIR)/5_route_drc.rpt
set channel [open $report_file]
set open_nets {}
set in_open 0
while {[gets $channel line] >= 0} {
  if {[string match "violation type: *" $line]} {
    set in_open [string equal $line "violation type: Open"]
  } elseif {$in_open && [regexp {srcs: net:(\S+)} $line -> name]} {
    if {$name ni $open_nets} {
      lappend open_nets $name
    }
  }
}
close $channel
puts "Reroute: [llength $open_nets] open nets in $report_file"
if {![llength $open_nets]} {
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
  exit
}

global_route -start_incremental
foreach name $open_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "reroute_opens.tcl: no net $name"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log -droute_end_iter 1 -verbose 1
if {![design_is_routed]} {
  puts "Reroute: detailed routing still leaves open nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
