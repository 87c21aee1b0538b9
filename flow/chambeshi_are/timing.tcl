# Timing of the placed top at the slow corner
# The slices are timed by their view, so paths inside them are left out.

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set reports $::env(TOP_REPORTS)
file mkdir $reports

foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz] {
      read_liberty $lib
    }
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
read_liberty $::env(SLICE_LIB)

read_db $::env(TOP_DB)
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

report_wns > $reports/wns.txt
report_tns > $reports/tns.txt
report_worst_slack -min > $reports/hold.txt
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt

# Worst setup paths by start, end, depth and span
# The span is the Manhattan distance from the startpoint to the endpoint.
proc pin_xy {pin} {
  if {[get_property $pin is_port]} {
    set box [[[ord::get_db_block] findBTerm [get_full_name $pin]] getBBox]
    return [list [$box xCenter] [$box yCenter]]
  }
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list $x $y]
}

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set summary [open $reports/worst_paths.txt w]
puts $summary [format "%-9s %-6s %-8s %-60s %s" slack_ps depth span_um startpoint endpoint]
foreach path [find_timing_paths -path_delay max -group_path_count 30 -sort_by_slack] {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [get_name [get_property $pin instance]]
    if {[lsearch -exact $cells $inst] < 0} {
      lappend cells $inst
    }
  }
  lassign [pin_xy [get_property $path startpoint]] x0 y0
  lassign [pin_xy [get_property $path endpoint]] x1 y1
  set span [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  puts $summary [format "%-9.1f %-6d %-8.0f %-60s %s" [get_property $path slack] \
    [expr {max(0, [llength $cells] - 1)}] $span \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $summary

puts [exec cat $reports/wns.txt $reports/tns.txt $reports/hold.txt]
puts [exec head -12 $reports/worst_paths.txt]
