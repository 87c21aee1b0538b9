# Slice pins on the east edge, which faces the spine
# Buses stand in this order from south to north, each with its bits in
# ascending order, and clk sits at the middle of the edge. Fill and receive
# take the south half, transmit and write-back the north half, so that the
# wires into the block queue (fill) and out of it (transmit) leave the port
# registers in different halves of the edge. Pins are spread
# evenly over the free M4 and M6 tracks of each half of the edge; M6 tracks
# under the power straps stay free.
set south_buses {
  scan_in scan_out scan_en test_mode rst
  cfg_run cfg_unit_enable cfg_retry_timeout cfg_retry_limit
  fill_early fill_valid fill_first fill_marker fill_final fill_unit fill_index fill_scale fill_data
  rx_valid rx_first rx_last rx_kind rx_unit rx_index rx_gnext rx_scale rx_seq rx_data
}
set north_buses {
  tx_offer tx_offer_single tx_grant tx_valid tx_first tx_last tx_kind tx_unit tx_index tx_next tx_scale tx_seq tx_data
  wb_offer wb_grant wb_valid wb_first wb_last wb_unit wb_index wb_scale wb_data
  pop_valid pop_unit
  status_done status_error status_idle status_drop status_retry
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

set south [ordered_pins $south_buses $bits]
set north [ordered_pins $north_buses $bits]
foreach bus [dict keys $bits] {
  if {$bus ni $south_buses && $bus ni $north_buses && $bus ne "clk"} {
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
set south_slots {}
set north_slots {}
foreach slot $slots {
  if {[lindex $slot 0] < $clock_y - 0.05} { lappend south_slots $slot }
  if {[lindex $slot 0] > $clock_y + 0.05} { lappend north_slots $slot }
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

set edge_x [expr {double([$die xMax]) / $dbu}]
set placements [concat [list [list clk $clock_y $clock_layer]] [spread $south $south_slots] [spread $north $north_slots]]
foreach placement $placements {
  lassign $placement name y layer
  place_pin -pin_name $name -layer $layer -location [list $edge_x $y] -force_to_die_boundary
}
puts "Slice pins: [llength $placements] on the east edge, clk at y = $clock_y"
