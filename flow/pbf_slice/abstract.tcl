# Slice views for the top: the LEF abstract and one Liberty model per session
# The model is written from a copy of the SDC without set_driving_cell, since
# a driving cell on the clock port would be counted into every arc.

source $::env(FLOW_DIR)/lib/setup.tcl
source $::env(FLOW_DIR)/pbf_slice/settings.tcl

set corner $::env(CORNER)
set libraries [dict get [dict create ss $::env(SLOW_LIB_FILES) tt $::env(TYPICAL_LIB_FILES) ff $::env(FAST_LIB_FILES)] $corner]
foreach library $libraries {
  read_liberty $library
}
read_db $::env(BUILD_DIR)/6_final.odb

set source [open $::env(SDC_FILE)]
set view_sdc $::env(BUILD_DIR)/view.sdc
set copy [open $view_sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $copy $line
  }
}
close $source
close $copy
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
