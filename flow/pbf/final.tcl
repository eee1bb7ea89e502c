# Top fill and final database, DEF and netlist

source $::env(FLOW_DIR)/lib/setup.tcl
source $::env(FLOW_DIR)/lib/checks.tcl
source $::env(FLOW_DIR)/pbf/settings.tcl

read_db $::env(BUILD_DIR)/6_3_eco.odb

# Every row is filled, so that wells and rails run unbroken
filler_placement $fill_cells
global_connect
check_placement -verbose
check_macros
check_supplies {VDD VSS}

save_stage 6_final
write_def $::env(BUILD_DIR)/6_final.def
write_verilog -remove_cells $fill_cells $::env(BUILD_DIR)/6_final.v
