# Slice placement

source [file join [file dirname [info script]] geometry.tcl]

# A hardened slice may be flipped but never turned, so every port edge faces
# the spine. The west stack keeps the slice as drawn and the east stack
# mirrors it about the vertical axis.
if {!$slice_ports_east} {
  error "are_slice has its ports on its west edge, expected east"
}

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "are_slice"} {
    lappend slices [$inst getName]
  }
}
set slices [lsort -dictionary $slices]
set slice_count [expr {$west_stack_count + $east_stack_count}]
if {[llength $slices] != $slice_count} {
  error "found [llength $slices] slices, expected $slice_count"
}

# West stack, slice 0 at the top
for {set k 0} {$k < $west_stack_count} {incr k} {
  set name [lindex $slices $k]
  set y [round_nm [expr {$stack_base + ($west_stack_count - 1 - $k) * $slice_pitch}]]
  place_macro -macro_name $name -location [list 0 $y] -orientation R0
}

# East stack, under the band
for {set k 0} {$k < $east_stack_count} {incr k} {
  set name [lindex $slices [expr {$west_stack_count + $k}]]
  set y [round_nm [expr {$stack_base + ($east_stack_count - 1 - $k) * $slice_pitch}]]
  place_macro -macro_name $name -location [list $spine_x1 $y] -orientation MY
}

foreach name $slices {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "slice %s %s at (%.3f, %.3f) to (%.3f, %.3f)" $name [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
