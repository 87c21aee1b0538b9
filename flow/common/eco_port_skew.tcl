# Port skew ECO on the routed database
# Sign-off holds the clock arrival of every register on a port path within
# 5% of the period of the mean of those registers, at each corner. The
# clock balance stage aims each root at its target with estimated wires,
# and after routing one gated branch can come out late: on route-24 the
# mac_tx port registers behind the transmit queue's output clock gate
# reached 767.2 ps at SS against a mean of 715.4 (limit 44.4 ps). This
# stage reads sign-off's extraction of the routed layout, finds the port
# registers of the clock ECO_PORT_CLOCK as sign-off does (registers that a
# port's fan-out ends at or a port's fan-in starts from), and swaps the
# tree's leaf buffers above the latest of them to the faster threshold
# (SLVT), a round at a time, until the spread at both corners lies within
# ECO_PORT_SKEW_AIM ps of the mean. Registers earlier than the window are
# made later on the delay line that the clock balance stage put above their
# local root (cells named *_line_N on their clock path): one buffer of each
# such line a round goes to a slower threshold (SLVT to LVT, LVT to RVT).
# On route-27 the whole local root clk_local_9_2, the receive path's first
# registers, stood 50.1 ps before the mean at SS. A threshold swap keeps
# the cell's layout, so no wire moves. The registers whose clock moves lose
# setup on one side of them, which the threshold swaps that follow this
# stage (eco_vt_swap.tcl) give back, and hold on the other, which the hold
# stage mends.

foreach name {ECO_DB_OUT ECO_PORT_CLOCK ECO_PORT_SKEW_AIM} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco_port_skew.tcl: $name is not set"
  }
}
source [file join [file dirname [info script]] eco_session.tcl]

set clock_name $::env(ECO_PORT_CLOCK)
set aim $::env(ECO_PORT_SKEW_AIM)
set corners {slow fast}
set rounds 6

