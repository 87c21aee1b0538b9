# A placed slice at the slow corner, functional constraints
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

foreach vt {L R SL} {
  foreach group {AO_ INVBUF_ OA_ SIMPLE_} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${group}${vt}VT_SS_nldm_*.lib.gz] {
      read_liberty $lib
    }
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach sram {fakeram_256x128 fakeram7_256x32 fakeram7_64x256} {
  read_liberty $lib_dir/$sram.lib
}

read_db $::env(ODB_FILE)
read_sdc constraints/are_slice.func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement
