# Hold ECO on the routed database: delay cells at the failing register inputs
# With ECO_RELEASE set, delay cells that hold repair left on failing setup
# paths are first taken out where hold still meets without them.

foreach name {ECO_DB_OUT ECO_HOLD_MARGIN ECO_SETUP_MARGIN ECO_ROUTE_ITERATIONS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco_hold.tcl: $name is not set"
  }
}
source [file join [file dirname [info script]] eco_session.tcl]

set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)
set corners {slow fast}

proc hold_misses {} {
  lmap corner $::corners {total_negative_slack -min -corner $corner}
}

proc missed_endpoints {corner} {
  llength [find_timing_paths -path_delay min -slack_max 0 -corner $corner \
    -group_path_count 100000 -endpoint_path_count 1]
}

# Worst setup slack of the paths through a pin, at either corner
proc setup_through {pin} {
  set worst 1e30
  foreach path_end [find_timing_paths -through $pin -path_delay max \
    -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path_end slack])}]
  }
  return $worst
}

proc report_corners {stage} {
  foreach corner $::corners {
    puts [format "Hold ECO: %s, %s: worst hold %.2f ps, %d endpoints miss; worst setup %.2f ps" \
      $stage $corner [worst_slack -min -corner $corner] [missed_endpoints $corner] \
      [worst_slack -max -corner $corner]]
  }
}

set before [lmap corner $corners {worst_slack -min -corner $corner}]
report_corners before

set filler_masters [lsort -unique [lmap inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_SPACER"} continue
  $master getName
}]]

# Editing starts once: fillers out, incremental global routing open
set editing 0
proc start_editing {} {
  if {$::editing} return
  remove_fillers
  global_route -start_incremental
  set ::editing 1
}

set inserted {}
set released {}
set new_insts {}
set changed_nets {}

# Worst hold slack at either corner of the paths through the given pins
proc hold_through {pins} {
  set worst 1e30
  foreach corner $::corners {
    foreach pin $pins {
      foreach path_end [find_timing_paths -through $pin -path_delay min -corner $corner \
        -group_path_count 1 -endpoint_path_count 1] {
        set worst [expr {min($worst, [get_property $path_end slack])}]
      }
    }
  }
  return $worst
}

# Release of delay cells on failing setup paths
# Hold repair during layout timed the clock tree before its balance lines
# and the port skew stage, so a chain that it placed can outlast its need.
# On each setup path that misses the setup margin at either corner, the
# cells that hold repair placed (named hold*) are taken out one at a time,
# from the endpoint back, while the endpoint misses: the cell's loads go
# onto its input net. The removal is kept only if the endpoint's setup
# improves, every path through the former loads keeps the hold margin at
# both corners, and the total hold miss grows at neither corner; else the
# cell goes back in where it stood.
proc release_cell {cell endpoint} {
  set db_cell [sta::sta_to_db_inst $cell]
  set master [get_property $cell ref_name]
  set input [get_pins -of_objects $cell -filter "direction == input"]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  if {[llength $input] != 1 || [llength $output] != 1} {
    return 0
  }
  set in_net [get_nets -of_objects $input]
  set out_net [get_nets -of_objects $output]
  set db_out_net [sta::sta_to_db_net $out_net]
  if {[$db_out_net getSigType] eq "CLOCK" || [llength [$db_out_net getBTerms]] > 0} {
    return 0
  }
  set loads [lmap pin [get_pins -of_objects $out_net -filter "direction == input"] {
    if {[get_full_name [$pin instance]] eq [get_full_name $cell]} continue
    set pin
  }]
  if {![llength $loads]} {
    return 0
  }
  if {[hold_through [list $output]] < $::hold_margin} {
    return 0
  }
  set setup [get_property $endpoint slack_max]
  set misses_before [hold_misses]
  lassign [$db_cell getLocation] x y
  set orient [$db_cell getOrient]
  set group [$db_cell getGroup]
  set name [get_full_name $cell]

  foreach load $loads {
    disconnect_pin $out_net $load
    connect_pin $in_net $load
  }
  delete_instance $cell
  delete_net $out_net

  set kept [expr {[get_property $endpoint slack_max] > $setup && [hold_through $loads] >= $::hold_margin}]
  foreach before $misses_before after [hold_misses] {
    if {$after < $before - 1e-3} {
      set kept 0
    }
  }
  if {!$kept} {
    set back [insert_buffer -buffer_cell $master -load_pins $loads \
      -buffer_name hold_eco_ -net_name hold_eco_net_]
    set db_back [sta::sta_to_db_inst $back]
    $db_back setLocation $x $y
    $db_back setOrient $orient
    if {$group ne "NULL"} {
      $group addInst $db_back
    }
    dict set ::new_insts $db_back 1
    dict set ::changed_nets [sta::sta_to_db_net [get_nets -of_objects [get_pins -of_objects $back -filter "direction == output"]]] 1
    puts "Hold ECO: $name kept ($master), put back as [get_full_name $back]"
  } else {
    puts [format "Hold ECO: %s (%s) taken out, %s setup %.2f -> %.2f ps" $name $master \
      [get_full_name $endpoint] $setup [get_property $endpoint slack_max]]
    lappend ::released $name
  }
  dict set ::changed_nets [sta::sta_to_db_net $in_net] 1
  return $kept
}

