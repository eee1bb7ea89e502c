# Top scan chains 8 and 9, stitched by location; 0 to 7 are checked only

source $::env(FLOW_DIR)/lib/setup.tcl
source $::env(FLOW_DIR)/lib/scan.tcl
source $::env(FLOW_DIR)/pbf/settings.tcl

read_db $::env(BUILD_DIR)/4_1_global.odb

# The top may have no ring flops of its own beside the reset synchronizer, and
# chain 9 is then only the slices' ring segments.
foreach chain $scan_chains {
  lassign $chain scan_in scan_out clock
  scan_stitch $scan_in $scan_out $clock $scan_exclude $scan_column
}

save_stage 4_2_scan
