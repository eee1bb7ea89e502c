# Top clock trees: core_clk from the west edge to an H-tree over the slices
# and the spine, ring_clk along the ring

source $::env(FLOW_DIR)/lib/setup.tcl
source $::env(FLOW_DIR)/lib/checks.tcl
source $::env(FLOW_DIR)/pbf/settings.tcl
source $::env(FLOW_DIR)/pbf/clocked.tcl

open_stage 4_place
apply_tool_settings
set_wire_estimates $signal_rc_layer
set_wire_rc -clock -layer $clock_rc_layer
set_routing_layers -signal $routing_layers -clock $clock_route_layers
estimate_parasitics -placement

# Every port that switches gets a buffer of its own, which for the engine
# ports stands in the port rows. buffer_ports leaves out the clocks and the
# ports under case analysis (scan_en, test_mode), whose nets already start
# with a buffer tree.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
detailed_placement

# The builder reads each slice's insertion delay from its view
# (max_clock_tree_path) and balances the slice pins against the top's own
# registers with it.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -distance_between_buffers $clock_buffer_distance
report_cts

# Port budgets move to the mean arrival of the built tree
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

repair_limits
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement

check_placement -verbose
global_connect
check_macros

estimate_parasitics -placement
report_stage

save_stage 5_cts
