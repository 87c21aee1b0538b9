# Port registers in strips along their edges
# Every data port has its own register, and a port path has only the
# budget that the specification leaves inside the engine, so each interface's
# registers are held in a strip 10.8 um deep along its edge. Cells of no
# group, repair buffers included, are kept out of a region, so the strips
# stay thin.

source [file join [file dirname [info script]] geometry.tcl]

proc is_register {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

# The register behind an input port or ahead of an output port, through
# buffers and inverters
proc port_register {net direction} {
  if {$net == "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set wanted [expr {$direction == "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
    if {!$wanted} {
      continue
    }
    if {[is_register $inst]} {
      if {$direction == "OUTPUT" || [[$iterm getMTerm] getName] == "D"} {
        return $inst
      }
      continue
    }
    if {[is_repeater $inst]} {
      foreach next [$inst getITerms] {
        set other [expr {$direction == "INPUT" ? [$next isOutputSignal] : [$next isInputSignal]}]
        if {$other && [$next getNet] != "NULL"} {
          return [port_register [$next getNet] $direction]
        }
      }
    }
  }
  return ""
}

proc make_region {block name box} {
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  return [odb::dbGroup_create $region $name]
}

# Strips along the pin edges
# The write-back strip ends with the write-back pins, which start at the
# notch's inner corner.
set depth 10.8
set writeback_x1 $notch_x0
foreach bterm [$block getBTerms] {
  if {[string first writeback_ [$bterm getName]] == 0 && [$bterm getFirstPinPlacementStatus] != "NONE"} {
    set writeback_x1 [expr {max($writeback_x1, [[$bterm getBBox] xMax] / double($dbu) + $halo)}]
  }
}
if {$writeback_x1 == $notch_x0} {
  error "no write-back pin is placed"
}
set strips [dict create \
  ahb_ [list [expr {$spine_x0 + $halo}] [expr {$core_y1 - $depth}] [expr {$spine_x1 - $halo}] $core_y1] \
  mac_tx_ [list [expr {$spine_x0 + $halo}] $core_y0 [expr {$spine_x1 - $halo}] [expr {$core_y0 + $depth}]] \
  mac_rx_ [list [expr {$die_width - $depth}] $core_y0 $die_width $east_stack_top] \
  ingest_ [list [expr {$notch_x0 - $depth}] $notch_y0 $notch_x0 $core_y1] \
  writeback_ [list $notch_x0 [expr {$core_notch_y0 - $depth}] $writeback_x1 $core_notch_y0]]

dict for {prefix box} $strips {
  set group [make_region $block "${prefix}registers" $box]
  set members 0
  foreach bterm [$block getBTerms] {
    if {[string first $prefix [$bterm getName]] != 0} {
      continue
    }
    set register [port_register [$bterm getNet] [$bterm getIoType]]
    if {$register != "" && [$register getGroup] == "NULL"} {
      $group addInst $register
      incr members
    }
  }
  if {!$members} {
    error "no register found behind the ${prefix}* ports"
  }
  puts [format "Port regions: %d %s* registers in (%.2f %.2f) to (%.2f %.2f)" $members $prefix {*}$box]
}

# Pipeline stages and chain gates in boxes on the spine and the band
source [file join [file dirname [info script]] spine_regions.tcl]
