# Checks and views of the slice after global placement and scan stitching

source $::env(FLOW_DIR)/lib/setup.tcl
source $::env(FLOW_DIR)/lib/checks.tcl
source $::env(FLOW_DIR)/pbf_slice/settings.tcl

open_stage 4_2_scan

check_constraints

# Cells reach the rails only once legalized
detailed_placement
global_connect
check_macros
check_supplies {VDD VSS}

write_def $::env(BUILD_DIR)/4_2_scan.def
write_verilog $::env(BUILD_DIR)/4_2_scan.v
