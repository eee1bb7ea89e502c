# Top global route, with a repair on the routes

source $::env(FLOW_DIR)/lib/setup.tcl
source $::env(FLOW_DIR)/lib/checks.tcl
source $::env(FLOW_DIR)/pbf/settings.tcl
source $::env(FLOW_DIR)/pbf/clocked.tcl

open_clocked_stage 5_cts placement
set_routing_layers -signal $routing_layers -clock $clock_route_layers
set_global_routing_layer_adjustment $routing_layers $route_adjustment

# Without -allow_congestion the router stops with an error on any overflow
global_route -congestion_iterations 30 \
  -congestion_report_file $::env(BUILD_DIR)/logs/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental
repair_limits
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/logs/congestion_repair.rpt

check_placement -verbose
global_connect
check_supplies {VDD VSS}

estimate_parasitics -global_routing
report_stage

save_stage 6_1_grt
