# Top registers against the slices' insertion delay
# Each root on a tap (a clock gate, or the buffer of the ungated registers)
# gets a delay line of buffers ahead of it, so that its registers see the
# clock when the slice's registers on the same tap do. The slice's insertion
# delay is the mean of the shortest and longest clock tree path of its slow
# view, taken at the view's smallest slew. The line is set at the slow corner
# in three rounds, each measuring the delay that a buffer adds. The hclk tree
# then gets a line at its root, so that in shift mode, where the tester
# drives both clocks, the hclk registers meet the clk registers.

set block [ord::get_db_block]
set db [ord::get_db]
if {[$db findMaster BUFx4_ASAP7_75t_R] eq "NULL"} {
  error "clock_balance.tcl: no BUFx4_ASAP7_75t_R"
}

proc slice_insertion {lib_file} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set sum 0.0
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern [string map [list KIND $kind] {timing_type : KIND;\s*cell_rise\([^)]*\) \{\s*values\("([-0-9.eE]+)}]
    if {![regexp $pattern $text -> value]} {
      error "clock_balance.tcl: no $kind in $lib_file"
    }
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / 2.0}]
}

# Mean of the early and late arrival of the rising edge at a clock pin
proc clock_arrival {pin scene} {
  sta::with_output_to_variable text [list report_arrival -scene $scene -digits 3 [get_pins $pin]]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock_balance.tcl: no clock arrival at $pin: $text"
  }
  return [expr {($early + $late) / 2.0}]
}

# Register clock pins below a net, through the tree's buffers and inverters
proc tree_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

proc group_latency {sinks scene} {
  set step [expr {max(1, [llength $sinks] / 16)}]
  set sum 0.0
  set count 0
  for {set i 0} {$i < [llength $sinks]} {incr i $step} {
    set sum [expr {$sum + [clock_arrival [lindex $sinks $i] $scene]}]
    incr count
  }
  return [expr {$sum / $count}]
}

# Delay line of a given length ahead of a root's clock pins
proc set_line {name pins length} {
  upvar #0 line_buffers line_buffers
  set block [ord::get_db_block]
  set line_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  if {![info exists ::line_buffers($name)]} {
    set line_buffers($name) {}
  }
  set first [lindex $pins 0]
  set source [$first getNet]
  lassign [$first getAvgXY] found x y
  while {[llength $::line_buffers($name)] < $length} {
    set index [llength $::line_buffers($name)]
    set buffer [odb::dbInst_create $block $line_master ${name}_line_$index]
    set net [odb::dbNet_create $block ${name}_line_${index}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
      $pin disconnect
      $pin connect $net
    }
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    set source $net
    lappend line_buffers($name) $buffer
  }
  while {[llength $::line_buffers($name)] > $length} {
    set buffer [lindex $line_buffers($name) end]
    set line_buffers($name) [lrange $line_buffers($name) 0 end-1]
    set input_net [[$buffer findITerm A] getNet]
    set output_net [[$buffer findITerm Y] getNet]
    foreach pin $pins {
      $pin disconnect
      $pin connect $input_net
    }
    $buffer setDoNotTouch 0
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output_net
  }
}

# Roots on each tap, and the slice's registers' clock arrival behind it
set insertion(slow) [slice_insertion $::env(SLICE_SLOW_LIB)]
set insertion(fast) [slice_insertion $::env(SLICE_FAST_LIB)]
set roots {}
# A tap of its own, away from the slices, is held to the slices' insertion
# delay from its output.
set tap_indices {0 1 2 3 4 5 6 7}
for {set extra 0} {[$block findNet clk_tap_x${extra}_net] ne "NULL"} {incr extra} {
  lappend tap_indices x$extra
}
foreach index $tap_indices {
  set tap_net [$block findNet clk_tap_${index}_net]
  if {$tap_net eq "NULL"} {
    error "clock_balance.tcl: no tap net clk_tap_${index}_net"
  }
  if {[string is integer $index]} {
    set tap_pin "g_slice\[$index\].u_slice/clk"
  } else {
    set tap_pin clk_tap_$index/Y
  }
  foreach scene {slow fast} {
    set target($index,$scene) [expr {[clock_arrival $tap_pin $scene] + $insertion($scene)}]
  }
  foreach iterm [$tap_net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "are_slice"} continue
    if {[string match ICG* $master]} {
      set below [[$inst findITerm GCLK] getNet]
    } else {
      set below [[$inst findITerm Y] getNet]
    }
    set sinks [tree_sinks $below]
    if {![llength $sinks]} continue
    set name [regsub -all {[^A-Za-z0-9_]} [$inst getName] _]
    lappend roots [list $name $index $iterm $sinks]
  }
}

