# Top views: the LEF abstract, and each corner's parasitics and Liberty model in a session of its own

source $::env(FLOW_DIR)/lib/setup.tcl
source $::env(FLOW_DIR)/pbf/settings.tcl

set corner $::env(CORNER)
read_corner_libraries $corner
read_db $::env(BUILD_DIR)/6_final.odb

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -signal -layer $signal_rc_layer_routed
set_wire_rc -clock -layer $clock_rc_layer
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/pbf_$corner.spef
read_spef $::env(BUILD_DIR)/pbf_$corner.spef

# The SDC comes after the parasitics, so that at_mean_arrival takes its
# reference register from the extracted tree
set view_sdc $::env(BUILD_DIR)/view.sdc
write_view_sdc $::env(SDC_FILE) $view_sdc
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name pbf_$corner -cell_name pbf $::env(BUILD_DIR)/pbf_$corner.lib

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/pbf.lef
}
