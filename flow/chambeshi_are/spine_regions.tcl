# Pipeline registers in small boxes
# Registers that sit between two far ends of the die are held where their
# stage belongs, in boxes that leave the spine room on either side. Strips
# along every port edge kept the repair buffers out, and legalizing those
# afterwards moved cells by up to 410 um (chambeshi_are-place-8), so the
# registers at the slices are left to the placer, but for the reset. Sourced
# by port_regions.tcl, whose procs and strip depth it uses.
#
# A slice's rst input needs about 550 ps of setup, since it fans out inside
# the slice, so each slice's own reset register stands beside that pin.

source [file join [file dirname [info script]] geometry.tcl]

set box_width 4.32
set box_height 2.16

# The register that drives a net, through buffers and inverters
proc driving_register {net} {
  if {$net == "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      return $inst
    }
    if {[is_repeater $inst]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] != "NULL"} {
          return [driving_register [$input getNet]]
        }
      }
    }
    return ""
  }
  return ""
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] != "are_slice"} {
    continue
  }
  set pin [$inst findITerm rst]
  set register [driving_register [$pin getNet]]
  if {$register == "" || [$register getGroup] != "NULL"} {
    error "no free register drives [$inst getName]/rst"
  }
  lassign [$pin getAvgXY] found pin_x pin_y
  set pin_y [expr {$pin_y / double($dbu)}]
  if {[[$inst getBBox] xMin] / double($dbu) < $spine_x0} {
    set x0 [expr {$spine_x0 + $halo}]
  } else {
    set x0 [expr {$spine_x1 - $halo - $box_width}]
  }
  set y0 [expr {floor(($pin_y - $box_height / 2.0) / $row_height) * $row_height}]
  if {$y0 < $core_y0 + $depth} {
    # The lowest slices' pins face the mac_tx strip, which takes the register
    set group [$block findGroup mac_tx_registers]
  } else {
    set name [string map {\\ {} [ _ ] _ . _ / _} [$inst getName]]
    set group [make_region $block "${name}_reset" [list $x0 $y0 [expr {$x0 + $box_width}] [expr {$y0 + $box_height}]]]
  }
  $group addInst $register
  puts [format "Spine regions: %s beside %s/rst at y = %.2f" [$register getName] [$inst getName] $pin_y]
}

# Merge group registers
# Each group register of the transmit and write-back merges stands in a
# box on the middle of the spine, level with the middle of its slices, so
# that the placer cannot pull it towards the queue at the pins. The static
# aggregator bases of the transmit group's slices go with it, so that the
# adder between them and the slice stays short.
set box_x0 [expr {$spine_x0 + $halo + 12.0}]
set box_x1 [expr {$spine_x1 - $halo - 12.0}]
set group_boxes [dict create \
  {^u_tx_merge\.north_|^g_tx_beat\[[0-2]\]\.agg_} {455.0 475.0} \
  {^u_wb_merge\.north_} {395.0 415.0} \
  {^u_tx_merge\.south_|^g_tx_beat\[[3-7]\]\.agg_} {125.0 145.0} \
  {^u_wb_merge\.south_} {185.0 205.0}]

set box_number 0
dict for {pattern span} $group_boxes {
  lassign $span y0 y1
  set group [make_region $block "merge_group_$box_number" [list $box_x0 $y0 $box_x1 $y1]]
  incr box_number
  set members 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[is_register $inst] && [regexp $pattern $name] && [$inst getGroup] == "NULL"} {
      $group addInst $inst
      incr members
    }
  }
  puts [format "Spine regions: %d registers matching %s at y = %.1f to %.1f" $members $pattern $y0 $y1]
}

# Refill scheduler
# The scheduler answers the DMA's request ready in the same cycle, so its
# registers stand in a box beside the ingest strip. The slices' pops reach
# it through its own input registers, with a whole cycle for the spine.
set group [make_region $block scheduler [list $box_x0 490.0 $box_x1 530.0]]
set members 0
foreach inst [$block getInsts] {
  if {[is_register $inst] && [string first u_scheduler. [$inst getName]] == 0 && [$inst getGroup] == "NULL"} {
    $group addInst $inst
    incr members
  }
}
puts [format "Spine regions: %d scheduler registers at y = 490.0 to 530.0" $members]
