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

# Faster thresholds first
# With ECO_SLEW_SWAP_FIRST set, the driver of each net over the limit is
# first tried at a faster threshold, which keeps its layout, so no wire
# moves. A swap is kept if the net then meets the limit and neither the
# total hold miss nor the worst setup slack grows worse.
proc slew_pins {} {
  sta::with_output_to_variable text {report_check_types -max_slew -violators}
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return $pins
}

proc net_slew_misses {net} {
  set names [lmap pin [get_pins -quiet -of_objects $net] {get_full_name $pin}]
  set count 0
  foreach name [slew_pins] {
    if {$name in $names} {
      incr count
    }
  }
  return $count
}

if {$before && [info exists ::env(ECO_SLEW_SWAP_FIRST)] && $::env(ECO_SLEW_SWAP_FIRST)} {
  set swapped 0
  set done {}
  foreach name [slew_pins] {
    set net [get_nets -of_objects [get_pins $name]]
    set net_name [get_full_name $net]
    if {[dict exists $done $net_name]} continue
    dict set done $net_name 1
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} continue
    set cell [$driver instance]
    set original [get_property $cell ref_name]
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $original -> stem vt]} continue
    set hold_before [lmap corner {slow fast} {total_negative_slack -min -corner $corner}]
    set setup_before [worst_slack -max]
    set kept 0
    foreach faster [dict get {R {L SL} L {SL}} $vt] {
      replace_cell $cell $stem$faster
      set hold_after [lmap corner {slow fast} {total_negative_slack -min -corner $corner}]
      set hold_kept [expr {[lindex $hold_after 0] >= [lindex $hold_before 0] - 1e-6 && [lindex $hold_after 1] >= [lindex $hold_before 1] - 1e-6}]
      if {[net_slew_misses $net] == 0 && $hold_kept && [worst_slack -max] >= min($setup_before, 0)} {
        puts "Electrical ECO: [get_full_name $cell] $original -> $stem$faster for $net_name"
        incr swapped
        set kept 1
        break
      }
    }
    if {!$kept} {
      replace_cell $cell $original
    }
  }
  puts "Electrical ECO: $swapped drivers swapped to a faster threshold, [slew_misses] pins over the limit left"
}

if {[slew_misses]} {
  remove_fillers
  global_route -start_incremental

  # The limit is the library's and sign-off's; the margin covers the wires
  # that routing the changed nets again adds. A second pass on a fresh
  # extraction gives a margin of its own (ECO_SLEW_MARGIN, in percent; the
  # capacitance margin is half of it).
  set slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 20}]
  repair_design -slew_margin $slew_margin -cap_margin [expr {$slew_margin / 2.0}]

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
