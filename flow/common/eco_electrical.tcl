# Slew ECO on the routed database
# Detailed routing makes some long nets longer than their global routes, and
# sign-off then finds their loads over the slew limit (29 pins on route-10).
# The repair reads sign-off's extraction of this layout, buffers or upsizes
# the drivers of those nets, places only the new and resized cells, and
# routes only the nets that touch them.

foreach name {ECO_DB_OUT ECO_ROUTE_ITERATIONS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco_electrical.tcl: $name is not set"
  }
}
source [file join [file dirname [info script]] eco_session.tcl]

# Load pins over the limit at either corner
proc slew_misses {} {
  expr {[sta::max_slew_violation_count]}
}

set before [slew_misses]
puts "Electrical ECO: $before pins over the slew limit before"
report_check_types -max_slew -violators

set masters {}
foreach inst [$block getInsts] {
  dict set masters $inst [[$inst getMaster] getName]
}

set fillers [lsort -unique [lmap inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_SPACER"} continue
  $master getName
}]]

if {$before} {
  remove_fillers
  global_route -start_incremental

  # The limit is the library's and sign-off's; the margin covers the wires
  # that routing the changed nets again adds.
  repair_design -slew_margin 20 -cap_margin 10

  # New and resized cells move, every other cell stays
  set changed {}
  foreach inst [$block getInsts] {
    if {![dict exists $masters $inst] || [dict get $masters $inst] ne [[$inst getMaster] getName]} {
      dict set changed $inst 1
    }
  }
  set added [llength [lmap inst [dict keys $changed] {
    if {[dict exists $masters $inst]} continue
    set inst
  }]]
  puts "Electrical ECO: $added cells added, [expr {[dict size $changed] - $added}] resized"

  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # Every net of a changed cell is routed again
  set nets {}
  foreach inst [dict keys $changed] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets $net 1
      }
    }
  }
  foreach net [dict keys $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -allow_congestion
  detailed_route -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1
  set unwired [lmap net [dict keys $nets] {
    if {[$net getWire] ne "NULL"} continue
    $net getName
  }]
  if {[llength $unwired]} {
    error "eco_electrical.tcl: detailed routing left [llength $unwired] changed nets without wires, first [lindex $unwired 0]"
  }
  puts "Electrical ECO: [dict size $nets] changed nets routed"

  if {[llength $fillers]} {
    filler_placement $fillers
  }
  global_connect
  check_placement
}

# The new nets have no extraction in this session; sign-off's next
# extraction gives the reading that counts.
puts "Electrical ECO: $before pins over the slew limit before the repair, [slew_misses] after with the new nets unextracted"
write_db $::env(ECO_DB_OUT)
