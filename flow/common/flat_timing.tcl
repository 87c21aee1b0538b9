# Flat timing of the top with each slice as its netlist and parasitics, in one mode and corner

set out $::env(FLAT_OUT)
set block_name $::env(FLAT_BLOCK)
set clock_name $::env(FLAT_CLOCK)

# Libraries
# The cells' Liberty is read first and is in ps and fF, as the SDC is. The
# SRAMs' Liberty is in ns and pF, so the command units are set again after it.
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
set_cmd_units -time ps -capacitance fF
puts "flat_timing units time [sta::unit_scale time] capacitance [sta::unit_scale capacitance]"

# Netlists
read_verilog $::env(FLAT_BLOCK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $::env(FLAT_TOP)

set blocks {}
set unlinked 0
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical]} {
    if {[get_property $inst ref_name] eq $block_name} {
      lappend blocks $inst
    }
  } elseif {[get_property $inst liberty_cell] eq "NULL"} {
    incr unlinked
    puts "flat_timing unlinked [get_full_name $inst] [get_property $inst ref_name]"
  }
}
puts "flat_timing link blocks [llength $blocks] unlinked $unlinked"

# Parasitics
proc report_annotation {label} {
  sta::with_output_to_variable text report_parasitic_annotation
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "report_parasitic_annotation printed no counts: $text"
  }
  puts "flat_timing parasitics $label unannotated $unannotated partial $partial"
}

read_spef $::env(FLAT_TOP_SPEF)
report_annotation top
foreach block $blocks {
  read_spef -path [get_full_name $block] $::env(FLAT_BLOCK_SPEF)
  report_annotation [get_full_name $block]
}
report_parasitic_annotation -report_unannotated > $out/unannotated.txt

# An output that reaches no pin, such as an SRAM's unused read bit, has no
# wire to annotate (the netlist gives it a net of its own). Every other
# driver left, and every one that cannot be found again by its name, counts
# as unannotated.
set loaded 0
set floating 0
set partial 0
set section ""
set listing [open $out/unannotated.txt]
foreach line [split [read $listing] \n] {
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} continue
  set name [string trim $line]
  if {$name eq ""} continue
  if {$section eq "partially unannotated"} {
    incr partial
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1 && [llength [get_fanout -from $pin -flat -pin_levels 1]] == 1} {
    incr floating
  } else {
    incr loaded
  }
}
close $listing
puts "flat_timing unannotated loaded $loaded floating $floating partial $partial"

# Constraints
# The SDC's port budgets count from the mean clock arrival, which the helper
# it sources takes from the propagated clocks only once the tree is built.
set ::clock_tree_built 1
foreach sdc $::env(FLAT_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# Setup and hold
if {$::env(FLAT_SETUP)} {
  report_worst_slack -max -digits 2
  report_tns -max -digits 2
  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 2 > $out/setup_paths.txt
}
report_worst_slack -min -digits 2
report_tns -min -digits 2
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 2 > $out/hold_paths.txt

if {!$::env(FLAT_SKEW)} {
  puts "flat_timing done"
  exit
}

# Clock arrival at every register and SRAM clock pin
# The latency is the mean of the early and late arrival of the clock's rising
# edge, so that the 5% derates cancel. Clock gates and dividers are part of
# the tree, not its sinks.
set clock [get_clocks $clock_name]
if {[llength $clock] != 1 || [lindex [$clock waveform] 0] != 0} {
  error "$clock_name must be one clock whose rising edge is at 0"
}
set block_names [lmap block $blocks { get_full_name $block }]
set registers {}
set srams {}
set table [open $out/clock_latency.tsv w]
puts $table "instance\tpin\towner\tkind\tlatency_ps"
foreach pin [all_registers -clock $clock_name -clock_pins] {
  set inst [$pin instance]
  if {[get_property $inst is_clock_gate]} continue
  set drives_clock 0
  foreach output [get_pins -of_objects $inst -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      set drives_clock 1
    }
  }
  if {$drives_clock} continue

  sta::with_output_to_variable text [list report_arrival -digits 3 $pin]
  set head "($clock_name ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] "%s f %s" rise fall] != 2} {
    error "no arrival of $clock_name at [get_full_name $pin]: $text"
  }
  set latency ""
  foreach arrival [list $rise $fall] {
    lassign [split $arrival :] early late
    if {$latency eq "" && [string is double -strict $early] && [string is double -strict $late]} {
      set latency [expr {($early + $late) / 2.0}]
    }
  }
  if {$latency eq ""} {
    error "no arrival of $clock_name at [get_full_name $pin]: $text"
  }

  set name [get_full_name $inst]
  set owner top
  foreach block_path $block_names {
    if {[string first "$block_path/" $name] == 0} {
      set owner $block_path
    }
  }
  set kind [expr {[get_property $inst is_memory] ? "sram" : "register"}]
  if {$kind eq "sram"} {
    dict set srams $name [list $latency [get_full_name $pin] $owner]
  } else {
    dict set registers $name [list $latency [get_full_name $pin] $owner]
  }
  puts $table [format "%s\t%s\t%s\t%s\t%.3f" $name [get_full_name $pin] $owner $kind $latency]
}
close $table

