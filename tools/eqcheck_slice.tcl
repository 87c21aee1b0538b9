# Slice synthesis for the equivalence check: gatesyn eqcheck_slice.tcl OUT_DIR STAGES_DIR THREADS SDC RTL_FILES..
# This runs synth_slice.tcl as it stands, with two changes made from here: the
# inner stages go to STAGES_DIR for eqcheck, and the thread count is ours.
# Neither changes the netlist, which comes out byte for byte as in the flow.
lassign $argv out_dir stages_dir threads
set argv [lreplace $argv 1 2]

rename set_thread_count flow_set_thread_count
proc set_thread_count {count} {
  flow_set_thread_count $::threads
}

rename synthesize flow_synthesize
proc synthesize {args} {
  flow_synthesize {*}$args -stages $::stages_dir
}

source tools/synth_slice.tcl
