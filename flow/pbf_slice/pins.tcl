# Slice pins by interface
# Engine pins face the die edge over the ingress and ROB column, crossbar
# pins face the spine, and the ring and scan chains enter on the west side
# and leave on the east, near the spine, where the next slice's pins are.

source $::env(FLOW_DIR)/lib/setup.tcl
source $::env(FLOW_DIR)/pbf_slice/settings.tcl

read_db $::env(BUILD_DIR)/2_power.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set middle [expr {$width / 2}]

# The SRAM block's east edge splits the spine edge between bank and ROB pins
set sram_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set sram_east [expr {max($sram_east, double([[$inst getBBox] xMax]) / $dbu)}]
  }
}

proc ports {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

set engine [ports {eng_*}]
set bank [ports {bank_*}]
set source [ports {src_* rob_wr_*}]
set clocks [ports {core_clk ring_clk core_rst_n ring_rst_n slice_id*}]
set west [ports {ring_in_* scan_in* scan_en test_mode}]
set east [ports {ring_out_* scan_out*}]
lassign $side_pin_span side_low side_high

set_io_pin_constraint -pin_names $engine -region "top:[expr {$sram_east + 1}]-[expr {$width - 2}]"
set_io_pin_constraint -pin_names $bank -region "bottom:2-[expr {$middle - $clock_zone / 2}]"
set_io_pin_constraint -pin_names $clocks -region "bottom:[expr {$middle - $clock_zone / 2}]-[expr {$middle + $clock_zone / 2}]"
set_io_pin_constraint -pin_names $source -region "bottom:[expr {$middle + $clock_zone / 2}]-[expr {$width - 2}]"
set_io_pin_constraint -pin_names $west -region "left:$side_low-$side_high"
set_io_pin_constraint -pin_names $east -region "right:$side_low-$side_high"

place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers

save_stage 3_pins
