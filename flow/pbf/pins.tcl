# Top pins
# Each engine's pins lie on the die edge straight over its slice's engine
# pins, so that those nets need no cells. The pass-through bus enters on the
# west and leaves on the east at the spine, where ring, clocks, resets and
# test ports also are.

source $::env(FLOW_DIR)/lib/setup.tcl
source $::env(FLOW_DIR)/pbf/settings.tcl

read_db $::env(BUILD_DIR)/2_power.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc ports {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

# Spine span, from the slices' inner edges
set spine_y0 0
set spine_y1 [expr {double([[$block getDieArea] yMax]) / $dbu}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_cell} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set spine_y1 [expr {min($spine_y1, double([$box yMin]) / $dbu)}]
  } else {
    set spine_y0 [expr {max($spine_y0, double([$box yMax]) / $dbu)}]
  }
}
set spine_low [expr {$spine_y0 + 1}]
set spine_high [expr {$spine_y1 - 1}]
set spine_middle [expr {($spine_y0 + $spine_y1) / 2}]

# Engines over their slices
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_cell} {
    continue
  }
  set engine ""
  foreach bterm [[[$inst findITerm eng_req_valid] getNet] getBTerms] {
    regexp {^eng([0-7])_} [$bterm getName] -> engine
  }
  set x0 1e9
  set x1 0
  foreach term [$inst getITerms] {
    if {[string match eng_* [[$term getMTerm] getName]]} {
      set box [$term getBBox]
      set x0 [expr {min($x0, double([$box xMin]) / $dbu)}]
      set x1 [expr {max($x1, double([$box xMax]) / $dbu)}]
    }
  }
  set edge [expr {$engine < 4 ? "top" : "bottom"}]
  set_io_pin_constraint -pin_names [ports "eng${engine}_*"] -region "$edge:[expr {$x0 - 1}]-[expr {$x1 + 1}]"
}

# Scan ports go to the side edge nearer the slice pin that they meet, so a
# chain's ports can sit on either edge.
set die_middle [expr {double([[$block getDieArea] xMax]) / $dbu / 2}]
set scan_west {}
set scan_east {}
foreach port [ports {scan_in* scan_out*}] {
  set side [expr {[string match scan_in* $port] ? "west" : "east"}]
  foreach term [[[$block findBTerm $port] getNet] getITerms] {
    if {[[[$term getInst] getMaster] isBlock]} {
      set box [$term getBBox]
      set side [expr {double([$box xMin]) / $dbu < $die_middle ? "west" : "east"}]
    }
  }
  lappend scan_$side $port
}

set clocks [ports {core_clk ring_clk core_rst_n ring_rst_n}]
set west [concat [ports {pt_in_* ring_in_* ring_out_* scan_en test_mode}] $scan_west]
set east [concat [ports {pt_out_*}] $scan_east]
set_io_pin_constraint -pin_names $clocks -region "left:[expr {$spine_middle - 2}]-[expr {$spine_middle + 2}]"
set_io_pin_constraint -pin_names $west -region "left:$spine_low-$spine_high"
set_io_pin_constraint -pin_names $east -region "right:$spine_low-$spine_high"

place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers

save_stage 3_pins
