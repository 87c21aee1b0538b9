# Slice pins on the east edge, which faces the spine
# Each group of buses takes its own stretch of the edge, given in um from the
# edge's south end, with the buses in the listed order and their bits
# ascending. clk sits at the middle of the edge, inside the receive stretch.
# Pins are spread evenly over the free M4 and M6 tracks of their stretch; M6
# tracks under the power straps stay free.
set groups {
  {0 33.5 {
    tx_offer tx_offer_single tx_grant tx_sent tx_sent_unit wb_offer wb_grant
    out_valid out_writeback out_first out_last out_kind out_unit out_index out_next out_scale out_seq out_data
  }}
  {33.5 66 {
    rx_valid rx_first rx_last rx_kind rx_unit rx_index rx_gnext rx_scale rx_seq rx_data
  }}
  {66 96.5 {
    fill_early fill_valid fill_first fill_marker fill_final fill_unit fill_index fill_scale fill_data
  }}
  {96.5 101.5 {
    pop_valid pop_unit status_done status_error status_idle status_drop status_retry
    cfg_run cfg_unit_enable cfg_retry_timeout cfg_retry_limit
    scan_in scan_out scan_en test_mode rst
  }}
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Ports by bus
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
    dict lappend bits $bus [list $bit $name]
  } else {
    dict lappend bits $name [list 0 $name]
  }
}

proc ordered_pins {buses bits} {
  set names {}
  foreach bus $buses {
    if {![dict exists $bits $bus]} {
      error "pins.tcl: port $bus is not in the netlist"
    }
    foreach entry [lsort -integer -index 0 [dict get $bits $bus]] {
      lappend names [lindex $entry 1]
    }
  }
  return $names
}

set listed {}
foreach group $groups {
  lappend listed {*}[lindex $group 2]
}
foreach bus [dict keys $bits] {
  if {$bus ni $listed && $bus ne "clk"} {
    error "pins.tcl: port $bus has no place on the edge"
  }
}

# Free tracks
# The grid's M6 straps come in pairs (VDD, VSS) at its pitch, the first
# centred at its offset above the core's lower edge. Pins keep 0.2 um clear.
set strap_pitch $::env(SLICE_M6_PITCH)
set strap_width $::env(SLICE_M6_WIDTH)
set strap_band [expr {2 * $strap_width + $::env(SLICE_M6_SPACING)}]
set strap_start [expr {double([$core yMin]) / $dbu + $::env(SLICE_M6_OFFSET) - $strap_width / 2}]
set clearance 0.2

proc track_slots {block layer_name low high} {
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  set slots {}
  foreach y [$grid getGridY] {
    set y [expr {double($y) / $dbu}]
    if {$y >= $low && $y <= $high} {
      lappend slots [list $y $layer_name]
    }
  }
  return $slots
}

proc under_strap {y start pitch band clearance} {
  set phase [expr {fmod($y - $start + $clearance, $pitch)}]
  if {$phase < 0} { set phase [expr {$phase + $pitch}] }
  return [expr {$phase < $band + 2 * $clearance}]
}

set corner_gap 1.0
set die_low [expr {double([$die yMin]) / $dbu + $corner_gap}]
set die_high [expr {double([$die yMax]) / $dbu - $corner_gap}]
set middle [expr {(double([$die yMin]) + [$die yMax]) / 2 / $dbu}]
set slots {}
foreach slot [concat [track_slots $block M4 $die_low $die_high] [track_slots $block M6 $die_low $die_high]] {
  lassign $slot y layer
  if {$layer eq "M6" && [under_strap $y $strap_start $strap_pitch $strap_band $clearance]} continue
  lappend slots $slot
}
set slots [lsort -real -index 0 $slots]

# Clock at the middle
set nearest {}
foreach slot $slots {
  lappend nearest [list [expr {abs([lindex $slot 0] - $middle)}] {*}$slot]
}
lassign [lindex [lsort -real -index 0 $nearest] 0] -> clock_y clock_layer
set edge_y [expr {double([$die yMin]) / $dbu}]
lassign [lindex $groups 1] low high
if {$clock_y < $edge_y + $low || $clock_y >= $edge_y + $high} {
  error "pins.tcl: clk at y = $clock_y lies outside the receive stretch"
}

# Spread over the free slots
proc spread {names slots} {
  set count [llength $names]
  set room [llength $slots]
  if {$count > $room} {
    error "pins.tcl: $count pins for $room places"
  }
  set placed {}
  for {set i 0} {$i < $count} {incr i} {
    lappend placed [list [lindex $names $i] {*}[lindex $slots [expr {$i * $room / $count}]]]
  }
  return $placed
}

set placements [list [list clk $clock_y $clock_layer]]
foreach group $groups {
  lassign $group low high buses
  set low [expr {$edge_y + $low}]
  set high [expr {$edge_y + $high}]
  set group_slots {}
  foreach slot $slots {
    set y [lindex $slot 0]
    if {$y >= $low && $y < $high && abs($y - $clock_y) > 0.05} {
      lappend group_slots $slot
    }
  }
  lappend placements {*}[spread [ordered_pins $buses $bits] $group_slots]
}

set edge_x [expr {double([$die xMax]) / $dbu}]
foreach placement $placements {
  lassign $placement name y layer
  place_pin -pin_name $name -layer $layer -location [list $edge_x $y] -force_to_die_boundary
}
puts "Slice pins: [llength $placements] on the east edge, clk at y = $clock_y"
