# Session of an ECO on a routed database, timed as sign-off times it
# Reads the cells and macros at SS and FF, ECO_SLOW_LIBS and ECO_FAST_LIBS
# beside them, the database ECO_DB, sign-off's extraction of it and the
# constraints ECO_SDC.

foreach name {ECO_DB ECO_SDC ECO_SPEF_SS ECO_SPEF_FF ECO_TOOL_SETTINGS} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    error "eco_session.tcl: $name is not set or names no file"
  }
}

# Libraries
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach vt {L R SL} {
    foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_$version.lib.gz
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
  }
  foreach sram {fakeram_256x128 fakeram7_256x32 fakeram7_64x256} {
    read_liberty -corner $corner $lib_dir/$sram.lib
  }
  set extra ECO_[string toupper $corner]_LIBS
  if {[info exists ::env($extra)]} {
    foreach lib $::env($extra) {
      read_liberty -corner $corner $lib
    }
  }
}

read_db $::env(ECO_DB)
set block [ord::get_db_block]

# Sign-off's reading
# The parasitics go in ahead of the constraints, as in sign-off. The port
# budgets count from the register nearest the mean clock arrival, and with
# the constraints read first that register is chosen on other wires, so the
# input ports' hold reads several ps better than sign-off's.
source $::env(ECO_TOOL_SETTINGS)
read_spef -corner slow $::env(ECO_SPEF_SS)
read_spef -corner fast $::env(ECO_SPEF_FF)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
