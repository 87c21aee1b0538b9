# SRAM clock pins on the register tree
# The tree builder gives macros a tree of their own, which clocks them well
# before the registers and costs hold buffers on every SRAM input. So before
# the tree is built, each SRAM's clock pin is moved behind a buffer of its
# own placed at the pin. The buffer's input is then a sink of the register
# tree like any flop, and the SRAM is clocked one buffer after the flops.
set block [ord::get_db_block]
set clock_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
if {$clock_buffer_master eq "NULL"} {
  error "sram_clocks.tcl: no BUFx4_ASAP7_75t_L"
}
set buffer_width [$clock_buffer_master getWidth]

set buffered 0
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm clk]
  set clock_net [$clock_pin getNet]
  if {$clock_net eq "NULL"} {
    error "sram_clocks.tcl: [$inst getName]/clk is not connected"
  }

  set name [$inst getName]
  set sram_clock [odb::dbNet_create $block ${name}_clk]
  $sram_clock setSigType CLOCK
  set buffer [odb::dbInst_create $block $clock_buffer_master ${name}_clock_buffer]
  [$buffer findITerm A] connect $clock_net
  [$buffer findITerm Y] connect $sram_clock
  $clock_pin disconnect
  $clock_pin connect $sram_clock

  # Beside the pin, on the side away from the macro
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set box [$inst getBBox]
  if {$pin_x > ([$box xMin] + [$box xMax]) / 2} {
    set x [expr {[$box xMax] + 2 * $buffer_width}]
  } else {
    set x [expr {[$box xMin] - 3 * $buffer_width}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  incr buffered
}
puts "SRAM clocks: $buffered SRAMs behind their own clock buffer"