# Three rounds
# A line buffer adds less at FF than at SS, relative to the slice's own
# tree, so each root's line is set to share what is left between the two
# corners: as early at one as it is late at the other.
set buffer_delay(slow) 35.0
set buffer_delay(fast) 19.0
proc line_length {name} {
  expr {[info exists ::line_buffers($name)] ? [llength $::line_buffers($name)] : 0}
}
foreach round {1 2 3} {
  estimate_parasitics -placement
  set measured {}
  foreach root $roots {
    lassign $root name index iterm sinks
    set offsets {}
    foreach scene {slow fast} {
      lappend offsets [expr {[group_latency $sinks $scene] - $target($index,$scene)}]
    }
    lappend measured [list $name $index $iterm [line_length $name] {*}$offsets]
  }
  if {$round > 1} {
    foreach scene {slow fast} column {4 5} {
      set added_delay 0.0
      set added_count 0
      foreach entry $measured previous $last_measured {
        set count [expr {[lindex $entry 3] - [lindex $previous 3]}]
        if {$count != 0} {
          set added_delay [expr {$added_delay + [lindex $entry $column] - [lindex $previous $column]}]
          incr added_count $count
        }
      }
      if {$added_count > 0 && $added_delay > 0} {
        set buffer_delay($scene) [expr {$added_delay / $added_count}]
      }
    }
  }
  foreach entry $measured {
    lassign $entry name index iterm length slow_offset fast_offset
    set change [expr {round(-($slow_offset + $fast_offset) / ($buffer_delay(slow) + $buffer_delay(fast)))}]
    set_line $name [list $iterm] [expr {max(0, $length + $change)}]
  }
  set last_measured $measured
  puts [format "Clock balance round %d: a buffer adds %.1f ps at SS and %.1f ps at FF" \
    $round $buffer_delay(slow) $buffer_delay(fast)]
}

# What is left, at both corners
estimate_parasitics -placement
set clk_sum(slow) 0.0
set clk_sum(fast) 0.0
set clk_count 0
set worst(slow) 0.0
set worst(fast) 0.0
foreach root $roots {
  lassign $root name index iterm sinks
  set length [line_length $name]
  foreach scene {slow fast} {
    set reached($scene) [group_latency $sinks $scene]
    set offset($scene) [expr {$reached($scene) - $target($index,$scene)}]
    if {abs($offset($scene)) > abs($worst($scene))} {
      set worst($scene) $offset($scene)
    }
  }
  foreach scene {slow fast} {
    set clk_sum($scene) [expr {$clk_sum($scene) + $reached($scene) * [llength $sinks]}]
  }
  incr clk_count [llength $sinks]
  puts [format "Clock balance: %-48s tap %s, %2d buffers, %4d registers, off by %+6.1f ps slow, %+6.1f ps fast" \
    $name $index $length [llength $sinks] $offset(slow) $offset(fast)]
}
puts [format "Clock balance: worst offset %+.1f ps slow, %+.1f ps fast" $worst(slow) $worst(fast)]

# hclk root against the clk registers
set fabric_net [[$block findBTerm hclk] getNet]
set fabric_pins {}
foreach iterm [$fabric_net getITerms] {
  if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
    lappend fabric_pins $iterm
  }
}
foreach scene {slow fast} {
  set clk_latency($scene) [expr {$clk_sum($scene) / $clk_count}]
}
foreach round {1 2 3} {
  set fabric_sinks [tree_sinks $fabric_net]
  set offset_sum 0.0
  foreach scene {slow fast} {
    set fabric_latency($scene) [group_latency $fabric_sinks $scene]
    set offset_sum [expr {$offset_sum + $fabric_latency($scene) - $clk_latency($scene)}]
  }
  set change [expr {round(-$offset_sum / ($buffer_delay(slow) + $buffer_delay(fast)))}]
  set_line hclk_root $fabric_pins [expr {max(0, [line_length hclk_root] + $change)}]
  estimate_parasitics -placement
}
foreach scene {slow fast} {
  set fabric_latency($scene) [group_latency [tree_sinks $fabric_net] $scene]
}
puts [format "Clock balance: hclk registers at %.1f ps SS and %.1f ps FF, clk registers at %.1f ps and %.1f ps, %d buffers at the hclk root" \
  $fabric_latency(slow) $fabric_latency(fast) $clk_latency(slow) $clk_latency(fast) [line_length hclk_root]]
