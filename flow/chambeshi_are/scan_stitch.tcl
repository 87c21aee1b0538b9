# Scan chains of the top by location
# Chain k enters at scan_in[k] through chain k of every slice, in the order
# of the slices' RTL wiring (slice 0 to 7), and then runs through a share of
# the top's own scan flops to scan_out[k]. The top's flops come last so that
# every slice input stays wired as in the RTL, and only scan_out is rewired.
# They are split by clock: the clk flops first, then a lockup latch on clk,
# then the hclk flops. The latch is open while clk is low, so the hclk flop
# behind it sees the clk flop's data half a cycle late and can't miss hold
# across the two trees.
# Within a clock the flops follow a snake over the die in bands of 20 rows,
# from the south band, where slice 7 ends its chains, up to the north edge,
# where the AHB-Lite logic and the scan_out pins stand. Chain k takes every
# eighth flop of the snake from the k-th on, so that its flops stay near
# each other. Each SI takes the previous flop's QN.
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
# Flops by clock branch
# Consecutive flops of a chain should share their clock down to the leaves,
# since the clock path that they do not share costs hold margin at 5% derate.
# So the snake visits one branch after another: the flops behind each clock
# gate, and the ungated flops of each 80 um square, as clock_trunk.tcl
# groups them. Branches follow the snake by their first flop.
proc branch_order {insts core band_height dbu} {
  set snake [lreverse [snake_order $insts $core $band_height]]
  set bin_size [expr {80 * $dbu}]
  set branches [dict create]
  foreach inst $snake {
    set net [[$inst findITerm CLK] getNet]
    if {[llength [$net getBTerms]]} {
      lassign [$inst getLocation] x y
      set key "square_[expr {$x / $bin_size}]_[expr {$y / $bin_size}]"
    } else {
      set key [$net getName]
    }
    dict lappend branches $key $inst
  }
  set ordered {}
  dict for {key members} $branches {
    lappend ordered {*}$members
  }
  return $ordered
}

foreach clock {hclk clk} {
  set ordered($clock) [branch_order [dict get $by_clock $clock] $core $band_height $dbu]
  puts "Scan chains: [llength $ordered($clock)] $clock flops"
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

# Slice 7 in chain order
set last_slice [$block findInst "g_slice\[7\].u_slice"]
if {$last_slice eq "NULL"} {
  error "scan_stitch.tcl: no slice instance g_slice\[7\].u_slice"
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set slice_output [$last_slice findITerm "scan_out\[$chain\]"]
  set previous [$slice_output getNet]
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$previous eq "NULL" || $port eq "NULL"} {
    error "scan_stitch.tcl: scan_out\[$chain\] of slice 7 or of the top is not connected"
  }

  # The port keeps its repeaters, if placement has given it some
  # Timing repair may have put buffers or an inverter pair ahead of the
  # port's own buffer, so the chain is cut where the first repeater from
  # slice 7 begins. An odd count of inverters would turn the chain's last
  # value over, and stops the stitch.
  set port_net [$port getNet]
  set port_load ""
  if {$port_net eq $previous} {
    $port disconnect
  } else {
    set net $port_net
    set inverters 0
    while {$port_load eq ""} {
      set driver ""
      foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm isOutputSignal] && [regexp {^(BUF|INV)} $master -> kind]} {
          set driver [[$iterm getInst] findITerm A]
          incr inverters [expr {$kind eq "INV"}]
        }
      }
      if {$driver eq "" || [$driver getNet] eq "NULL"} {
        set found [lmap iterm [$net getITerms] {
          format "%s (%s)" [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]
        }]
        error "scan_stitch.tcl: scan_out\[$chain\] of slice 7 does not drive the port scan_out\[$chain\]; net [$net getName] joins [join $found {, }]"
      }
      if {[$driver getNet] eq $previous} {
        set port_load $driver
      } else {
        set net [$driver getNet]
      }
    }
    if {$inverters % 2} {
      error "scan_stitch.tcl: $inverters inverters between slice 7 and the port scan_out\[$chain\]"
    }
    $port_load disconnect
  }

  set counts {}
  foreach clock {clk hclk} {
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

    if {$clock eq "clk"} {
      set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
      [$lockup findITerm CLK] connect [[[lindex $flops end] findITerm CLK] getNet]
      [$lockup findITerm D] connect $previous
      set previous [output_net $lockup Q]
      lassign [[lindex $flops end] getLocation] x y
      $lockup setLocation $x $y
      $lockup setPlacementStatus PLACED
    }
  }
  if {$port_load eq ""} {
    $port connect $previous
  } else {
    $port_load connect $previous
  }
  puts "Scan chain $chain: the slices, then [lindex $counts 0] clk flops, a lockup latch and [lindex $counts 1] hclk flops"
}

source [file join $::env(DESIGN_DIR) release_buffers.tcl]