# Mean of the early and late rising arrival of the clock at a clock pin
proc clock_arrival {pin corner} {
  sta::with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  if {![regexp "\\($::clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Port registers: clock pins of the registers on port paths
# Clock ports, and the scan and test ports that the functional mode holds
# still (ECO_PORT_SKEW_SKIP, name patterns), start no port path.
set skip [expr {[info exists ::env(ECO_PORT_SKEW_SKIP)] ? $::env(ECO_PORT_SKEW_SKIP) : {}}]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set registers {}
foreach port [get_ports *] {
  set port_name [get_full_name $port]
  if {$port_name in $clock_ports} continue
  set skipped 0
  foreach pattern $skip {
    if {[string match $pattern $port_name]} {
      set skipped 1
    }
  }
  if {$skipped} continue
  if {[get_property $port direction] eq "input"} {
    set cells [get_fanout -from $port -flat -endpoints_only -only_cells]
  } else {
    set cells [get_fanin -to $port -flat -startpoints_only -only_cells]
  }
  foreach pin [get_pins -quiet -of_objects $cells -filter "is_register_clock==1"] {
    dict set registers [get_full_name $pin] $pin
  }
}

# Arrivals of the given registers that this clock reaches, at one corner
proc arrivals_of {registers corner} {
  set found {}
  dict for {name pin} $registers {
    set arrival [clock_arrival $pin $corner]
    if {$arrival ne ""} {
      dict set found $name $arrival
    }
  }
  return $found
}

proc arrivals {corner} {
  arrivals_of $::registers $corner
}

proc spread {found} {
  set values [dict values $found]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set mean [expr {$sum / [llength $values]}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  list $mean [expr {$mean - $low}] [expr {$high - $mean}]
}

# The cell that drives a register's clock pin
proc leaf_driver {name} {
  set pin [get_pins $name]
  set net [get_nets -of_objects $pin]
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    return [$driver instance]
  }
  return ""
}

proc faster_master {cell} {
  set master [get_property $cell ref_name]
  if {![regexp {^((?:BUF|INV)[^_]*_ASAP7_75t_)(R|L)$} $master -> stem vt]} {
    return ""
  }
  set faster ${stem}SL
  if {[llength [get_lib_cells -quiet */$faster]] == 0} {
    return ""
  }
  return $faster
}

proc slower_master {cell} {
  set master [get_property $cell ref_name]
  if {![regexp {^((?:BUF|INV)[^_]*_ASAP7_75t_)(SL|L)$} $master -> stem vt]} {
    return ""
  }
  set slower $stem[dict get {SL L L R} $vt]
  if {[llength [get_lib_cells -quiet */$slower]] == 0} {
    return ""
  }
  return $slower
}

# The delay line buffers on a register's clock path, walked back from its
# leaf driver to the clock's source
proc line_buffers {name} {
  set found {}
  set cell [leaf_driver $name]
  set steps 0
  while {$cell ne "" && [incr steps] < 64} {
    if {[regexp {_line_[0-9]+$} [get_full_name $cell]]} {
      lappend found $cell
    }
    # A clock gate is followed back through its clock input
    set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
    set input [lindex $inputs 0]
    foreach pin $inputs {
      if {[regexp {/CLK$} [get_full_name $pin]]} {
        set input $pin
      }
    }
    if {$input eq ""} break
    set net [get_nets -quiet -of_objects $input]
    if {$net eq ""} break
    set next ""
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set next [$driver instance]
    }
    set cell $next
  }
  return $found
}

# The line buffer of a line to slow next: the one nearest the leaves that a
# slower threshold exists for
proc line_pick {cells} {
  foreach cell $cells {
    if {[slower_master $cell] ne ""} {
      return $cell
    }
  }
  return ""
}

# A line buffer to the next slower threshold. The balance stage holds its
# lines against repair; the swap keeps the hold on the cell.
proc slow_line_buffer {cell why} {
  set name [get_full_name $cell]
  set original [get_property $cell ref_name]
  set slower [slower_master $cell]
  set db_cell [sta::sta_to_db_inst $cell]
  set held [$db_cell isDoNotTouch]
  $db_cell setDoNotTouch 0
  replace_cell $cell $slower
  $db_cell setDoNotTouch $held
  lappend ::swapped $name
  puts "Port skew ECO: $name $original -> $slower ($why)"
}

proc report_spread {stage} {
  set worst 0.0
  foreach corner $::corners {
    set found [arrivals $corner]
    lassign [spread $found] mean early late
    puts [format "Port skew ECO: %s, %s: %d port registers, mean %.1f ps, earliest %.1f ps before, latest %.1f ps after; setup %.2f ps, hold %.2f ps" \
      $stage $corner [dict size $found] $mean $early $late [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    set worst [expr {max($worst, $early, $late)}]
  }
  return $worst
}

if {![dict size $registers]} {
  error "eco_port_skew.tcl: no register on a port path"
}
set swapped {}
set worst [report_spread before]
for {set round 1} {$round <= $rounds && $worst > $aim} {incr round} {
  set picks {}
  set slows {}
  set lines_seen {}
  foreach corner $corners {
    set found [arrivals $corner]
    lassign [spread $found] mean early late
    if {$late > $aim} {
      dict for {name arrival} $found {
        if {$arrival - $mean <= $aim} continue
        set cell [leaf_driver $name]
        if {$cell eq "" || [faster_master $cell] eq ""} continue
        dict set picks [get_full_name $cell] $cell
      }
    }
    if {$early > $aim} {
      dict for {name arrival} $found {
        if {$mean - $arrival <= $aim} continue
        set line [line_buffers $name]
        if {![llength $line]} continue
        # One pick for each line, however many registers it clocks
        set key [regsub {_line_[0-9]+$} [get_full_name [lindex $line 0]] {}]
        if {[dict exists $lines_seen $key]} continue
        dict set lines_seen $key 1
        set cell [line_pick $line]
        if {$cell eq ""} continue
        dict set slows [get_full_name $cell] $cell
      }
    }
  }
  if {![dict size $picks] && ![dict size $slows]} {
    puts "Port skew ECO: no leaf buffer above the latest registers and no line buffer above the earliest is left to swap"
    break
  }
  dict for {name cell} $picks {
    set original [get_property $cell ref_name]
    set faster [faster_master $cell]
    replace_cell $cell $faster
    lappend swapped $name
    puts "Port skew ECO: $name $original -> $faster"
  }
  dict for {name cell} $slows {
    slow_line_buffer $cell "line above the earliest port registers"
  }
  set worst [report_spread "round $round"]
}
# Core skew
# With ECO_CORE_SKEW_AIM set, the spread of the clock arrival over every
# register of the clock in this database (the hardened blocks' own
# registers are not seen here) is brought within that many ps at SS, the
# specification's core skew across the hierarchy being 100 ps: the lines
# above the registers earlier than the latest by more than the aim are made
# slower, one buffer of each line a round, as for the earliest port
# registers. On route-27 the write-back queue's entries 4 and 2, behind
# their clock gates, stood 105.7 ps before the transmit queue's port
# registers at SS in flat timing (chambeshi_are-flat-6).
if {[info exists ::env(ECO_CORE_SKEW_AIM)] && $::env(ECO_CORE_SKEW_AIM) ne ""} {
  set core_aim $::env(ECO_CORE_SKEW_AIM)
  set core_registers {}
  foreach pin [get_pins -hierarchical -filter "is_register_clock==1"] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    dict set core_registers [get_full_name $pin] $pin
  }
  proc core_spread {stage corner} {
    set found [arrivals_of $::core_registers $corner]
    set values [dict values $found]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts [format "Port skew ECO: core %s, %s: %d registers, earliest %.1f ps, latest %.1f ps, spread %.1f ps; setup %.2f ps, hold %.2f ps" \
      $stage $corner [dict size $found] $low $high [expr {$high - $low}] \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    return [list $found $high [expr {$high - $low}]]
  }
  lassign [core_spread before fast] found high core_fast
  lassign [core_spread before slow] found high core_worst
  for {set round 1} {$round <= $rounds && $core_worst > $core_aim} {incr round} {
    set slows {}
    set lines_seen {}
    dict for {name arrival} $found {
      if {$high - $arrival <= $core_aim} continue
      set line [line_buffers $name]
      if {![llength $line]} continue
      set key [regsub {_line_[0-9]+$} [get_full_name [lindex $line 0]] {}]
      if {[dict exists $lines_seen $key]} continue
      dict set lines_seen $key 1
      set cell [line_pick $line]
      if {$cell eq ""} continue
      dict set slows [get_full_name $cell] $cell
    }
    if {![dict size $slows]} {
      puts "Port skew ECO: no line buffer above the earliest registers is left to swap"
      break
    }
    dict for {name cell} $slows {
      slow_line_buffer $cell "line above the earliest registers"
    }
    lassign [core_spread "round $round" slow] found high core_worst
  }
  core_spread after fast
  puts [format "Port skew ECO: core spread %.1f ps at SS, aim %.1f ps" $core_worst $core_aim]
  set worst [report_spread "after the core skew rounds"]
}

puts [format "Port skew ECO: %d clock buffers swapped; widest offset from the mean %.1f ps, aim %.1f ps" \
  [llength $swapped] $worst $aim]
write_db $::env(ECO_DB_OUT)
