# Top floorplan: two rows of four slices around the spine

source $::env(FLOW_DIR)/lib/setup.tcl
source $::env(FLOW_DIR)/lib/scan.tcl
source $::env(FLOW_DIR)/pbf/settings.tcl

read_physical
read_timing
read_verilog $::env(NETLIST)
link_design pbf
read_constraints $::env(SDC_FILE)

scan_replace scan_en $scan_exclude

# Slices by engine: slice e is the one whose engine request pins meet port eng<e>_*
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_cell} {
    continue
  }
  set net [[$inst findITerm eng_req_valid] getNet]
  set engine ""
  foreach bterm [$net getBTerms] {
    regexp {^eng([0-7])_req_valid$} [$bterm getName] -> engine
  }
  if {$engine eq "" || [dict exists $slices $engine]} {
    error "slice [$inst getName] has no engine port of its own"
  }
  dict set slices $engine $inst
}
if {[dict size $slices] != 8} {
  error "expected eight slices, found [dict size $slices]"
}

# Outline
set slice_master [[dict get $slices 0] getMaster]
set slice_width [expr {double([$slice_master getWidth]) / $dbu}]
set slice_height [expr {double([$slice_master getHeight]) / $dbu}]
set die_width [expr {2 * $edge_margin_x + 4 * $slice_width + 3 * $slice_gap}]
set die_height [expr {2 * $edge_margin_y + 2 * $slice_height + $spine_height}]
puts [format "Die: %.2f x %.2f um, slices %.2f x %.2f um, spine %.2f um" \
  $die_width $die_height $slice_width $slice_height $spine_height]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Slices: 0 to 3 north at R0, 4 to 7 south at R180, both west to east.
# place_macro moves each slice by up to half a track so that its pins lie on
# the top's M4 and M5 tracks. At the exact places the router found no way
# into 2,518 slice pins.
set spine_y0 [expr {$edge_margin_y + $slice_height}]
set spine_y1 [expr {$spine_y0 + $spine_height}]
dict for {engine inst} $slices {
  set column [expr {$engine % 4}]
  set x [expr {$edge_margin_x + $column * ($slice_width + $slice_gap)}]
  if {$engine < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $spine_y1] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $edge_margin_y] -orientation R180
  }
  $inst setPlacementStatus FIRM
}

# No cells between or around the slices: cells stand in the spine only.
# Rows are kept in the west and east margins and blocked there, because the
# placement checker fails on a die whose rows leave out whole levels.
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x [expr {$edge_margin_x / 2}] -halo_width_y $edge_margin_y

# Each blockage lies between the end caps of the rows whose middle is
# between two x limits, outside the spine. The caps follow the slices' halo,
# not the row ends, so the blockage is read from them. A channel that the
# halos close has no rows and needs none.
proc block_rows {block x_low x_high} {
  global spine_y0 spine_y1 die_height
  set dbu [$block getDbUnitsPerMicron]
  set x0 $x_low
  set x1 $x_high
  set caps 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match PHY_EDGE_ROW_* $name]} {
      continue
    }
    set box [$inst getBBox]
    set y [expr {double([$box yMin]) / $dbu}]
    set middle [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    if {($y >= $spine_y0 && $y < $spine_y1) || $middle < $x_low || $middle > $x_high} {
      continue
    }
    incr caps
    if {[string match *_Left_* $name]} {
      set x0 [expr {max($x0, double([$box xMax]) / $dbu)}]
    } else {
      set x1 [expr {min($x1, double([$box xMin]) / $dbu)}]
    }
  }
  if {$caps > 0 && $x1 > $x0} {
    create_blockage -region [list $x0 0 $x1 $spine_y0]
    create_blockage -region [list $x0 $spine_y1 $x1 $die_height]
  }
}

foreach column {1 2 3} {
  set x0 [expr {$edge_margin_x + $column * ($slice_width + $slice_gap) - $slice_gap}]
  block_rows $block [expr {$x0 - 1.0}] [expr {$x0 + $slice_gap + 1.0}]
}
block_rows $block 0 [expr {$edge_margin_x + 1.0}]
block_rows $block [expr {$die_width - $edge_margin_x - 1.0}] $die_width

