# First global placement, which orders the scan chains

source $::env(FLOW_DIR)/lib/setup.tcl
source $::env(FLOW_DIR)/pbf/settings.tcl

read_db $::env(BUILD_DIR)/3_pins.odb
set_routing_layers -signal $routing_layers -clock $routing_layers

global_placement -density $place_density

save_stage 4_1_global
