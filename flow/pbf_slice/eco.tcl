# Slice ECO on the routed database: repair on extracted wires, then route
# only what changed

source $::env(FLOW_DIR)/lib/setup.tcl
source $::env(FLOW_DIR)/lib/checks.tcl
source $::env(FLOW_DIR)/pbf_slice/settings.tcl
source $::env(FLOW_DIR)/pbf_slice/sram_clock.tcl

set ::clock_tree_built 1
open_stage 6_2_route
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_wire_estimates $signal_rc_layer
set_routing_layers -signal $routing_layers -clock $routing_layers
set block [ord::get_db_block]

# The extraction reaches the timer through a SPEF file
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/6_2_route.spef
read_spef $::env(BUILD_DIR)/6_2_route.spef
report_sram_clock
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# Cells as routed
set routed [dict create]
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental

# Port buffers
# Every input that switches must meet a buffer or an inverter first, and
# every output must come from one or from a register. They go in ahead of
# the repair and are kept from it, since it takes out buffers.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getName] in $unbuffered_ports || $net eq "NULL"} {
    continue
  }
  set logic 0
  foreach term [$net getITerms] {
    set master [[$term getInst] getMaster]
    if {[regexp {^(BUF|HB|INV)} [$master getName]]} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT" || ([$term isOutputSignal] && ![$master isSequential])} {
      set logic 1
    }
  }
  if {$logic} {
    set_dont_touch [insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] \
      -buffer_name port_buffer -net_name port_buffer]
    incr port_buffers
  }
}
puts "Port buffers: $port_buffers ports"

# Delay cells that hold repair left on paths that miss setup come out, and
# hold repair puts back what the extracted wires still need, even where
# that costs setup, since a hold miss fails at any clock.
set delay_cells [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
  foreach pin [[$path_end path] pins] {
    set cell [$pin instance]
    if {$cell ne "NULL" && [string match HB* [get_property $cell ref_name]]} {
      dict set delay_cells [get_full_name $cell] 1
    }
  }
}
puts "Delay cells on failing setup paths: [dict size $delay_cells]"

# The engine inputs' delay inside the slice is the top's engine window, so
# delay cells also come out of their paths up to a wider margin.
set engine_inputs [get_ports {eng_req_valid eng_req_opcode* eng_req_addr* eng_req_data* eng_req_be* eng_req_tag* eng_rsp_ready}]
set engine_delay_cells 0
foreach path_end [find_timing_paths -from $engine_inputs -path_delay max -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max $engine_input_margin] {
  foreach pin [[$path_end path] pins] {
    set cell [$pin instance]
    if {$cell ne "NULL" && [string match HB* [get_property $cell ref_name]] &&
        ![dict exists $delay_cells [get_full_name $cell]]} {
      dict set delay_cells [get_full_name $cell] 1
      incr engine_delay_cells
    }
  }
}
puts "Delay cells on engine input paths within $engine_input_margin ps: $engine_delay_cells"
set joined_nets {}
dict for {name found} $delay_cells {
  foreach term [[$block findInst $name] getITerms] {
    if {[$term getNet] ne "NULL"} {
      lappend joined_nets [[$term getNet] getName]
    }
  }
}
if {[dict size $delay_cells] > 0} {
  remove_buffers [get_cells [dict keys $delay_cells]]
}

# Repair
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin -allow_setup_violations
detailed_placement

# Wires of every net on a new, resized or moved cell are routed again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $routed $name] && [dict get $routed $name] eq $now} {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach name $joined_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
set removed 0
dict for {name state} $routed {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [dict size $touched] nets routed again, $removed cells removed"
global_route -end_incremental
detailed_route -output_drc $::env(BUILD_DIR)/logs/eco_drc.rpt -verbose 1
for {set round 1} {$round <= 2 && [detailed_route_num_drvs] > 0} {incr round} {
  detailed_route -output_drc $::env(BUILD_DIR)/logs/eco_drc.rpt -verbose 1
}
if {[detailed_route_num_drvs] > 0} {
  error "[detailed_route_num_drvs] router violations left"
}

set antenna_faults [check_antennas -report_file $::env(BUILD_DIR)/logs/eco_antenna.rpt]
puts "Antenna check: $antenna_faults nets over the rules"

check_placement -verbose
check_enable_tree scan_en 64
global_connect
check_supplies {VDD VSS}

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/6_3_eco.spef
read_spef $::env(BUILD_DIR)/6_3_eco.spef
report_sram_clock
report_design_area
report_clock_latency
report_clock_skew
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes ss -group_path_count 10 -format end
report_checks -path_delay min -scenes ff -group_path_count 10 -format end
report_checks -path_delay max -scenes ss -fields {fanout cap slew input} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 6_3_eco
