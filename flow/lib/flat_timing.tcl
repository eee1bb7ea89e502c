# Flat timing of the whole block: the top's and the slice's routed netlists
# with each level's extracted parasitics, one corner per session

source $::env(FLOW_DIR)/lib/timing_figures.tcl
source $::env(FLOW_DIR)/lib/flat_design.tcl

report_figures flat $corner
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap} -digits 1
report_checks -path_delay min -fields {slew cap} -digits 1
