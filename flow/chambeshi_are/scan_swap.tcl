# Scan flop swap, with the slice's script
# That script stops at the first flop without a scan twin, after it has
# swapped all the others. At the top the only such flops are the reset
# synchronizers' (asynchronous clear), which test_mode bypasses and which
# stay out of the chains, so that stop is expected here and every leftover
# flop is checked again below.
set slice_swap [file join $::env(DESIGN_DIR) .. are_slice scan_swap.tcl]
if {[catch {source $slice_swap} message]} {
  if {![regexp {\(DFFASRHQNx[0-9]_ASAP7_75t_(L|R|SL)\) has no scan twin} $message]} {
    error $message
  }
}

set block [ord::get_db_block]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match SDFH* $name]} {
    incr swapped
  } elseif {[string match DFFASRHQN* $name]} {
    incr kept
  } elseif {[$master isSequential] && ![string match ICG* $name] && ![$master isBlock]} {
    error "scan_swap.tcl: [$inst getName] ($name) has no scan twin"
  }
}
puts "Scan swap at the top: $swapped scan flops, $kept reset synchronizer flops kept"
