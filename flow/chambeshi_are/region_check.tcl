# Routing regions of the top against their supply, after global routing
# The router's capacity is the raw tracks less its reserve, so it does not
# see the rails, the stacked-via pads or the share of M2 and M3 that the cell
# pins take, and a route without overflow does not show that a region fits.
# The global routes that cross each boundary are therefore counted on every
# layer against the tracks left after those losses, and the flow stops ahead
# of detailed routing when a region needs more than all of them. The plan
# holds the buses alone to 70% of these tracks, which leaves the rest to the
# top's logic, clock and repair buffers; route-20 routed to 42 violations
# with nine regions between 71% and 97% (chambeshi_are-route-20).

if {[info exists ::env(REGION_CHECK_DB)]} {
  read_db $::env(REGION_CHECK_DB)
}

# Bad-input cases build or edit the database in memory
if {[info exists ::env(REGION_CHECK_CASE)]} {
  foreach case $::env(REGION_CHECK_CASE) {
    source $case
  }
}

if {[catch {ord::get_db_block} block] || $block eq "NULL"} {
  error "region check: no design is loaded"
}

source [file join [file dirname [info script]] geometry.tcl]

set tech [ord::get_db_tech]
set limit 1.00

# Tracks per um after power, pin access and the router's reserve
set tracks_per_um [dict create M2 8.3 M3 9.9 M4 10.0 M5 14.5 M6 7.4 M7 10.6]

set layers [dict keys $tracks_per_um]
foreach name $layers {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    error "region check: no layer $name"
  }
  set direction($name) [$layer getDirection]
  set layer_object($name) $layer
}

# Global routing grid
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "region check: the database has no global routing grid"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die [$block getDieArea]
if {[lindex $grid_x end] < [$die xMax]} {
  lappend grid_x [$die xMax]
}
if {[lindex $grid_y end] < [$die yMax]} {
  lappend grid_y [$die yMax]
}
set column_count [expr {[llength $grid_x] - 1}]
set row_count [expr {[llength $grid_y] - 1}]
if {$column_count < 2 || $row_count < 2} {
  error "region check: the global routing grid has $column_count by $row_count cells"
}

proc cell_index {edges position} {
  lsearch -sorted -integer -bisect $edges $position
}

# Cells whose centres lie from low to high
proc cell_span {edges low high} {
  set first [cell_index $edges $low]
  if {$first < 0} {
    set first 0
  }
  if {([lindex $edges $first] + [lindex $edges $first+1]) / 2.0 < $low} {
    incr first
  }
  set last [cell_index $edges [expr {$high - 1}]]
  if {$last >= [llength $edges] - 1} {
    set last [expr {[llength $edges] - 2}]
  }
  if {([lindex $edges $last] + [lindex $edges $last+1]) / 2.0 >= $high} {
    incr last -1
  }
  return [list $first $last]
}

# Inner cell edges from low to high, or the one nearest to a single position
proc edge_span {edges low high} {
  set count [expr {[llength $edges] - 1}]
  if {$low == $high} {
    set nearest [cell_index $edges $low]
    if {$nearest < $count && $low - [lindex $edges $nearest] > [lindex $edges $nearest+1] - $low} {
      incr nearest
    }
    set nearest [expr {min(max($nearest, 1), $count - 1)}]
    return [list $nearest $nearest]
  }
  set first [expr {[cell_index $edges $low] + 1}]
  if {[lindex $edges $first-1] == $low} {
    incr first -1
  }
  set last [cell_index $edges [expr {$high - 1}]]
  return [list [expr {max($first, 1)}] [expr {min($last, $count - 1)}]]
}

