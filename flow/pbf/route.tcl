# Top detailed route

source $::env(FLOW_DIR)/lib/setup.tcl
source $::env(FLOW_DIR)/pbf/settings.tcl
source $::env(FLOW_DIR)/pbf/clocked.tcl

open_clocked_stage 6_1_grt global
set_routing_layers -signal $routing_layers -clock $clock_route_layers

detailed_route -output_drc $::env(BUILD_DIR)/logs/route_drc.rpt \
  -droute_time_limit $route_time_limit -verbose 1

# Saved before any extraction, which drops the router's patches
save_stage 6_2_route
