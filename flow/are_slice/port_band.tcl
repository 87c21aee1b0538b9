# Port registers in a band along the port edge
# Every data port has its own register, and a boundary path has only the
# slice's share of the period, so these registers are held in a band along
# the east edge. Other cells may stand in the band too.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set depth [expr {round($::env(SLICE_PORT_BAND) * $dbu)}]
set free_ports {clk rst scan_en test_mode}

proc is_register {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

proc pin_net {inst output} {
  foreach term [$inst getITerms] {
    if {[$term getNet] eq "NULL"} continue
    if {$output ? [$term isOutputSignal] : [$term isInputSignal]} {
      return [$term getNet]
    }
  }
  return "NULL"
}

# The register behind a port, looking through buffers and inverters
proc port_register {net direction} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$direction eq "INPUT" && [$iterm isInputSignal]} {
      if {[is_register $inst] && [[$iterm getMTerm] getName] eq "D"} {
        return $inst
      }
      if {[is_repeater $inst]} {
        return [port_register [pin_net $inst 1] $direction]
      }
    }
    if {$direction eq "OUTPUT" && [$iterm isOutputSignal]} {
      if {[is_register $inst]} {
        return $inst
      }
      if {[is_repeater $inst]} {
        return [port_register [pin_net $inst 0] $direction]
      }
    }
  }
  return ""
}

set region [odb::dbRegion_create $block port_band]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {[$core xMax] - $depth}] [$core yMin] [$core xMax] [$core yMax]
set group [odb::dbGroup_create $region port_registers]

set members 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $free_ports} continue
  if {[string match scan_* [$bterm getName]]} continue
  set register [port_register [$bterm getNet] [$bterm getIoType]]
  if {$register ne "" && [$register getGroup] eq "NULL"} {
    $group addInst $register
    incr members
  }
}
puts "Port band: $members registers within $::env(SLICE_PORT_BAND) um of the port edge"