proc um {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# Regions
# A horizontal boundary is cut at every grid edge between its two ends and
# crossed by vertical wires, a vertical boundary likewise. Each region is
# reported at its busiest cut.
set regions {}
proc add_region {name axis x0 y0 x1 y1} {
  upvar 1 regions regions grid_x grid_x grid_y grid_y
  if {$axis eq "horizontal"} {
    set span [cell_span $grid_x [um $x0] [um $x1]]
    set cuts [edge_span $grid_y [um $y0] [um $y1]]
  } else {
    set span [cell_span $grid_y [um $y0] [um $y1]]
    set cuts [edge_span $grid_x [um $x0] [um $x1]]
  }
  if {[lindex $span 1] < [lindex $span 0] || [lindex $cuts 1] < [lindex $cuts 0]} {
    error "region check: $name holds no cell edge of the routing grid"
  }
  lappend regions [list $name $axis {*}$span {*}$cuts]
}

set strip_depth 25.0
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "are_slice"} {
    continue
  }
  if {![regexp {g_slice\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    error "region check: slice [$inst getName] has no index"
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  set west [expr {$x1 <= $spine_x0 + 0.001}]
  lappend slices [list $index $west $x0 $y0 $x1 $y1]
}
if {[llength $slices] != $west_stack_count + $east_stack_count} {
  error "region check: [llength $slices] slices, expected [expr {$west_stack_count + $east_stack_count}]"
}
set slices [lsort -integer -index 0 $slices]

foreach slice $slices {
  lassign $slice index west x0 y0 x1 y1
  if {$west} {
    set edge_x [expr {$x1 + $halo}]
    add_region "slice $index port edge" vertical $edge_x $y0 $edge_x $y1
    add_region "strip beside slice $index" horizontal $x1 $y0 [expr {$x1 + $strip_depth}] $y1
  } else {
    set edge_x [expr {$x0 - $halo}]
    add_region "slice $index port edge" vertical $edge_x $y0 $edge_x $y1
    add_region "strip beside slice $index" horizontal [expr {$x0 - $strip_depth}] $y0 $x0 $y1
  }
}

# The spine in one row for each slice of the west stack, from its foot to
# the foot of the slice above
set west_feet [lsort -real [lmap slice $slices {
  if {![lindex $slice 1]} continue
  lindex $slice 3
}]]
set west_names [lmap slice [lsort -real -index 3 $slices] {
  if {![lindex $slice 1]} continue
  lindex $slice 0
}]
foreach foot $west_feet name $west_names next [lrange $west_feet 1 end] {
  set y0 [expr {$foot == [lindex $west_feet 0] ? 0.0 : $foot}]
  set y1 [expr {$next eq "" ? $die_height : $next}]
  add_region "spine beside slice $name" horizontal $spine_x0 $y0 $spine_x1 $y1
}

add_region "band west boundary" vertical $band_x0 $band_y0 $band_x0 $band_y1
add_region "east strip top" horizontal $strip_x0 $east_stack_top $die_width $east_stack_top

# Cells and edges to count
foreach region $regions {
  lassign $region name axis first last cut_first cut_last
  for {set cell $first} {$cell <= $last} {incr cell} {
    set wanted($axis,$cell) 1
  }
  for {set cut $cut_first} {$cut <= $cut_last} {incr cut} {
    set wanted_cut($axis,$cut) 1
  }
}
set vertical_cuts [lsort -integer [lmap key [array names wanted_cut vertical,*] {lindex [split $key ,] 1}]]

# Global routes
# A guide on a layer that spans several grid cells crosses every cell edge
# inside it. A net counts once at an edge on a layer, however many of its
# guides overlap there.
set guide_count 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  array unset spans
  array unset seen
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if {![dict exists $tracks_per_um $layer]} {
      continue
    }
    incr guide_count
    set box [$guide getBox]
    set column_first [cell_index $grid_x [$box xMin]]
    set column_last [cell_index $grid_x [expr {[$box xMax] - 1}]]
    set row_first [cell_index $grid_y [$box yMin]]
    set row_last [cell_index $grid_y [expr {[$box yMax] - 1}]]
    if {$row_last > $row_first} {
      for {set column $column_first} {$column <= $column_last} {incr column} {
        if {[info exists wanted(horizontal,$column)]} {
          lappend spans($layer,$column) [list [expr {$row_first + 1}] $row_last]
        }
      }
    }
    if {$column_last > $column_first} {
      foreach cut $vertical_cuts {
        if {$cut <= $column_first || $cut > $column_last} {
          continue
        }
        for {set row $row_first} {$row <= $row_last} {incr row} {
          if {[info exists wanted(vertical,$row)] && ![info exists seen($layer,$row,$cut)]} {
            set seen($layer,$row,$cut) 1
            incr crossing(vertical,$layer,$row,$cut)
          }
        }
      }
    }
  }

  # Overlapping spans of one net merged, then marked by their ends
  foreach key [array names spans] {
    set end -1
    foreach span [lsort -integer -index 0 $spans($key)] {
      lassign $span low high
      if {$low > $end + 1} {
        if {$end >= 0} {
          incr delta($key,$start)
          incr delta($key,[expr {$end + 1}]) -1
        }
        set start $low
        set end $high
      } elseif {$high > $end} {
        set end $high
      }
    }
    incr delta($key,$start)
    incr delta($key,[expr {$end + 1}]) -1
    set spanned($key) 1
  }
}
if {$guide_count == 0} {
  error "region check: no global routes in the database"
}

# Horizontal cuts, counted up from the span ends
foreach key [array names spanned] {
  lassign [split $key ,] name column
  set running 0
  for {set cut 1} {$cut < $row_count} {incr cut} {
    if {[info exists delta($name,$column,$cut)]} {
      incr running $delta($name,$column,$cut)
    }
    if {$running && [info exists wanted_cut(horizontal,$cut)]} {
      set crossing(horizontal,$name,$column,$cut) $running
    }
  }
}