if {[info exists ::env(ECO_RELEASE)] && $::env(ECO_RELEASE)} {
  set setup_paths {}
  foreach corner $corners {
    foreach path_end [find_timing_paths -path_delay max -slack_max $setup_margin -corner $corner \
      -group_path_count 1000 -endpoint_path_count 1] {
      lappend setup_paths [list [$path_end pin] $corner]
    }
  }
  puts "Hold ECO: [llength $setup_paths] setup endpoints under $setup_margin ps, delay cells on them tried for release"
  foreach item $setup_paths {
    lassign $item endpoint corner
    set path_end [lindex [find_timing_paths -to $endpoint -path_delay max -corner $corner \
      -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path_end eq "" || [get_property $path_end slack] >= $setup_margin} continue
    set cells {}
    foreach pin [lreverse [[$path_end path] pins]] {
      set cell [$pin instance]
      if {$cell eq "NULL" || [get_property $pin direction] ne "output"} continue
      if {[string match hold* [get_full_name $cell]]} {
        lappend cells [get_full_name $cell]
      }
    }
    foreach name $cells {
      if {[get_property $endpoint slack_max] >= $setup_margin} break
      set cell [get_cells -quiet $name]
      if {$cell eq ""} continue
      start_editing
      release_cell $cell $endpoint
    }
  }
  puts "Hold ECO: [llength $released] delay cells taken out of setup paths"
}

# Endpoints to mend
# A register input that misses at either corner, or comes within the margin.
# Output ports are left to the report.
set endpoints {}
set ports {}
foreach corner $corners {
  foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin -corner $corner \
    -group_path_count 100000 -endpoint_path_count 1] {
    set pin [$path_end pin]
    if {[$pin is_top_level_port]} {
      dict set ports [get_full_name $pin] 1
    } elseif {[get_full_name $pin] ni [lmap endpoint $endpoints {get_full_name $endpoint}]} {
      lappend endpoints $pin
    }
  }
}
puts "Hold ECO: [llength $endpoints] register inputs under $hold_margin ps of hold slack"
# Hundreds of misses mean a wrong extraction or a layout that needs a full
# repair, which this step is not
set endpoint_limit 500
if {[llength $endpoints] > $endpoint_limit} {
  error "eco_hold.tcl: [llength $endpoints] endpoints miss hold, over $endpoint_limit; the extraction does not fit this layout, or the layout needs a full repair"
}

# Delay cells, shortest first
# RVT gives the most delay for each cell placed, and adds nothing to the
# SLVT share.
set delay_cells [lsort -unique [lmap cell [get_lib_cells */HB*xp67_ASAP7_75t_R] {get_name $cell}]]
if {![llength $delay_cells]} {
  error "eco_hold.tcl: no HB delay cells in the libraries"
}

set left {}
if {[llength $endpoints]} {
  start_editing
}

