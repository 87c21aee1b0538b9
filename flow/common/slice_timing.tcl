# Slice timing at placement (slow corner, 5% OCV, setup uncertainty 27 ps)
source flow/common/load_slice_slow.tcl
set report_dir $::env(REPORT_DIR)

report_wns -digits 1 > $report_dir/wns.txt
report_tns -digits 1 > $report_dir/tns.txt
report_worst_slack -min -digits 1 > $report_dir/hold.txt
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 \
  > $report_dir/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/hold_paths.txt

# Worst endpoints with their depth
# A path's pins run from its end back to the clock port. Depth counts the
# cells after the launching register or port up to the end, buffers and
# inverters included, and then without them.
set table [open $report_dir/worst_endpoints.tsv w]
puts $table "slack_ps\tstartpoint\tendpoint\tcells\tlogic_cells"
foreach path_end [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set start [$path_end startpoint]
  set start_inst [$start instance]
  set cells {}
  foreach pin [[$path_end path] pins] {
    if {$pin eq $start} break
    set inst [$pin instance]
    if {$inst eq "NULL" || $inst eq $start_inst} continue
    set name [get_full_name $inst]
    if {$name ni $cells} {
      lappend cells $name
    }
  }
  set end_inst [[$path_end pin] instance]
  if {$end_inst ne "NULL"} {
    set cells [lrange $cells 1 end]
  }
  set logic 0
  foreach name $cells {
    if {![regexp {^(BUF|INV|HB)} [get_property [get_cells $name] ref_name]]} {
      incr logic
    }
  }
  puts $table [format "%.1f\t%s\t%s\t%d\t%d" [expr {[$path_end slack] * 1e12}] \
    [get_full_name $start] [get_full_name [$path_end pin]] [llength $cells] $logic]
}
close $table

# Thresholds
set counts {}
set total 0
foreach inst [get_cells *] {
  set ref [get_property $inst ref_name]
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $ref -> vt]} continue
  dict incr counts $vt
  incr total
}
set vt_file [open $report_dir/thresholds.txt w]
dict for {vt count} $counts {
  puts $vt_file [format "%-3s %6d %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
close $vt_file

puts "WNS [string trim [exec cat $report_dir/wns.txt]] TNS [string trim [exec cat $report_dir/tns.txt]]"
