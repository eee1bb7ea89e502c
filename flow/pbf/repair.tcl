# Second setup repair of the top, in a session of its own

source $::env(FLOW_DIR)/lib/setup.tcl
source $::env(FLOW_DIR)/lib/checks.tcl
source $::env(FLOW_DIR)/pbf/settings.tcl

# The raw resets run from the west edge to every slice and engine port. In
# the placement session the repair leaves weak buffers on those long nets,
# while a fresh session on the saved placement sizes them properly, so the
# repair is a stage of its own.
open_stage 4_3_place
set_wire_estimates $signal_rc_layer
set_routing_layers -signal $routing_layers -clock $routing_layers

estimate_parasitics -placement
repair_design -case_ports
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

save_stage 4_place
write_def $::env(BUILD_DIR)/4_place.def
