# Slice abstract and timing view for the top, one corner a session
# A session with both corners loaded gives the fast view the slow
# clock-to-output, so each corner is written alone.

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set corner $::env(SLICE_CORNER)
set process [dict get {slow SS fast FF typical TT} $corner]

foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_*.lib.gz] {
      read_liberty $lib
    }
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
}
foreach sram {fakeram_256x128 fakeram7_256x32 fakeram7_64x256} {
  read_liberty $lib_dir/$sram.lib
}

read_db $::env(SLICE_DB)

# Constraints without the input drivers
# A driving cell on clk would be counted into every arc of the view, so the
# view is written from a copy of the slice's SDC without set_driving_cell.
set sdc_in [open $::env(SLICE_SDC)]
set sdc_text [read $sdc_in]
close $sdc_in
set view_sdc [file join [file dirname $::env(SLICE_LIB)] are_slice_views.sdc]
set sdc_out [open $view_sdc w]
foreach line [split $sdc_text \n] {
  if {![string match {*set_driving_cell*} $line]} {
    puts $sdc_out $line
  }
}
close $sdc_out
set ::env(SDC_FREE_TEST_PORTS) 1
set routed [expr {[info exists ::env(SLICE_SPEF)] && $::env(SLICE_SPEF) ne ""}]
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc $view_sdc
if {$routed} {
  set_propagated_clock [all_clocks]
}

# Parasitics: extracted from the routed slice where it is routed, else
# estimated from the placement
source $platform/setRC.tcl
if {$routed} {
  read_spef $::env(SLICE_SPEF)
} elseif {[llength [[ord::get_db_block] getRows]] > 0} {
  estimate_parasitics -placement
}

write_timing_model -library_name are_slice_$corner $::env(SLICE_LIB)
if {$corner == "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(SLICE_LEF)
}
