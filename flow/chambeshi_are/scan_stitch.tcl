# Scan chains of the top by location
# Chain k runs from scan_in[k] through a share of the top's own scan flops
# and then through chain k of every slice, in the order of the slices'
# RTL wiring (slice 0 to 7), to scan_out[k]. The top's flops are split by
# clock: each chain takes its hclk flops first, then a lockup latch on hclk,
# then its clk flops. The latch is open while hclk is low, so the clk flop
# behind it sees the hclk flop's data half an hclk cycle late and can't miss
# hold across the two trees.
# Within a clock the flops follow a snake over the die in bands of 20 rows,
# from the north edge, where the AHB-Lite logic stands, down to the south
# band, which ends at its west end, beside slice 0. Chain k takes every
# eighth flop of the snake from the k-th on, so that every chain ends beside
# slice 0's scan inputs and its flops stay near each other. Each SI takes
# the previous flop's QN.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set band_height [expr {20 * 0.27 * $dbu}]
set chain_count 8
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]

# Clock port behind a clock pin, through buffers and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc snake_order {insts core band_height} {
  set keyed {}
  set last_band 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {int(([$core yMax] - $y) / $band_height)}]
    set last_band [expr {max($last_band, $band)}]
    lappend keyed [list $band $x $inst]
  }
  # The last band runs west
  set keyed [lmap entry $keyed {
    lassign $entry band x inst
    list $band [expr {($last_band - $band) % 2 ? $x : -$x}] $inst
  }]
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed {lindex $entry 2}]
}

proc output_net {inst pin} {
  set output [$inst findITerm $pin]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_scan"]
    $output connect $net
  }
  return $net
}

# Top scan flops by clock
set by_clock [dict create hclk {} clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $by_clock $root]} {
    error "scan_stitch.tcl: [$inst getName] is clocked from '$root', neither clk nor hclk"
  }
  dict lappend by_clock $root $inst
}
foreach clock {hclk clk} {
  set ordered($clock) [snake_order [dict get $by_clock $clock] $core $band_height]
  if {[llength $ordered($clock)] < $chain_count} {
    error "scan_stitch.tcl: [llength $ordered($clock)] $clock scan flops for $chain_count chains"
  }
}

# Synchronizers
# A synchronizer's first stage may feed nothing but its second stage, so the
# second stage follows it in the chain, whatever the snake says. A flop is a
# first stage here when its QN reaches the D of another scan flop of the
# same clock, directly or through one buffer or inverter, and nothing else.
proc data_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      foreach load [data_loads $output] {
        lappend loads $load
      }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

proc second_stage {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set loads [data_loads $net]
  if {[llength $loads] != 1} {
    return ""
  }
  set load [lindex $loads 0]
  if {[[$load getMTerm] getName] ne "D" || ![string match SDFH* [[[$load getInst] getMaster] getName]]} {
    return ""
  }
  return [$load getInst]
}

foreach clock {hclk clk} {
  set pairs {}
  foreach inst $ordered($clock) {
    set second [second_stage $inst]
    if {$second ne "" && [lsearch -exact $ordered($clock) $second] >= 0 \
        && [string match *sync* [$inst getName]]} {
      dict set pairs $inst $second
    }
  }
  set seconds [dict values $pairs]
  set kept {}
  foreach inst $ordered($clock) {
    if {$inst in $seconds} continue
    lappend kept $inst
  }
  set ordered($clock) $kept
  set synchronizers($clock) $pairs
  puts "Scan chains: [dict size $pairs] $clock synchronizers kept stage by stage"
}

# Slices in chain order
for {set slice 0} {$slice < 8} {incr slice} {
  set slices($slice) [$block findInst "g_slice\[$slice\].u_slice"]
  if {$slices($slice) eq "NULL"} {
    error "scan_stitch.tcl: no slice instance g_slice\[$slice\].u_slice"
  }
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set slice_input [$slices(0) findITerm "scan_in\[$chain\]"]
  set previous [$slice_input getNet]
  if {$previous eq "NULL"} {
    error "scan_stitch.tcl: scan_in\[$chain\] of slice 0 is not connected"
  }
  $slice_input disconnect
  set counts {}
  foreach clock {hclk clk} {
    set flops {}
    for {set i $chain} {$i < [llength $ordered($clock)]} {incr i $chain_count} {
      lappend flops [lindex $ordered($clock) $i]
    }
    set stitched {}
    foreach inst $flops {
      lappend stitched $inst
      if {[dict exists $synchronizers($clock) $inst]} {
        lappend stitched [dict get $synchronizers($clock) $inst]
      }
    }
    set flops $stitched
    foreach inst $flops {
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst QN]
    }
    lappend counts [llength $flops]

    if {$clock eq "hclk"} {
      set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
      [$lockup findITerm CLK] connect [[[lindex $flops end] findITerm CLK] getNet]
      [$lockup findITerm D] connect $previous
      set previous [output_net $lockup Q]
      lassign [[lindex $flops end] getLocation] x y
      $lockup setLocation $x $y
      $lockup setPlacementStatus PLACED
    }
  }
  $slice_input connect $previous
  puts "Scan chain $chain: [lindex $counts 0] hclk flops, a lockup latch, [lindex $counts 1] clk flops, then the slices"
}

source [file join $::env(DESIGN_DIR) release_buffers.tcl]
