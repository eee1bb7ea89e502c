# Slice floorplan

source $::env(FLOW_DIR)/lib/setup.tcl
source $::env(FLOW_DIR)/lib/scan.tcl
source $::env(FLOW_DIR)/pbf_slice/settings.tcl

read_physical
read_timing
read_verilog $::env(NETLIST)
link_design pbf_slice
read_constraints $::env(SDC_FILE)

# Scan flops go in before the core is sized, so that their area counts.
scan_replace scan_en $scan_exclude

# Core size
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getName] eq $sram_cell} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master isBlock]} {
    error "unexpected block [$inst getName] ([$master getName])"
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $macros] != 8} {
  error "expected eight $sram_cell, found [llength $macros]"
}

foreach library [[ord::get_db] getLibs] {
  if {[set site [$library findSite asap7sc7p5t]] ne "NULL"} {
    break
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set core_height [expr {$core_rows * $row_height}]
set core_width [expr {($cell_area + $macro_area) / $utilization_target / $core_height}]
if {$core_width < $min_core_width} {
  puts "Core width $core_width um is below the floorplan's $min_core_width um; held at that"
  set core_width $min_core_width
}
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
puts [format "Core: cells %.1f um2, SRAM %.1f um2, %.2f x %.2f um at %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / $core_width / $core_height}]]

set core_x0 $core_space
set core_y0 $core_space
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_x1 + $core_space}] [expr {$core_y1 + $core_space}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# SRAM block
# Macros are numbered by name, west to east, top band first. The left macro of
# each pair is mirrored (MY) so that both pin edges face the pair's channel.
# Bottom edges sit on a multiple of 2.16 um, where the 0.288 um pin pitch
# lands on M4 tracks and the rows stay whole.
set sram [lindex $macros 0]
set sram_width [expr {double([[$sram getMaster] getWidth]) / $dbu}]
set sram_height [expr {double([[$sram getMaster] getHeight]) / $dbu}]
set pair_width [expr {2 * $sram_width + $sram_channel}]
set top_band_y [expr {floor(($core_y1 - $sram_height) / 2.16) * 2.16}]
set bottom_band_y [expr {floor(($top_band_y - $sram_band_gap - $sram_height) / 2.16) * 2.16}]
set sram_block_x1 [expr {$core_x0 + 2 * $pair_width + $sram_pair_gap + $sram_halo}]
set sram_block_y0 [expr {$bottom_band_y - $sram_halo}]

set index 0
foreach inst [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $macros] {
  set band [expr {$index / 4}]
  set slot [expr {$index % 4}]
  set pair [expr {$slot / 2}]
  set y [expr {$band == 0 ? $top_band_y : $bottom_band_y}]
  set x [expr {$core_x0 + $pair * ($pair_width + $sram_pair_gap)}]
  if {$slot % 2 == 0} {
    set orientation MY
  } else {
    set x [expr {$x + $sram_width + $sram_channel}]
    set orientation R0
  }
  set x [expr {round($x / $site_width) * $site_width}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  incr index
}

# Channel density
# The address and write-data fan-out and the read mux belong in the channels,
# so they stay open to cells, but at a capped density to leave room for wires.
# The cap stops 0.3 um short of the halo, since the rows end on the site grid
# and their fixed end caps must not lie under it.
foreach pair {0 1} {
  set x0 [expr {$core_x0 + $pair * ($pair_width + $sram_pair_gap) + $sram_width + $sram_halo + 0.3}]
  set x1 [expr {$x0 + $sram_channel - 2 * ($sram_halo + 0.3)}]
  create_blockage -region [list $x0 $bottom_band_y $x1 [expr {$top_band_y + $sram_height}]] \
    -max_density $channel_density
}

# Taps and halos
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $sram_halo -halo_width_y $sram_halo

puts [format "SRAM block: %.2f x %.2f um" [expr {$sram_block_x1 - $core_x0}] [expr {$core_y1 - $sram_block_y0}]]
save_stage 1_floorplan
