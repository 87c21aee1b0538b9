# Clock nets of the top: routed first, on M4 to M7, and held near their length
# In chambeshi_are-route-15 global routing took the clock nets of the
# spine's foot round its congestion, and the estimated latency at the
# transmit ring rose from 760 ps at the tree to 1,290 ps at SS, against
# 910 ps at A_Q: hold repair then put 9,000 buffers on the ring's inputs.
# A net with a greatest length goes first and gives way last.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set held 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set x0 ""
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    if {$x0 eq ""} {
      lassign [list $x $y $x $y] x0 y0 x1 y1
    } else {
      set x0 [expr {min($x0, $x)}]
      set y0 [expr {min($y0, $y)}]
      set x1 [expr {max($x1, $x)}]
      set y1 [expr {max($y1, $y)}]
    }
  }
  if {$x0 eq ""} continue
  set span [expr {(($x1 - $x0) + ($y1 - $y0)) / double($dbu)}]
  set pins [llength [$net getITerms]]
  # A tree over n sinks in a box is about sqrt(n) times its half perimeter
  # at most; leaves of 20 sinks take about twice it.
  set length [expr {$span * max(1.0, sqrt($pins) / 2.0) * 1.3 + 10.0}]
  set_net_routing -layers M4-M7 -max_length $length [get_nets [$net getName]]
  incr held
}
if {!$held} {
  error "clock_routes.tcl: no clock net found"
}
puts "Clock routes: $held clock nets routed first on M4 to M7, each held to about its tree's length"
