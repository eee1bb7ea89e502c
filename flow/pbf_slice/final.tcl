# Slice fill and the final database, DEF and netlist

source $::env(FLOW_DIR)/lib/setup.tcl
source $::env(FLOW_DIR)/lib/checks.tcl
source $::env(FLOW_DIR)/pbf_slice/settings.tcl

read_db $::env(BUILD_DIR)/6_3_eco.odb

filler_placement $fill_cells
global_connect
check_placement -verbose
check_macros
check_supplies {VDD VSS}

save_stage 6_final
write_def $::env(BUILD_DIR)/6_final.def
write_verilog $::env(BUILD_DIR)/6_final.v
