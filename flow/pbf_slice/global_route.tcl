# Global route of the placed slice, to judge the floorplan's channels

source $::env(FLOW_DIR)/lib/setup.tcl
source $::env(FLOW_DIR)/pbf_slice/settings.tcl

open_stage 4_place
set_routing_layers -signal $routing_layers -clock $routing_layers

# Without -allow_congestion the router stops with an error on any overflow
global_route -congestion_iterations 30 \
  -congestion_report_file $::env(BUILD_DIR)/logs/congestion.rpt \
  -verbose

save_stage 5_1_grt
