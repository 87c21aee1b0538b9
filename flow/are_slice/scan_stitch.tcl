# Scan chains by location
# After global placement the scan flops are ordered along a snake over the
# slice, in bands of 20 rows that run east and west in turn, and the snake is
# cut into SLICE_SCAN_CHAINS chains of nearly equal length. Chain k runs from
# scan_in[k] to scan_out[k]. Each SI takes the previous flop's QN, so a chain
# inverts at every stage.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set band_height [expr {20 * 0.27}]
set chain_count $::env(SLICE_SCAN_CHAINS)

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set band [expr {int(($y - [$core yMin]) / ($band_height * $dbu))}]
  set along [expr {$band % 2 ? -$x : $x}]
  lappend flops [list $band $along $inst]
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]
set total [llength $flops]
if {$total < $chain_count} {
  error "scan_stitch.tcl: $total scan flops for $chain_count chains"
}

proc output_net {inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_scan"]
    $output connect $net
  }
  return $net
}

# The tie that held a scan output low goes with its buffers
proc remove_dead_drivers {net} {
  if {[llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_drivers $input
    }
  }
  odb::dbNet_destroy $net
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  for {set i $first} {$i <= $last} {incr i} {
    set inst [lindex $flops $i 2]
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }
  # The port gets a buffer of its own, since the last flop's output also
  # drives the slice's logic (sign-off's port_buffers check)
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
  set port_net [odb::dbNet_create $block "scan_out_buffer_${chain}_net"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  lassign [[lindex $flops $last 2] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $port_net
  if {$old_net ne "NULL"} {
    remove_dead_drivers $old_net
  }
  puts "Scan chain $chain: [expr {$last - $first + 1}] flops"
}
global_connect
