# Failing paths by register from the layout tool's own report
source flow/common/load_slice_slow.tcl
report_failing_paths -format tsv -max_count 60 -file $::env(REPORT_DIR)/failing_paths.tsv
