# Pin placement
# Every bus keeps its bits in ascending order along the edge, west to east or
# south to north. Bits alternate between two layers, so that each layer sees
# a pin only every second step.

source [file join [file dirname [info script]] geometry.tcl]

set tech [ord::get_db_tech]

proc bus_bits {block name} {
  set prefix "$name\["
  set bits {}
  foreach bterm [$block getBTerms] {
    set bterm_name [$bterm getName]
    if {$bterm_name == $name} {
      return [list $bterm_name]
    }
    if {[string first $prefix $bterm_name] == 0} {
      set index [string range $bterm_name [string length $prefix] end-1]
      if {[string is integer -strict $index]} {
        lappend bits [list $index $bterm_name]
      }
    }
  }
  if {$bits == {}} {
    error "no port named $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Places the buses in order along one edge, centred between low and high.
proc place_edge {block edge buses low high step layers} {
  upvar 1 die_width die_width die_height die_height notch_x0 notch_x0 notch_y0 notch_y0 dbu dbu
  set ports {}
  foreach bus $buses {
    lappend ports {*}[bus_bits $block $bus]
  }
  set span [expr {([llength $ports] - 1) * $step}]
  if {$span > $high - $low} {
    error "[llength $ports] pins do not fit on $edge between $low and $high um"
  }
  set position [expr {($low + $high - $span) / 2.0}]
  set index 0
  foreach port $ports {
    set layer [[ord::get_db_tech] findLayer [lindex $layers [expr {$index % [llength $layers]}]]]
    set grid [$block findTrackGrid $layer]
    set width [expr {[$layer getWidth] / double($dbu)}]
    set length [expr {max(4.0 * $width, [$layer getArea] / double($dbu * $dbu) / $width)}]
    set length [expr {ceil($length * 250.0) / 250.0}]
    if {[$layer getDirection] == "VERTICAL"} {
      lassign [$grid getGridPatternX 0] origin count pitch
    } else {
      lassign [$grid getGridPatternY 0] origin count pitch
    }
    set track [expr {round(($position * $dbu - $origin) / double($pitch))}]
    set on_track [expr {($origin + $track * $pitch) / double($dbu)}]
    switch $edge {
      south       { set location [list $on_track [expr {$length / 2.0}]] }
      north       { set location [list $on_track [expr {$die_height - $length / 2.0}]] }
      east        { set location [list [expr {$die_width - $length / 2.0}] $on_track] }
      notch_west  { set location [list [expr {$notch_x0 - $length / 2.0}] $on_track] }
      notch_south { set location [list $on_track [expr {$notch_y0 - $length / 2.0}]] }
    }
    if {[$layer getDirection] == "VERTICAL"} {
      set size [list $width $length]
    } else {
      set size [list $length $width]
    }
    place_pin -pin_name $port -layer [$layer getName] -location $location -pin_size $size
    set position [expr {$position + $step}]
    incr index
  }
}

set margin 1.0
set pin_step 0.192

# Clocks, resets, test and AHB-Lite on the north edge, over the spine
place_edge $block north {
  scan_in scan_en test_mode rst_n hresetn hclk
  ahb_hsel ahb_htrans ahb_hwrite ahb_hsize ahb_hburst ahb_hprot ahb_hready
  ahb_haddr ahb_hwdata ahb_hrdata ahb_hreadyout ahb_hresp
} [expr {$spine_x0 + $margin}] [expr {$spine_x1 - $margin}] 0.288 {M5 M7}

# MAC TX and the scan outputs on the south edge, under the spine
# The slices cover the rest of the south edge's west half up to M6, and the
# output registers sit at their pins. The scan chains end in the last slice
# of the east stack, at the foot of the spine.
place_edge $block south {
  mac_tx_tvalid mac_tx_tready mac_tx_tlast mac_tx_tuser mac_tx_tdata scan_out
} [expr {$spine_x0 + $margin}] [expr {$spine_x1 - $margin}] 0.096 {M5 M7}

# MAC RX on the east edge, beside the east stack
# The input registers stay in the east strip, which also reaches the south
# edge's east half where the ECO moves this bus.
place_edge $block east {
  mac_rx_tvalid mac_rx_tready mac_rx_tlast mac_rx_tuser mac_rx_tdata
} $margin [expr {$east_stack_top - $margin}] $pin_step {M4 M6}

# Core clock at the notch's inner corner
place_edge $block notch_west {clk} \
  $notch_y0 [expr {$notch_y0 + 2.0 * $margin}] $pin_step {M6}

# DMA ingest on the notch's west-facing edge
place_edge $block notch_west {
  ingest_tvalid ingest_tready ingest_tlast ingest_tuser ingest_tdata
  ingest_req_valid ingest_req_ready ingest_req_unit ingest_req_blocks
} [expr {$notch_y0 + 4.0 * $margin}] [expr {$die_height - $margin}] $pin_step {M4 M6}

# DMA write-back on the notch's south-facing edge, packed from its inner
# corner, over the write-back ring at the band's west end
set writeback_buses {writeback_tvalid writeback_tready writeback_tlast writeback_tuser writeback_tdata}
set writeback_count 0
foreach bus $writeback_buses {
  incr writeback_count [llength [bus_bits $block $bus]]
}
set writeback_x0 [expr {$notch_x0 + $margin}]
set writeback_x1 [expr {$writeback_x0 + ($writeback_count - 1) * $pin_step + 0.001}]
if {$writeback_x1 > $die_width - $margin} {
  error "$writeback_count write-back pins do not fit on the notch's south edge"
}
place_edge $block notch_south $writeback_buses $writeback_x0 $writeback_x1 $pin_step {M5 M7}

# Every port must have a place above
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] == "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {$unplaced != {}} {
  error "ports without a place: [lrange $unplaced 0 20]"
}
