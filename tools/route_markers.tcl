# Router markers of a routed database, for the knot ECO
# (flow/common/eco_knots.tcl). laypnr's detailed_route -check_only counts
# the violations left without routing anything and writes them to a report,
# one entry of a type, a source line and a box each. route_markers returns
# one list a marker: type, layer, x0, y0, x1, y1 in microns, the nets it
# names, and 1 if it names an obstruction (a port or fixed metal against the
# die's notch, which no wire mends), else 0. A report line that fits none of
# the three forms stops the stage.

proc route_markers {report} {
  detailed_route -check_only -output_drc $report -verbose 0
  if {![file exists $report]} {
    error "route_markers: the router wrote no report $report"
  }
  set markers {}
  set type ""
  set srcs ""
  set fh [open $report]
  while {[gets $fh line] >= 0} {
    if {[string trim $line] eq ""} continue
    if {[regexp {^violation type: (\S+)} $line -> type]} continue
    if {[regexp {^\s*srcs: (.*)$} $line -> srcs]} continue
    if {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
        $line -> x0 y0 x1 y1 layer]} {
      set nets {}
      set obstruction 0
      foreach source $srcs {
        if {[string match net:* $source]} {
          lappend nets [string range $source 4 end]
        } elseif {[string match obstruction* $source]} {
          set obstruction 1
        }
      }
      lappend markers [list $type $layer $x0 $y0 $x1 $y1 $nets $obstruction]
      continue
    }
    close $fh
    error "route_markers: unparsed line in $report: $line"
  }
  close $fh
  return $markers
}
