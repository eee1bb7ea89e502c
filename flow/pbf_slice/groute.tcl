# Slice global route, with repair on the routed estimates

source $::env(FLOW_DIR)/lib/setup.tcl
source $::env(FLOW_DIR)/lib/checks.tcl
source $::env(FLOW_DIR)/pbf_slice/settings.tcl
source $::env(FLOW_DIR)/pbf_slice/sram_clock.tcl

set ::clock_tree_built 1
open_stage 5_cts
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_wire_estimates $signal_rc_layer
set_routing_layers -signal $routing_layers -clock $routing_layers

global_route -congestion_iterations 30 \
  -congestion_report_file $::env(BUILD_DIR)/logs/congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min

# Repair on the routed estimates
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

check_placement -verbose
check_enable_tree scan_en 64
global_connect
check_supplies {VDD VSS}

estimate_parasitics -global_routing
report_sram_clock
report_design_area
report_clock_skew
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes ss -group_path_count 10 -format end
report_checks -path_delay min -scenes ff -group_path_count 10 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 6_1_groute