# Insertion
# Each site is an input pin on the endpoint's worst hold path, the endpoint
# first, then up to two more going back towards the start. At a site the
# delay cells are tried shortest first. A cell is kept only if every path
# through it keeps the setup margin and the total hold miss grows at neither
# corner. The first that mends the endpoint is kept; if none does, the
# longest that setup allows stays, and the next round adds another cell. A
# site where even the shortest cell takes too much setup slack is given up,
# and the next one back is tried.
set rounds_per_endpoint 3
set sites_per_path 3
foreach endpoint $endpoints {
  set endpoint_name [get_full_name $endpoint]
  set start_hold [get_property $endpoint slack_min]
  for {set round 0} {$round < $rounds_per_endpoint} {incr round} {
    set hold [get_property $endpoint slack_min]
    if {$hold >= $hold_margin} break

    set path_end [lindex [find_timing_paths -to $endpoint -path_delay min \
      -group_path_count 1 -endpoint_path_count 1] 0]
    set sites {}
    set start [get_full_name [get_property $path_end startpoint]]
    foreach pin [[$path_end path] pins] {
      if {[get_full_name $pin] eq $start} break
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "input"} continue
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      if {[$net getSigType] eq "CLOCK"} continue
      lappend sites $pin
      if {[llength $sites] == $sites_per_path} break
    }

    set kept ""
    foreach site $sites {
      if {[setup_through $site] < $setup_margin} continue
      set old_net [get_nets -of_objects $site]
      set misses_before [hold_misses]
      if {[catch {insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins [list $site] \
        -buffer_name hold_eco_ -net_name hold_eco_net_} cell]} {
        puts "Hold ECO: no cell at [get_full_name $site]: $cell"
        continue
      }
      set output [get_pins -of_objects $cell -filter "direction == output"]
      set choice ""
      foreach master $delay_cells {
        replace_cell $cell $master
        set new_hold [get_property $endpoint slack_min]
        set hold_kept 1
        foreach before_miss $misses_before after_miss [hold_misses] {
          if {$after_miss < $before_miss - 1e-3} {
            set hold_kept 0
          }
        }
        if {[setup_through $output] < $setup_margin || !$hold_kept || $new_hold <= $hold} break
        set choice $master
        if {$new_hold >= $hold_margin} break
      }
      if {$choice eq ""} {
        # The cell comes out again. Its input net lost its wires when the cell
        # went in, so that net is routed anew too.
        set new_net [get_nets -of_objects $output]
        disconnect_pin $new_net $site
        delete_instance $cell
        delete_net $new_net
        connect_pin $old_net $site
        dict set changed_nets [sta::sta_to_db_net $old_net] 1
        continue
      }
      replace_cell $cell $choice
      set kept $cell
      dict set changed_nets [sta::sta_to_db_net $old_net] 1
      dict set changed_nets [sta::sta_to_db_net [get_nets -of_objects $output]] 1
      lappend inserted [get_full_name $cell]
      dict set new_insts [sta::sta_to_db_inst $cell] 1
      # The new cell stays in its load's region, beside it
      set group [[sta::sta_to_db_inst [$site instance]] getGroup]
      if {$group ne "NULL"} {
        $group addInst [sta::sta_to_db_inst $cell]
      }
      puts [format "Hold ECO: %s %s at %s, hold %.2f -> %.2f ps" [get_full_name $cell] $choice \
        [get_full_name $site] $hold [get_property $endpoint slack_min]]
      break
    }
    if {$kept eq ""} break
  }
  set end_hold [get_property $endpoint slack_min]
  if {$end_hold < $hold_margin} {
    lappend left $endpoint_name
    puts [format "Hold ECO: %s left at %.2f ps (from %.2f), setup %.2f ps" $endpoint_name \
      $end_hold $start_hold [get_property $endpoint slack_max]]
  }
}

# Legalization of the new cells alone
if {$editing} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_insts $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # Routing of the changed nets
  foreach net [dict keys $changed_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -allow_congestion
  if {[dict size $changed_nets]} {
    detailed_route -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1
    set unwired [lmap net [dict keys $changed_nets] {
      if {[$net getWire] ne "NULL"} continue
      $net getName
    }]
    if {[llength $unwired]} {
      error "eco_hold.tcl: detailed routing left [llength $unwired] changed nets without wires, first [lindex $unwired 0]"
    }
    puts "Hold ECO: [dict size $changed_nets] changed nets routed"
  }
  if {![design_is_routed]} {
    puts "Hold ECO: the design has open nets after detailed routing"
  }

  if {[llength $filler_masters]} {
    filler_placement $filler_masters
  }
  global_connect
  check_placement
}

# Summary
# The new nets have no extraction in this session, so the figures after
# count no wire on them. Sign-off's next extraction gives the final reading.
report_corners after
set figures [lmap corner $corners hold $before {
  format "%s %.2f -> %.2f ps" $corner $hold [worst_slack -min -corner $corner]
}]
puts "Hold ECO: [llength $inserted] cells inserted, [llength $left] endpoints left, [dict size $ports] output ports left; worst hold [join $figures {, }]"
write_db $::env(ECO_DB_OUT)
