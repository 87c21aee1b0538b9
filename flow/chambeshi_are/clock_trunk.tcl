# Core clock trunk with a tap at each slice
# The clock pin's net feeds one tap buffer in the spine beside each slice's
# clk pin, and the tree builder balances that trunk over the eight taps. A
# tap drives its slice's clk pin directly, and the top's registers nearest to
# it through their own roots: each clock gate, and one buffer for the ungated
# registers. Every root gets a delay line after the tree, so that the top's
# registers reach the slice's own insertion delay from the same tap
# (clock_balance.tcl). The taps and roots are listed as the nets to build
# trees on, so the builder keeps them.

source [file join $::env(DESIGN_DIR) geometry.tcl]
set db [ord::get_db]
set tap_master [$db findMaster BUFx24_ASAP7_75t_R]
set root_master [$db findMaster BUFx12f_ASAP7_75t_R]
if {$tap_master eq "NULL" || $root_master eq "NULL"} {
  error "clock_trunk.tcl: no BUFx24_ASAP7_75t_R or BUFx12f_ASAP7_75t_R"
}

set clock_port [$block findBTerm clk]
set trunk_net [$clock_port getNet]
if {$trunk_net eq "NULL"} {
  error "clock_trunk.tcl: the clk port is not connected"
}
$trunk_net setSigType CLOCK

# Taps beside the slices' clock pins, on the spine side
set tap_offset [expr {round(1.5 * $dbu)}]
set slice_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "are_slice"} {
    lappend slice_names [$inst getName]
  }
}
set taps {}
foreach inst [lsort -dictionary $slice_names] {
  set slice [$block findInst $inst]
  set clock_pin [$slice findITerm clk]
  if {[$clock_pin getNet] ne $trunk_net} {
    error "clock_trunk.tcl: $inst/clk is not on the clk net"
  }
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set box [$slice getBBox]
  if {$pin_x >= [$box xMax] - $dbu} {
    set tap_x [expr {$pin_x + $tap_offset}]
  } else {
    set tap_x [expr {$pin_x - $tap_offset - [$tap_master getWidth]}]
  }
  regexp {g_slice\\?\[(\d+)\\?\]} $inst -> index
  set tap [odb::dbInst_create $block $tap_master clk_tap_$index]
  set tap_net [odb::dbNet_create $block clk_tap_${index}_net]
  $tap_net setSigType CLOCK
  [$tap findITerm A] connect $trunk_net
  [$tap findITerm Y] connect $tap_net
  $clock_pin disconnect
  $clock_pin connect $tap_net
  $tap setLocation $tap_x [expr {$pin_y - [$tap_master getHeight] / 2}]
  $tap setPlacementStatus PLACED
  lappend taps [list $index $tap $tap_net $tap_x $pin_y]
}
if {[llength $taps] != 8} {
  error "clock_trunk.tcl: [llength $taps] slices found, expected 8"
}

proc nearest_tap {taps x y} {
  set nearest ""
  set nearest_distance 0
  foreach entry $taps {
    lassign $entry index tap tap_net tap_x tap_y
    set distance [expr {hypot($x - $tap_x, $y - $tap_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $index
      set nearest_distance $distance
    }
  }
  return $nearest
}

proc centre {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

# Tap of a root at (x, y)
# A root more than 40 um from every slice's tap gets a tap of its own on the
# trunk, so that the tree builder buffers the way to it. A tap that drove a
# long wire to it put its registers up to 50 ps apart between SS and FF
# against the slice's own tree, which is mostly cells.
set far_distance [expr {40 * $dbu}]
set far_count 0
proc root_tap {x y} {
  upvar taps taps block block far_distance far_distance far_count far_count tap_master tap_master trunk_net trunk_net
  set index [nearest_tap $taps $x $y]
  foreach entry $taps {
    lassign $entry tap_index tap tap_net tap_x tap_y
    if {$tap_index == $index && hypot($x - $tap_x, $y - $tap_y) <= $far_distance} {
      return $tap_net
    }
  }
  set name clk_tap_x$far_count
  incr far_count
  set tap [odb::dbInst_create $block $tap_master $name]
  set tap_net [odb::dbNet_create $block ${name}_net]
  $tap_net setSigType CLOCK
  [$tap findITerm A] connect $trunk_net
  [$tap findITerm Y] connect $tap_net
  $tap setLocation $x $y
  $tap setPlacementStatus PLACED
  return $tap_net
}

# Sinks of the top
set sinks {}
foreach iterm [$trunk_net getITerms] {
  set inst [$iterm getInst]
  if {[string match clk_tap_* [$inst getName]]} continue
  if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
    error "clock_trunk.tcl: [$inst getName]/[[$iterm getMTerm] getName] on the clk net is no sink"
  }
  lappend sinks $iterm
}

# Clock gates
# A gate stands at the centre of its registers, so that its own tree stays
# short, and goes on the tap nearest to them. Its enable path is repaired
# after the tree like any other.
set gated_count 0
set ungated {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    lappend ungated $iterm
    continue
  }
  set registers {}
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[$load getMTerm] getIoType] eq "INPUT"} {
      lappend registers $load
    }
  }
  lassign [centre $registers] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $iterm disconnect
  $iterm connect [root_tap $x $y]
  incr gated_count
}

# Ungated registers
# They are grouped in squares of 80 um, each with a root buffer of its own at
# its centre, on the tap nearest to it, so that no group's tree spans the die.
set bin_size [expr {80 * $dbu}]
set bins [dict create]
foreach iterm $ungated {
  lassign [[$iterm getInst] getLocation] x y
  dict lappend bins "[expr {$x / $bin_size}]_[expr {$y / $bin_size}]" $iterm
}
set tree_nets [list [$trunk_net getName]]
dict for {bin members} $bins {
  lassign [centre $members] x y
  set root [odb::dbInst_create $block $root_master clk_local_$bin]
  set local_net [odb::dbNet_create $block clk_local_${bin}_net]
  $local_net setSigType CLOCK
  [$root findITerm A] connect [root_tap $x $y]
  [$root findITerm Y] connect $local_net
  foreach iterm $members {
    $iterm disconnect
    $iterm connect $local_net
  }
  $root setLocation $x $y
  $root setPlacementStatus PLACED
  lappend tree_nets [$local_net getName]
}
set ungated_count [llength $ungated]

# Gated nets of clk and the whole hclk tree
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated ne "NULL"} {
    lappend tree_nets [$gated getName]
  }
}
set fabric_net [[$block findBTerm hclk] getNet]
if {$fabric_net eq "NULL"} {
  error "clock_trunk.tcl: the hclk port is not connected"
}
lappend tree_nets [$fabric_net getName]

set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$tree_nets}"
puts "Clock trunk: 8 slice taps and $far_count others, $gated_count clock gates, $ungated_count ungated sinks in [dict size $bins] groups, [llength $tree_nets] nets for the tree builder"
