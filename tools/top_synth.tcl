# Synthesis of the top, the slices as black boxes:
# gatesyn top_synth.tcl OUT_DIR SDC SLICE_LIB SLICE_RTL RTL_FILES..
lassign $argv out_dir sdc_file slice_lib slice_rtl
set rtl_files [lrange $argv 4 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
file mkdir $out_dir

set_thread_count 6

# Slow corner, three thresholds, the slice's own view last
foreach vt {L R SL} {
  foreach group {AO_ INVBUF_ OA_ SIMPLE_} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${group}${vt}VT_SS_nldm_*.lib.gz] {
      read_liberty $lib
    }
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
read_liberty $slice_lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Cells kept out, as in the slice, but for the flop with asynchronous clear,
# which the two reset synchronizers need
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DHL* DLL* ICG*}

# Registers as written
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# The slice's source only declares the box and its parameter, which stays
# at its default in every copy.
read_rtl -top chambeshi_are -blackbox are_slice $slice_rtl {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

synthesize

report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/checks.txt
write_netlist $out_dir/chambeshi_are.v
