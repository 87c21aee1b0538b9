# Pipeline stages and chain gates in boxes on the spine and the band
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

# The boxes' heights are those of slices 104.64 um apart, as in every layout
# so far; a longer slice moves only their x.
if {abs($slice_pitch - 104.64) > 0.001} {
  error "slices stand $slice_pitch um apart; the spine's boxes are laid out for 104.64 um"
}

set box_width 4.32
set box_height 2.16

proc is_sequential {inst} {
  return [regexp {^(SDF|DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]]
}

proc plain_name {inst} {
  return [string map {\\ {} / .} [$inst getName]]
}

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

proc snap_box {box} {
  upvar 1 site_width site_width row_height row_height
  lassign $box x0 y0 x1 y1
  list [expr {ceil($x0 / $site_width - 1e-6) * $site_width}] [expr {ceil($y0 / $row_height - 1e-6) * $row_height}] \
    [expr {floor($x1 / $site_width + 1e-6) * $site_width}] [expr {floor($y1 / $row_height + 1e-6) * $row_height}]
}

proc cell_area {insts} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  return $area
}

# Slice resets
set slice_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] != "are_slice"} {
    continue
  }
  if {![regexp {g_slice\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    error "slice [$inst getName] has no index"
  }
  dict set slice_insts $index $inst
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

  # A pin that faces the mac_tx or AHB strip gets its box just off the strip
  set y0 [expr {min(max($y0, $core_y0 + $depth), $core_y1 - $depth - $box_height)}]
  set name [string map {\\ {} [ _ ] _ . _ / _} [$inst getName]]
  set group [make_region $block "${name}_reset" [list $x0 $y0 [expr {$x0 + $box_width}] [expr {$y0 + $box_height}]]]
  $group addInst $register
  puts [format "Spine regions: %s beside %s/rst at y = %.2f" [$register getName] [$inst getName] $pin_y]
}

# Height of a slice's output port
proc output_span {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set low ""
  set high ""
  foreach iterm [$inst getITerms] {
    if {![string match out_* [[$iterm getMTerm] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set y [expr {$y / double($dbu)}]
    if {$low eq "" || $y < $low} {
      set low $y
    }
    if {$high eq "" || $y > $high} {
      set high $y
    }
  }
  if {$low eq ""} {
    error "[$inst getName] has no out_* pins"
  }
  return [list $low $high]
}

# Stage boxes
# x counts from the spine's west edge or the band's, y from the die's foot.
# A stage given by its centre gets a square at half its cells' area. The
# gates of slices 0 and 1 stand level with slice 1's output pins, beside
# A_N and W_N and clear of r3N, and those of slices 3, 4 and 6 in the box of
# A_M and W_S, level with the pins of slices 4 and 6. The gates of slices 5
# and 7 stand level with their output pins at the foot, over the mac_tx
# strip, with A_S above them. The transmit ring takes the spine's whole
# width above A_S, up to A_Q, which stands under the gates of slices 4 and
# 6. In chambeshi_are-route-15 the ring stood in a box 90 um wide at the
# foot, the gates above it, and the output buses of slices 5 and 7 came up
# past it along the port edges: the spine's foot was at 215%. A_N and W_N,
# where slice 2's beat joins the north chains, stand level with slice 2's
# output pins in the middle of the spine. In route-15 they stood above them
# against the port edge, and the strips beside slices 1 and 2, where slice
# 2's bus and the chains of slices 0 and 1 ran, were at 127% and 142%.
lassign [output_span [dict get $slice_insts 1]] north_gates_y0 north_gates_y1
lassign [output_span [dict get $slice_insts 4]] south_gates_y0 south_gates_y1
lassign [output_span [dict get $slice_insts 5]] foot_gates_y0 foot_gates_y1
lassign [output_span [dict get $slice_insts 2]] middle_gates_y0 middle_gates_y1
set foot_y0 [expr {$core_y0 + $depth}]
set a_s_top [expr {$foot_gates_y1 + 11.0}]
set a_q_y0 [expr {$south_gates_y0 - 10.0}]
set stage_boxes [list \
  f0 spine {108 470} {{^u_ingest\.f0_}} \
  fn spine {28 470} {{^u_ingest\.fn_}} \
  fs spine {70 250} {{^u_ingest\.fs_}} \
  r1 band {238 250} {{^u_receive\.r1_}} \
  r2 spine {68 215} {{^u_receive\.r2_}} \
  r3n spine {28 430} {{^u_receive\.r3n_}} \
  a_n spine [list 30 $middle_gates_y0 65 $middle_gates_y1] {{(^|\.)a_n_}} \
  w_n spine [list 75 $middle_gates_y0 110 $middle_gates_y1] {{(^|\.)w_n_}} \
  gates_0_1 spine [list 44 $north_gates_y0 89 $north_gates_y1] {} \
  a_m_w_s spine [list 48 $south_gates_y0 93 $south_gates_y1] {{(^|\.)a_m_} {(^|\.)w_s_}} \
  gates_5_7 spine [list 20 $foot_y0 120 $foot_gates_y1] {} \
  a_s spine [list 30 $foot_gates_y1 110 $a_s_top] {{(^|\.)a_s_}} \
  a_q spine [list 20 $a_q_y0 120 [expr {$south_gates_y0 - 0.54}]] {{(^|\.)a_q_}} \
  tx_ring spine [list $halo $a_s_top [expr {$spine_width - $halo}] $a_q_y0] {{^u_tx_queue\.g_entry} {^u_tx_queue\.skid_}} \
  wb_ring band {1 240 68 290} {{^u_wb_queue\.g_entry} {^u_wb_queue\.skid_}}]

set fill 0.5
set stage_groups [dict create]
foreach {stage frame place patterns} $stage_boxes {
  set origin [expr {$frame eq "band" ? $band_x0 : $spine_x0}]
  set members {}
  foreach pattern $patterns {
    set matched 0
    foreach inst [$block getInsts] {
      if {[is_register $inst] && [$inst getGroup] == "NULL" && [regexp $pattern [plain_name $inst]]} {
        lappend members $inst
        incr matched
      }
    }
    if {!$matched} {
      error "no free register matches $pattern for the $stage box"
    }
  }
  if {[llength $place] == 2} {
    lassign $place x y
    set side [expr {sqrt([cell_area $members] / $fill)}]
    set box [list [expr {$origin + $x - $side / 2.0}] [expr {$y - $side / 2.0}] \
      [expr {$origin + $x + $side / 2.0}] [expr {$y + $side / 2.0}]]
  } else {
    lassign $place x0 y0 x1 y1
    set box [list [expr {$origin + $x0}] $y0 [expr {$origin + $x1}] $y1]
  }
  set box [snap_box $box]
  lassign $box x0 y0 x1 y1
  if {$frame eq "band"} {
    set limits [list $band_x0 [expr {$band_y0 + $halo}] $band_x1 $core_notch_y0]
  } else {
    set limits [list [expr {$spine_x0 + $halo}] $core_y0 [expr {$spine_x1 - $halo}] $core_y1]
  }
  lassign $limits limit_x0 limit_y0 limit_x1 limit_y1
  if {$x0 < $limit_x0 || $x1 > $limit_x1 || $y0 < $limit_y0 || $y1 > $limit_y1} {
    error [format "the %s box (%.2f %.2f) to (%.2f %.2f) leaves the %s" $stage {*}$box $frame]
  }
  set group [make_region $block "stage_$stage" $box]
  foreach inst $members {
    $group addInst $inst
  }
  dict set stage_groups $stage [list $group $box]
}

# The transmit ring's read logic
# The ring's box holds its entries and skid register, and the logic between
# them, which a box keeps out otherwise: the head's AND-OR and the skid's
# multiplexer, up to the next registers. The box only shapes global
# placement: release_rings.tcl frees it afterwards, so that repair and hold
# buffers on the ring's nets stand beside their loads.
set ring_group [lindex [dict get $stage_groups tx_ring] 0]
set pending {}
foreach inst [$ring_group getInsts] {
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
      lappend pending [$output getNet]
    }
  }
}
set ring_logic 0
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach load [$net getITerms] {
    set cell [$load getInst]
    if {![$load isInputSignal] || [[$cell getMaster] isBlock] || [is_sequential $cell] || [$cell getGroup] != "NULL"} {
      continue
    }
    $ring_group addInst $cell
    incr ring_logic
    foreach output [$cell getITerms] {
      if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}
if {!$ring_logic} {
  error "no logic follows the transmit ring's entries"
}
puts "Spine regions: $ring_logic cells of the transmit ring's read logic join its box"

# A_Q's input gates
# A_Q takes A_N, A_M and A_S through one gate a bit. Left to the placer, the
# gates stood above A_Q's box, by A_M, and A_S's bus ran up past the box and
# back (chambeshi_are-route-19).
set a_q_group [lindex [dict get $stage_groups a_q] 0]
set a_q_gates 0
foreach inst [$a_q_group getInsts] {
  set data [$inst findITerm D]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} continue
  foreach driver [[$data getNet] getITerms] {
    set cell [$driver getInst]
    if {![$driver isOutputSignal] || [is_sequential $cell] || [$cell getGroup] != "NULL"} continue
    $a_q_group addInst $cell
    incr a_q_gates
  }
}
if {!$a_q_gates} {
  error "no gate drives A_Q's registers"
}
puts "Spine regions: $a_q_gates gates ahead of A_Q join its box"

# Stage of the first registers that a cell reaches, through logic alone
proc first_stages {inst} {
  upvar #0 first_stage_memo memo
  if {[info exists memo($inst)]} {
    return $memo($inst)
  }
  set stages {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] == "NULL"} {
      continue
    }
    if {[llength [[$output getNet] getBTerms]]} {
      lappend stages other
    }
    foreach load [[$output getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set next [$load getInst]
      if {[[$next getMaster] isBlock]} {
        lappend stages other
      } elseif {[is_sequential $next]} {
        set name [plain_name $next]
        if {[regexp {(^|\.)a_n_} $name]} {
          lappend stages a_n
        } elseif {[regexp {(^|\.)w_n_} $name]} {
          lappend stages w_n
        } elseif {[regexp {(^|\.)(a_m|w_s)_} $name]} {
          lappend stages a_m_w_s
        } elseif {[regexp {(^|\.)a_s_} $name]} {
          lappend stages a_s
        } else {
          lappend stages other
        }
      } else {
        lappend stages {*}[first_stages $next]
      }
    }
  }
  set memo($inst) [lsort -unique $stages]
  return $memo($inst)
}

# Chain gates
# The logic that a slice's out_* pins feed, up to the group registers, is
# traced forward, and each cell goes to a box by the slices it combines and
# the registers it feeds. Logic that also feeds anything but a group
# register is left to the placer.
array unset ::first_stage_memo
array unset sources
dict for {index inst} $slice_insts {
  set pending {}
  foreach iterm [$inst getITerms] {
    if {[string match out_* [[$iterm getMTerm] getName]] && [$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach load [$net getITerms] {
      set cell [$load getInst]
      if {![$load isInputSignal] || [[$cell getMaster] isBlock] || [is_sequential $cell]} {
        continue
      }
      if {[info exists sources($cell)] && $index in $sources($cell)} {
        continue
      }
      lappend sources($cell) $index
      foreach output [$cell getITerms] {
        if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}

proc subset {items set} {
  foreach item $items {
    if {$item ni $set} {
      return 0
    }
  }
  return 1
}

set gate_boxes [dict create]
set left 0
foreach cell [array names sources] {
  set slices [lsort -integer $sources($cell)]
  set stages [first_stages $cell]
  set box ""
  if {$stages eq {} || "other" in $stages || [$cell getGroup] != "NULL"} {
    set box ""
  } elseif {[subset $slices {0 1}] && [subset $stages {a_n w_n}]} {
    set box gates_0_1
  } elseif {[subset $slices {0 1 2}] && [llength $stages] == 1 && $stages in {a_n w_n}} {
    set box $stages
  } elseif {[subset $slices {5 7}] && [subset $stages {a_s a_m_w_s}]} {
    set box gates_5_7
  } elseif {[subset $slices {3 4 5 6 7}] && $stages eq "a_m_w_s"} {
    set box a_m_w_s
  }
  if {$box eq ""} {
    incr left
    continue
  }
  dict lappend gate_boxes $box $cell
}
# Synthesis may join a group's slices in one cell a bit (AO332 for slices 0
# to 2 in the early netlists), which leaves no gate of slices 0 and 1 alone,
# or of 5 and 7; such a box is dropped and said so. The group registers'
# boxes must hold gates.
foreach box {gates_0_1 a_n w_n a_m_w_s gates_5_7} {
  if {![dict exists $gate_boxes $box] && $box in {gates_0_1 gates_5_7}} {
    set group [lindex [dict get $stage_groups $box] 0]
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
    dict unset stage_groups $box
    puts "Spine regions: no chain gate combines the slices of the $box box alone, so the box is dropped"
    continue
  }
  if {![dict exists $gate_boxes $box]} {
    error "no chain gate of the slices' output ports belongs in the $box box"
  }
  set group [lindex [dict get $stage_groups $box] 0]
  foreach cell [dict get $gate_boxes $box] {
    $group addInst $cell
  }
}

# Stream selects
# Each copy goes to the box that holds most of the gates it drives, through
# buffers and inverters. Where synthesis folds a slice's gates into the next
# group's (one AOI222 for slices 0 to 2, say), its selects follow them.
set selects_by_box [dict create]
set selects_found 0
set selects_left 0
foreach inst [$block getInsts] {
  if {![is_register $inst] || [$inst getGroup] != "NULL" || ![regexp {(^|\.)(tx|wb)_select_} [plain_name $inst]]} {
    continue
  }
  incr selects_found
  set votes [dict create]
  set pending {}
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
      lappend pending [$output getNet]
    }
  }
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set cell [$load getInst]
      if {[is_repeater $cell] && [$cell getGroup] == "NULL"} {
        foreach output [$cell getITerms] {
          if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[$cell getGroup] != "NULL"} {
        dict incr votes [[$cell getGroup] getName]
      }
    }
  }
  set best ""
  dict for {name count} $votes {
    if {$best eq "" || $count > [dict get $votes $best]} {
      set best $name
    }
  }
  if {$best eq "" || ![string match stage_* $best]} {
    incr selects_left
    continue
  }
  [$block findGroup $best] addInst $inst
  dict incr selects_by_box [string range $best 6 end]
}
if {![dict size $selects_by_box]} {
  error "no register named tx_select_* or wb_select_* drives a chain gate ($selects_found found)"
}

dict for {stage entry} $stage_groups {
  lassign $entry group box
  lassign $box x0 y0 x1 y1
  set insts [$group getInsts]
  set registers 0
  foreach inst $insts {
    incr registers [is_register $inst]
  }
  set used [expr {[cell_area $insts] / (($x1 - $x0) * ($y1 - $y0))}]
  puts [format "Spine regions: %-9s %4d registers %5d gates in (%.2f %.2f) to (%.2f %.2f), %.0f%% of its area" \
    $stage $registers [expr {[llength $insts] - $registers}] {*}$box [expr {$used * 100}]]
  if {$used > 0.85} {
    error "the $stage box is [format %.0f [expr {$used * 100}]]% full"
  }
}
puts "Spine regions: stream selects by box: $selects_by_box"
puts "Spine regions: $left cells behind the slices' output ports and $selects_left stream selects left to the placer"

# Refill scheduler
# The scheduler answers the DMA's request ready in the same cycle, so its
# registers stand in a box beside the ingest strip. The slices' pops reach
# it through its own input registers, with a whole cycle for the spine.
set box_x0 [expr {$spine_x0 + $halo + 12.0}]
set box_x1 [expr {$spine_x1 - $halo - 12.0}]
set group [make_region $block scheduler [list $box_x0 490.0 $box_x1 530.0]]
set members 0
foreach inst [$block getInsts] {
  if {[is_register $inst] && [string first u_scheduler. [$inst getName]] == 0 && [$inst getGroup] == "NULL"} {
    $group addInst $inst
    incr members
  }
}
if {!$members} {
  error "no free register of u_scheduler for its box"
}
puts [format "Spine regions: %d scheduler registers at y = 490.0 to 530.0" $members]

# Boxes of the spine and the band must not overlap each other or a strip
# (the AHB and ingest strips share the notch's north-west corner, as they
# always have)
set boxes {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend boxes [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach first $boxes {
  foreach second $boxes {
    lassign $first name_a ax0 ay0 ax1 ay1
    lassign $second name_b bx0 by0 bx1 by1
    if {[string match *_registers $name_a] && [string match *_registers $name_b]} {
      continue
    }
    if {[string compare $name_a $name_b] < 0 && $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
      error "regions $name_a and $name_b overlap"
    }
  }
}