# Table
set header [format "%-26s %-26s" region boundary]
foreach name $layers {
  append header [format " %6s" $name]
}
append header [format " %7s %7s %6s %11s %7s" wires supply share fullest raw]
set lines [list \
  [format "Region check: global routes crossing each boundary, against the tracks left after power, pin access and the router's reserve, limit %.0f%%" [expr {$limit * 100}]] \
  "(fullest: the layer with the highest share of its own tracks; raw: the tracks that the router counts before its reserve)" \
  $header]
set failures {}

foreach region $regions {
  lassign $region name axis first last cut_first cut_last
  if {$axis eq "horizontal"} {
    set along $grid_x
    set across $grid_y
  } else {
    set along $grid_y
    set across $grid_x
  }
  set length [expr {([lindex $along $last+1] - [lindex $along $first]) / double($dbu)}]
  set supply 0.0
  foreach name_layer $layers {
    set layer_supply($name_layer) 0.0
    if {($axis eq "horizontal") == ($direction($name_layer) eq "VERTICAL")} {
      set layer_supply($name_layer) [expr {[dict get $tracks_per_um $name_layer] * $length}]
      set supply [expr {$supply + $layer_supply($name_layer)}]
    }
  }

  # Busiest cut
  set best_cut ""
  set best_total -1
  for {set cut $cut_first} {$cut <= $cut_last} {incr cut} {
    set total 0
    foreach name_layer $layers {
      set cut_count($name_layer) 0
      for {set cell $first} {$cell <= $last} {incr cell} {
        if {[info exists crossing($axis,$name_layer,$cell,$cut)]} {
          incr cut_count($name_layer) $crossing($axis,$name_layer,$cell,$cut)
        }
      }
      incr total $cut_count($name_layer)
    }
    if {$total > $best_total} {
      set best_total $total
      set best_cut $cut
      array set best_count [array get cut_count]
    }
  }

  # What the router counted at that cut, before its reserve
  set router 0
  foreach name_layer $layers {
    if {$layer_supply($name_layer) == 0.0} {
      continue
    }
    for {set cell $first} {$cell <= $last} {incr cell} {
      if {$axis eq "horizontal"} {
        set router [expr {$router + [$grid getCapacity $layer_object($name_layer) $cell [expr {$best_cut - 1}]]}]
      } else {
        set router [expr {$router + [$grid getCapacity $layer_object($name_layer) [expr {$best_cut - 1}] $cell]}]
      }
    }
  }

  set position [expr {[lindex $across $best_cut] / double($dbu)}]
  set low [expr {[lindex $along $first] / double($dbu)}]
  set high [expr {[lindex $along $last+1] / double($dbu)}]
  if {$axis eq "horizontal"} {
    set boundary [format "y %.2f, x %.1f-%.1f" $position $low $high]
  } else {
    set boundary [format "x %.2f, y %.1f-%.1f" $position $low $high]
  }
  set share [expr {$best_total / $supply}]
  set line [format "%-26s %-26s" $name $boundary]
  set fullest ""
  set fullest_share -1.0
  foreach name_layer $layers {
    append line [format " %6d" $best_count($name_layer)]
    if {$layer_supply($name_layer) > 0.0} {
      set layer_share [expr {$best_count($name_layer) / $layer_supply($name_layer)}]
    } elseif {$best_count($name_layer) > 0} {
      set layer_share inf
    } else {
      continue
    }
    if {$layer_share eq "inf" || $layer_share > $fullest_share} {
      set fullest $name_layer
      set fullest_share $layer_share
    }
  }
  set fullest_text [expr {$fullest_share eq "inf" ? "$fullest across" : [format "%s %.0f%%" $fullest [expr {$fullest_share * 100}]]}]
  append line [format " %7d %7.0f %5.0f%% %11s %7.0f" $best_total $supply [expr {$share * 100}] $fullest_text $router]
  lappend lines $line

  if {$share > $limit} {
    lappend failures [format "FAIL region check: %s at %.0f%% of its supply (%d wires, %.0f tracks) at %s" \
      $name [expr {$share * 100}] $best_total $supply $boundary]
  }
}

lappend lines {*}$failures
if {![llength $failures]} {
  lappend lines "Region check: every region at or under [expr {round($limit * 100)}]% of its supply"
}
foreach line $lines {
  puts $line
}
if {[info exists ::env(REPORTS_DIR)] && [file isdirectory $::env(REPORTS_DIR)]} {
  set report [open [file join $::env(REPORTS_DIR) 5_1_region_check.rpt] w]
  puts $report [join $lines \n]
  close $report
}
if {[llength $failures]} {
  error "region check: [llength $failures] of [llength $regions] regions over [expr {round($limit * 100)}]% of their supply"
}
