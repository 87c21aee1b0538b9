# Final netlist and parasitics of a flat timing case, laid out as a sign-off run leaves them

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach lef $::env(CASE_LEFS) {
  read_lef $lef
}
read_def $::env(CASE_DIR)/final.def

file mkdir $::env(CASE_DIR)/layout $::env(CASE_DIR)/parasitics
write_verilog $::env(CASE_DIR)/layout/final.v

# ASAP7 has one set of RC rules, so both corners get the same parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {SS FF} {
  write_spef $::env(CASE_DIR)/parasitics/$corner.spef
}
