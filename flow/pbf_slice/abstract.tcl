# Slice views for the top: the LEF abstract and one Liberty model per session

source $::env(FLOW_DIR)/lib/setup.tcl
source $::env(FLOW_DIR)/pbf_slice/settings.tcl

set corner $::env(CORNER)
read_corner_libraries $corner
read_db $::env(BUILD_DIR)/6_final.odb

set view_sdc $::env(BUILD_DIR)/view.sdc
write_view_sdc $::env(SDC_FILE) $view_sdc
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

set_wire_estimates $signal_rc_layer
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/pbf_slice_$corner.spef
read_spef $::env(BUILD_DIR)/pbf_slice_$corner.spef
write_timing_model -library_name pbf_slice_$corner -cell_name pbf_slice \
  $::env(BUILD_DIR)/pbf_slice_$corner.lib

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/pbf_slice.lef
}
