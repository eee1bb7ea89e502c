# Top placement against the ideal clock, with the slices by their views

source $::env(FLOW_DIR)/lib/setup.tcl
source $::env(FLOW_DIR)/lib/checks.tcl
source $::env(FLOW_DIR)/pbf/settings.tcl

open_stage 4_2_scan
set_wire_estimates $signal_rc_layer
set_routing_layers -signal $routing_layers -clock $routing_layers

check_constraints

global_placement -incremental -timing_driven -density $place_density
estimate_parasitics -placement

# scan_en and test_mode sit under case analysis in the functional SDC, and
# repair leaves such nets alone unless told, so scan_en would keep one
# driver for every scan flop.
repair_design -case_ports
detailed_placement

# Legalizing moves cells far enough to break slew limits again
estimate_parasitics -placement
repair_design -case_ports
detailed_placement

# Setup repair, with a margin for the wires that routing will add
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement

check_placement -verbose
check_enable_tree scan_en 64

global_connect
check_macros
check_supplies {VDD VSS}

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -scenes ss -group_path_count 10 -format end
report_checks -path_delay max -scenes ss -fields {fanout cap slew input} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 4_3_place
