# Slice scan chains, stitched by location

source $::env(FLOW_DIR)/lib/setup.tcl
source $::env(FLOW_DIR)/lib/scan.tcl
source $::env(FLOW_DIR)/pbf_slice/settings.tcl

read_db $::env(BUILD_DIR)/4_1_global.odb

foreach chain $scan_chains {
  lassign $chain scan_in scan_out clock
  if {[scan_stitch $scan_in $scan_out $clock $scan_exclude $scan_column] == 0} {
    error "scan chain $scan_in has no flops"
  }
}

save_stage 4_2_scan