# Port rows along the north and south edges, over each slice, clear of it by
# two rows and of the die edge by one, so that no rail leaves the die. The
# engine ports' buffers and hold cells stand there. Without them these cells
# went to the spine, 117 um from their ports and pins.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set tap_master [[ord::get_db] findMaster $tap_cell]
set top_row [expr {round($die_height * $dbu) / $row_height}]
set rows [expr {round($edge_margin_y * $dbu) / $row_height - $port_row_clearance}]
dict for {engine inst} $slices {
  set box [$inst getBBox]
  set x0 [expr {([$box xMin] + $site_width - 1) / $site_width * $site_width}]
  set sites [expr {([$box xMax] - $x0) / $site_width}]
  set taps [expr {int(ceil($sites * $site_width / ($tap_distance * $dbu)))}]
  set port_rows {}
  for {set index 1} {$index < $rows} {incr index} {
    lappend port_rows [expr {$engine < 4 ? $top_row - 1 - $index : $index}]
  }
  foreach index $port_rows {
    set y [expr {$index * $row_height}]
    set orient [expr {$index % 2 ? "MX" : "R0"}]
    odb::dbRow_create $block PORT_ROW_${engine}_$index $site $x0 $y $orient HORIZONTAL $sites $site_width
    for {set tap 0} {$tap <= $taps} {incr tap} {
      set x [expr {$x0 + ($sites * $tap / $taps) * $site_width}]
      set x [expr {min($x, $x0 + $sites * $site_width - [$tap_master getWidth])}]
      set cell [odb::dbInst_create $block $tap_master PORT_TAP_${engine}_${index}_$tap]
      $cell setOrient $orient
      $cell setLocation $x $y
      $cell setPlacementStatus LOCKED
    }
  }
}

# Regions at the spine
proc add_region {name x0 x1 y0 y1 insts} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "Region %s: %d cells in %.1f x %.1f um" $name [llength $insts] [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}

proc cell_area {insts} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

# Follow a port through buffers and inverters to the flops at the other end
proc port_flops {port direction} {
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set flops {}
  for {set depth 0} {$depth < 4 && [llength $flops] == 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach term [$net getITerms] {
        set inst [$term getInst]
        set pin [[$term getMTerm] getName]
        if {[is_flop $inst]} {
          if {($direction eq "in" && $pin eq "D") || ($direction eq "out" && $pin eq "QN")} {
            lappend flops $inst
          }
          continue
        }
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
          continue
        }
        foreach other [$inst getITerms] {
          if {$direction eq "in" && [$term isInputSignal] && [$other isOutputSignal]} {
            lappend next [$other getNet]
          }
          if {$direction eq "out" && [$term isOutputSignal] && [$other isInputSignal]} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $flops
}

# Gates that feed a set of nets, back to the nearest flops, blocks and ports
proc driving_logic {nets} {
  set cells {}
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      if {[[$inst getMaster] isBlock] || [is_flop $inst]} {
        continue
      }
      lappend cells $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return [lsort -unique $cells]
}

# Arbiters and crossbar muxes at the spine centre
# The netlist keeps module names on registers only, so the arbiters and muxes
# are found as the logic in front of the crossbar registers and of the slices'
# grant pins.
set crossbar {}
set crossbar_inputs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [matches_any [$inst getName] $crossbar_patterns]} {
    lappend crossbar $inst
    if {[is_flop $inst]} {
      lappend crossbar_inputs [[$inst findITerm D] getNet]
    }
  }
}
if {[llength $crossbar] == 0} {
  error "no crossbar cells match $crossbar_patterns"
}
dict for {engine inst} $slices {
  foreach pin $grant_pins {
    lappend crossbar_inputs [[$inst findITerm $pin] getNet]
  }
}
set crossbar_logic [driving_logic $crossbar_inputs]
puts "Crossbar: [llength $crossbar] registers, [llength $crossbar_logic] gates in front of them and of the grant pins"
set crossbar [lsort -unique [concat $crossbar $crossbar_logic]]
set spine_rows [expr {$spine_height - 2 * $edge_margin_y}]
set crossbar_width [expr {[cell_area $crossbar] / $crossbar_density / $spine_rows}]
set centre [expr {$die_width / 2}]
add_region crossbar [expr {$centre - $crossbar_width / 2}] [expr {$centre + $crossbar_width / 2}] \
  [expr {$spine_y0 + $edge_margin_y}] [expr {$spine_y1 - $edge_margin_y}] $crossbar

# Pass-through stages near one third and two thirds of the width
set stage_one {}
set stage_two {}
foreach port [get_ports {pt_in_*}] {
  lappend stage_one {*}[port_flops [get_full_name $port] in]
}
foreach port [get_ports {pt_out_*}] {
  lappend stage_two {*}[port_flops [get_full_name $port] out]
}
set stage_one [lsort -unique $stage_one]
set stage_two [lsort -unique $stage_two]
foreach name {pass_one pass_two} stage [list $stage_one $stage_two] fraction $pass_stage_fractions {
  if {[llength $stage] == 0} {
    error "no flops found for $name"
  }
  set width [expr {[cell_area $stage] / $pass_density / $spine_rows}]
  set x [expr {$die_width * $fraction}]
  add_region $name [expr {$x - $width / 2}] [expr {$x + $width / 2}] \
    [expr {$spine_y0 + $edge_margin_y}] [expr {$spine_y1 - $edge_margin_y}] $stage
}

save_stage 1_floorplan