proc report_spread {label sinks} {
  if {![dict size $sinks]} {
    puts "flat_timing skew $label count 0"
    return
  }
  set sorted [lsort -real -index 1 [lmap {name value} $sinks { list $name [lindex $value 0] [lindex $value 1] }]]
  lassign [lindex $sorted 0] -> earliest earliest_pin
  lassign [lindex $sorted end] -> latest latest_pin
  puts [format "flat_timing skew %s count %d min %.2f %s max %.2f %s spread %.2f" $label [llength $sorted] \
    $earliest $earliest_pin $latest $latest_pin [expr {$latest - $earliest}]]
}
report_spread registers $registers
report_spread srams $srams

# Clock arrival across each slice boundary
# For every data port of a slice, the top's registers that reach it or that
# it reaches through logic alone are paired with the slice's registers on the
# other side, and the largest difference of their clock arrival is kept.
set table [open $out/boundary.tsv w]
puts $table "block\tport\ttop_registers\tblock_registers\tworst_ps\ttop_register\tblock_register"
foreach block $blocks {
  set block_path [get_full_name $block]
  set judged 0
  set worst ""
  foreach port [get_pins -of_objects $block] {
    set net [get_nets -quiet -of_objects $port]
    if {$net eq ""} continue
    set clocked 0
    foreach other [get_pins -of_objects $net] {
      if {![get_property $other is_hierarchical] && [sta::is_clock $other]} {
        set clocked 1
      }
    }
    if {$clocked} continue

    if {[get_property $port direction] eq "input"} {
      set outside [get_fanin -to $port -flat -startpoints_only -only_cells]
      set inside [get_fanout -from $port -flat -endpoints_only -only_cells]
    } else {
      set outside [get_fanout -from $port -flat -endpoints_only -only_cells]
      set inside [get_fanin -to $port -flat -startpoints_only -only_cells]
    }
    set top_side {}
    foreach inst $outside {
      set name [get_full_name $inst]
      if {[dict exists $registers $name] && [lindex [dict get $registers $name] 2] eq "top"} {
        lappend top_side [list $name [lindex [dict get $registers $name] 0]]
      }
    }
    set block_side {}
    foreach inst $inside {
      set name [get_full_name $inst]
      if {[dict exists $registers $name] && [lindex [dict get $registers $name] 2] eq $block_path} {
        lappend block_side [list $name [lindex [dict get $registers $name] 0]]
      }
    }
    if {![llength $top_side] || ![llength $block_side]} continue

    incr judged
    set top_side [lsort -real -index 1 $top_side]
    set block_side [lsort -real -index 1 $block_side]
    set late_top [expr {[lindex $top_side end 1] - [lindex $block_side 0 1]}]
    set late_block [expr {[lindex $block_side end 1] - [lindex $top_side 0 1]}]
    if {$late_top >= $late_block} {
      set pair [list $late_top [lindex $top_side end] [lindex $block_side 0]]
    } else {
      set pair [list $late_block [lindex $top_side 0] [lindex $block_side end]]
    }
    lassign $pair difference top_register block_register
    puts $table [format "%s\t%s\t%d\t%d\t%.2f\t%s\t%s" $block_path [get_full_name $port] \
      [llength $top_side] [llength $block_side] $difference [lindex $top_register 0] [lindex $block_register 0]]
    if {$worst eq "" || $difference > [lindex $worst 0]} {
      set worst [list $difference [get_full_name $port] $top_register $block_register]
    }
  }
  if {$worst eq ""} {
    puts "flat_timing boundary $block_path ports 0"
    continue
  }
  lassign $worst difference port_name top_register block_register
  puts [format "flat_timing boundary %s ports %d worst %.2f port %s top %s %.2f block %s %.2f" $block_path $judged \
    $difference $port_name {*}$top_register {*}$block_register]
}
close $table

puts "flat_timing done"
