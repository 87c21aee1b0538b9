# Knot ECO on the routed database: the nets of the last shorts routed anew
# Detailed routing of the crowded spine beside slice 1 can end with a few
# shorts between wires that further passes over the whole design leave in
# place (route-25: two, one on M2 and one on M4, at x 310 um beside the
# ingest stage's region). Each round reads the router's markers of the
# database, takes away the wires of every net that a marker between wires
# names, and routes those nets again from fresh global routes, with the
# router's seed of that round. No cell moves. Markers against the die's
# notch (a port or fixed metal) are counted apart, since no wire mends
# them. What is left after the last round is printed; sign-off's routing
# and LVS checks judge the result.

foreach name {ECO_DB ECO_DB_OUT ECO_ROUTE_ITERATIONS ECO_MARKER_TOOL ECO_REPORTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco_knots.tcl: $name is not set"
  }
}
source $::env(ECO_MARKER_TOOL)
read_db $::env(ECO_DB)
set block [ord::get_db_block]
file mkdir $::env(ECO_REPORTS)

# One seed a round
set seeds {7 11 13}

proc between_wires {markers} {
  lmap marker $markers {
    if {[lindex $marker 7]} continue
    set marker
  }
}

set round 0
set first_count ""
while 1 {
  incr round
  set markers [route_markers [file join $::env(ECO_REPORTS) knots_$round.rpt]]
  set knots [between_wires $markers]
  set notch [expr {[llength $markers] - [llength $knots]}]
  if {$first_count eq ""} {
    set first_count [llength $knots]
  }
  puts "Knot ECO: check $round, [llength $knots] markers between wires, $notch against the notch"
  foreach knot $knots {
    puts "Knot ECO:   [lindex $knot 0] on [lindex $knot 1] at ([join [lrange $knot 2 5] {, }]), nets [lindex $knot 6]"
  }
  if {![llength $knots] || $round > [llength $seeds]} break

  set nets {}
  foreach knot $knots {
    foreach name [lindex $knot 6] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "eco_knots.tcl: a marker names net $name, which the design does not hold"
      }
      if {[$net getSigType] in {POWER GROUND}} continue
      dict set nets $net 1
    }
  }
  if {![dict size $nets]} {
    puts "Knot ECO: the markers name no signal net; nothing to route"
    break
  }
  # The wires go first, so that the nets keep their global routes and the
  # router takes them anew along those
  foreach net [dict keys $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -start_incremental
  global_route -end_incremental -allow_congestion
  set seed [lindex $seeds [expr {$round - 1}]]
  puts "Knot ECO: round $round, [dict size $nets] nets routed again, seed $seed"
  detailed_route -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -or_seed $seed -verbose 1
  set unwired [lmap net [dict keys $nets] {
    if {[$net getWire] ne "NULL"} continue
    $net getName
  }]
  if {[llength $unwired]} {
    error "eco_knots.tcl: detailed routing left [llength $unwired] nets without wires, first [lindex $unwired 0]"
  }
}

puts "Knot ECO: [llength $knots] markers between wires left, from $first_count"
write_db $::env(ECO_DB_OUT)
