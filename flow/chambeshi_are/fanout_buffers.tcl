# Slice fanout buffers in the middle of the spine
# fn, fs, r2 and r3n drive the same pins of two to six stacked slices, and
# the global routes of those nets ran from slice to slice along the strips
# beside the port edges (chambeshi_are-route-12). Each slice's pin gets a
# buffer of its own, fixed in the middle 90 um of the spine level with
# the pin, so that the net from the register runs along the middle and each
# slice's wire crosses the strip straight to its pin. This runs ahead of
# global placement, whose buffer removal and repair would otherwise take
# the buffers out or rebuffer the slice pins. They stay fixed and
# untouched: freed after global placement, timing repair removed all but
# 586 of them (chambeshi_are-route-14).

source [file join [file dirname [info script]] geometry.tcl]

# The flow sources this inside a procedure, so what free_place reads is
# declared global
global fanout_rows fanout_row_ys fanout_origin fanout_site_dbu fanout_site_count fanout_buffer_sites

set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set column_half_width 45.0
set column_x0 [expr {($spine_x0 + $spine_x1) / 2.0 - $column_half_width}]
set column_x1 [expr {($spine_x0 + $spine_x1) / 2.0 + $column_half_width}]
set fanout_buffer_sites [expr {[$buffer_master getWidth] / [$site getWidth]}]


# Rows of the column, each with the sites that fixed cells already take and
# the first site not yet looked at
set fanout_rows {}
set row_xs {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] / double($dbu) > $column_x0 || [$box xMax] / double($dbu) < $column_x1} continue
  dict set fanout_rows [$box yMin] [list $row {} 0]
  lappend row_xs [$box xMin]
}
set row_xs [lsort -unique -integer $row_xs]
if {[llength $row_xs] != 1} {
  error "fanout_buffers.tcl: the column's rows begin at [llength $row_xs] different x"
}
set row_x [lindex $row_xs 0]
if {![dict size $fanout_rows]} {
  error "fanout_buffers.tcl: no row spans the column x $column_x0 to $column_x1"
}
set fanout_site_dbu [$site getWidth]
# The column starts on a site of its rows
set fanout_origin [expr {$row_x + int(ceil(($column_x0 * $dbu - $row_x) / double($fanout_site_dbu))) * $fanout_site_dbu}]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED COVER}} continue
  set box [$inst getBBox]
  if {[$box xMax] < $column_x0 * $dbu || [$box xMin] > $column_x1 * $dbu} continue
  foreach y [dict keys $fanout_rows] {
    if {$y < [$box yMin] || $y >= [$box yMax]} continue
    lassign [dict get $fanout_rows $y] row taken next
    set first [expr {int(floor(([$box xMin] - $fanout_origin) / double($fanout_site_dbu)))}]
    set last [expr {int(ceil(([$box xMax] - $fanout_origin) / double($fanout_site_dbu)))}]
    for {set s $first} {$s < $last} {incr s} {
      dict set taken $s 1
    }
    dict set fanout_rows $y [list $row $taken $next]
  }
}
set fanout_site_count [expr {int(floor(($column_x1 - $column_x0) / $site_width))}]
set fanout_row_ys [lsort -integer [dict keys $fanout_rows]]

# A free place in the row nearest the pin, then in rows further out; the
# search starts at a site given by the caller, so that the buffers spread
# over the whole width
proc free_place {pin_y start} {
  set span [expr {$::fanout_site_count - $::fanout_buffer_sites + 1}]
  set order [lsort -integer -index 1 [lmap y $::fanout_row_ys {list $y [expr {abs($y - $pin_y)}]}]]
  foreach entry $order {
    set y [lindex $entry 0]
    lassign [dict get $::fanout_rows $y] row taken next
    for {set offset 0} {$offset < $span} {incr offset} {
      set s [expr {($start + $offset) % $span}]
      set clear 1
      for {set k $s} {$k < $s + $::fanout_buffer_sites} {incr k} {
        if {[dict exists $taken $k]} {
          set clear 0
          break
        }
      }
      if {!$clear} continue
      for {set k $s} {$k < $s + $::fanout_buffer_sites} {incr k} {
        dict set taken $k 1
      }
      dict set ::fanout_rows $y [list $row $taken $next]
      return [list [expr {$::fanout_origin + $s * $::fanout_site_dbu}] $y [$row getOrient]]
    }
  }
  error "fanout_buffers.tcl: the column has no free place left"
}

# Broadcast nets and their slice pins
set count 0
set net_count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {![regexp {^u_ingest\.(fn|fs)_|^u_receive\.(r2|r3n)_} [$inst getName]]} continue
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} continue
  set per_slice {}
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[$load getMaster] eq $slice_master} {
      dict lappend per_slice [$load getName] $iterm
    }
  }
  if {[dict size $per_slice] < 2} continue

  # The buffers of one net start their search at the same site, so that
  # those of the slices side by side (5 and 7, 4 and 6) stand together and
  # the net runs to them as one trunk. Spread by buffer, a bit's r2 net
  # crossed the spine's foot twice (chambeshi_are-route-17).
  set start [expr {$net_count * 97}]
  incr net_count
  dict for {slice iterms} $per_slice {
    set name "fanout_$count"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set slice_net [odb::dbNet_create $block "${name}_net"]
    set pin_y 0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      set pin_y $y
      $iterm disconnect
      $iterm connect $slice_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $slice_net
    lassign [free_place $pin_y $start] x y orient
    $buffer setOrient $orient
    $buffer setLocation $x $y
    $buffer setPlacementStatus FIRM
    set_dont_touch [get_cells $name]
    incr count
  }
}
if {!$count} {
  error "fanout_buffers.tcl: no register of fn, fs, r2 or r3n drives two slices"
}
global_connect
puts "Fanout buffers: $count, in x [format %.2f $column_x0] to [format %.2f $column_x1]"
