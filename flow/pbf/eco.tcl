# Top ECO on the routed layout: repair against extracted wires, then an
# incremental route of what changed

source $::env(FLOW_DIR)/lib/setup.tcl
source $::env(FLOW_DIR)/lib/checks.tcl
source $::env(FLOW_DIR)/pbf/settings.tcl
source $::env(FLOW_DIR)/pbf/clocked.tcl

open_clocked_stage 6_2_route extracted
set_routing_layers -signal $routing_layers -clock $clock_route_layers
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Slew repair without delay cells, which it otherwise takes for buffers on
# the pass-through wires and which drive a long route too weakly
proc slew_repair {} {
  set delay_cells [get_lib_cells */HB*]
  set_dont_use $delay_cells
  repair_limits
  unset_dont_use $delay_cells
}

# Clock leaves whose registers see a slow edge. Sign-off holds a register's
# clock slew to 60 ps at TT, which is about 70 ps at SS, so a leaf over
# $clock_slew_goal at SS is mended.
proc slow_clock_leaves {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set worst 0.0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      } elseif {[[[$term getInst] getMaster] isSequential]} {
        set pin [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
        set worst [expr {max($worst, [get_property -object_type pin $pin slew_max_rise])}]
      }
    }
    if {$driver ne "" && $worst > $::clock_slew_goal && [lsearch $::clock_buffers [[$driver getMaster] getName]] >= 0} {
      lappend found $driver
    }
  }
  return $found
}

# A slow leaf shares its registers with a second buffer of its size on the
# same input net, the half nearer the driver staying. The rows by the
# registers are full, so legalization keeps either buffer some way off, and
# half the pin load is what brings the edge back.
proc mend_clock_leaves {} {
  set block [ord::get_db_block]
  foreach driver [slow_clock_leaves] {
    set net [[$driver findITerm Y] getNet]
    set input [[$driver findITerm A] getNet]
    lassign [$driver getLocation] driver_x driver_y
    set sinks {}
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} {
        lassign [$term getAvgXY] found x y
        lappend sinks [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $term]
      }
    }
    set sinks [lsort -real -index 0 $sinks]
    set far [lrange $sinks [expr {[llength $sinks] / 2}] end]
    set pins {}
    foreach entry $far {
      set term [lindex $entry 1]
      $term disconnect
      $term connect $input
      lappend pins [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
    }
    set master [[$driver getMaster] getName]
    set twin [insert_buffer -buffer_cell $master -load_pins $pins -location [list [expr {$driver_x / 1000.0}] [expr {$driver_y / 1000.0}]] \
      -buffer_name [$driver getName]_twin -net_name [$net getName]_twin]
    [[[$block findInst [get_full_name $twin]] findITerm Y] getNet] setSigType CLOCK
    puts "Clock leaf [$driver getName]: [llength $far] of [llength $sinks] registers moved to a second $master"
  }
}

proc slew_violations {} {
  with_output_to_variable text {report_check_types -max_slew -violators}
  regexp -all {VIOLATED} $text
}

# Rounds of repair and incremental route until the extracted layout meets,
# slews included, since buffers that the first round puts in can land on
# long routes. A database written after extraction loses the router's
# patches, so each round saves its route before extracting it.
set round 0
while {([worst_slack -max] < 0 || [worst_slack -min] < 0 || [slew_violations] > 0 ||
        [llength [slow_clock_leaves]] > 0) && $round < $eco_rounds} {
  incr round
  puts "ECO round $round: setup [worst_slack -max], hold [worst_slack -min], slew violations [slew_violations], slow clock leaves [llength [slow_clock_leaves]]"

  # Unchanged cells stay where they are
  set fixed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend fixed $inst
    }
  }

  global_route -start_incremental
  mend_clock_leaves
  slew_repair
  repair_timing -setup -setup_margin 0
  repair_timing -hold -hold_margin $hold_margin

  # Hold cells on the long pass-through wires break the slew limit, so the
  # slews are mended once more behind them.
  slew_repair
  detailed_placement
  foreach inst $fixed {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(BUILD_DIR)/logs/eco_drc.rpt \
    -droute_time_limit $route_time_limit -verbose 1

  check_placement -verbose
  global_connect
  save_stage 6_3_eco
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
}
if {$round == 0} {
  file copy -force $::env(BUILD_DIR)/6_2_route.odb $::env(BUILD_DIR)/6_3_eco.odb
}
report_stage
