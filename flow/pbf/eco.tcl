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

proc slew_violations {} {
  with_output_to_variable text {report_check_types -max_slew -violators}
  regexp -all {VIOLATED} $text
}

# Rounds of repair and incremental route until the extracted layout meets,
# slews included, since buffers that the first round puts in can land on
# long routes. A database written after extraction loses the router's
# patches, so each round saves its route before extracting it.
set round 0
while {([worst_slack -max] < 0 || [worst_slack -min] < 0 || [slew_violations] > 0) && $round < $eco_rounds} {
  incr round
  puts "ECO round $round: setup [worst_slack -max], hold [worst_slack -min], slew violations [slew_violations]"

  # Unchanged cells stay where they are
  set fixed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend fixed $inst
    }
  }

  global_route -start_incremental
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
