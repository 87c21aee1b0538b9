# Macros and supplies of a placed block
read_db $::env(ODB_FILE)

# Bad-input cases edit the database in memory before the checks
if {[info exists ::env(CASE_TCL)]} {
  foreach case $::env(CASE_TCL) {
    source $case
  }
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set failures {}

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# Grids
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_x [lindex [$row getOrigin] 0]
set tracks {}
foreach track_grid [$block getTrackGrids] {
  set layer [$track_grid getTechLayer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set positions [$track_grid getGridY]
  } else {
    set positions [$track_grid getGridX]
  }
  set lookup {}
  foreach position $positions {
    dict set lookup $position 1
  }
  dict set tracks [$layer getName] [list [$layer getDirection] $lookup]
}

# Macros
# A quarter turn would stand the SRAM pins across their layer's tracks and
# its supply pins off the grid's straps, so only R0, R180, MX and MY are legal.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {![llength $macros]} {
  lappend failures "no macro in the block, where the slice has its SRAMs"
}
foreach inst $macros {
  set name [$inst getName]
  set status [$inst getPlacementStatus]
  if {$status ni {PLACED FIRM LOCKED COVER}} {
    lappend failures "macro $name is not placed ($status)"
    continue
  }
  set orient [$inst getOrient]
  if {$orient ni {R0 R180 MX MY}} {
    lappend failures "macro $name is turned $orient"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name at ([microns [$box xMin]], [microns [$box yMin]]) - ([microns [$box xMax]], [microns [$box yMax]]) leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {([$box xMin] - $row_x) % $site_width} {
    lappend failures "macro $name at x = [microns [$box xMin]] is off the site grid"
  }

  # Signal pins on their layer's tracks
  set off_track {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set mpin [lindex [$mterm getMPins] 0]
    if {$mpin eq ""} continue
    set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
    if {$layer eq "NULL" || ![dict exists $tracks [$layer getName]]} continue
    lassign [dict get $tracks [$layer getName]] direction lookup
    set pin_box [$iterm getBBox]
    if {$direction eq "HORIZONTAL"} {
      set twice [expr {[$pin_box yMin] + [$pin_box yMax]}]
    } else {
      set twice [expr {[$pin_box xMin] + [$pin_box xMax]}]
    }
    if {$twice % 2 || ![dict exists $lookup [expr {$twice / 2}]]} {
      lappend off_track [$mterm getName]
    }
  }
  if {[llength $off_track]} {
    lappend failures "macro $name has [llength $off_track] pins off the tracks, such as [lindex $off_track 0]"
  }
}

for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
        [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# Supply pins
# The stock flow connects the supply pins of cells added after the floorplan
# only when it writes the final layout, so the rules are applied here first.
# A pin that no rule reaches stays open and fails.
global_connect
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open]} {
  lappend failures "[llength $open] supply pins are connected to no net, such as [lrange $open 0 4]"
}

# Supply grid
# Cells stand off the rows after global placement, where no rail reaches
# them, so they are legalized in memory first. Nothing is written back.
if {[catch {detailed_placement} message]} {
  lappend failures "the cells can't be legalized for the grid check: $message"
} else {
  foreach net {VDD VSS} {
    if {[$block findNet $net] eq "NULL"} {
      lappend failures "no supply net $net"
    } elseif {[catch {check_power_grid -net $net} message]} {
      lappend failures "check_power_grid on $net: $message"
    }
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL placed: $failure"
  }
  exit 1
}
puts "Placed: [llength $macros] macros legal, every supply pin connected, VDD and VSS grids whole"
