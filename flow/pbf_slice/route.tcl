# Slice detailed route and antenna check

source $::env(FLOW_DIR)/lib/setup.tcl
source $::env(FLOW_DIR)/pbf_slice/settings.tcl

set ::clock_tree_built 1
open_stage 6_1_groute
set_propagated_clock [all_clocks]
set_routing_layers -signal $routing_layers -clock $routing_layers

detailed_route -output_drc $::env(BUILD_DIR)/logs/route_drc.rpt -verbose 1

# A route that ends with violations is taken up again from its own wires
for {set round 1} {$round <= 2 && [detailed_route_num_drvs] > 0} {incr round} {
  detailed_route -output_drc $::env(BUILD_DIR)/logs/route_drc.rpt -verbose 1
}
if {[detailed_route_num_drvs] > 0} {
  error "[detailed_route_num_drvs] router violations left"
}

set antenna_faults [check_antennas -report_file $::env(BUILD_DIR)/logs/antenna.rpt]
puts "Antenna check: $antenna_faults nets over the rules"

save_stage 6_2_route
