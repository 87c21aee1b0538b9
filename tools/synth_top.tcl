# Synthesis of the top: gatesyn synth_top.tcl OUT_DIR SDC RTL_FILES..
# The slices are hardened, so are_slice stays a black box here.
lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
file mkdir $out_dir

set_thread_count 8

# Slow corner, three thresholds, SRAMs last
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

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Cells kept out, as for the slice
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DHL* DLL*}

# Registers as written
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_n hresetn}

read_rtl -top chambeshi_are -blackbox are_slice {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

synthesize

report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
write_netlist $out_dir/chambeshi_are.v
