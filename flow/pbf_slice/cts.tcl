# Slice clock trees and the repair behind them

source $::env(FLOW_DIR)/lib/setup.tcl
source $::env(FLOW_DIR)/lib/checks.tcl
source $::env(FLOW_DIR)/pbf_slice/settings.tcl
source $::env(FLOW_DIR)/pbf_slice/sram_clock.tcl
source $::env(FLOW_DIR)/pbf_slice/select_clock.tcl

open_stage 4_place
set_dont_use $dont_use_cells
set_wire_estimates $signal_rc_layer
set_routing_layers -signal $routing_layers -clock $routing_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins off the tree
# The tree builder would balance the macros with the registers. They are
# hung on an earlier branch once the register tree stands (design review R4).
set sram_clock_terms {}
foreach inst [sram_instances] {
  set term [$inst findITerm clk]
  lappend sram_clock_terms $term
  $term disconnect
}

# Register trees of core_clk and ring_clk
estimate_parasitics -placement
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer {*}$::env(CTS_ARGS)
estimate_parasitics -placement

# SRAM branch
# A clock pin of the SRAM takes 25 fF, so each pair of pins that face one
# another across a channel gets a driver of its own. The four drivers hang
# on one trunk buffer behind the root buffer, which leaves the SRAMs about
# 50 ps (ss) ahead of the registers that launch into them.
set sites [dict create]
foreach term $sram_clock_terms {
  lassign [$term getAvgXY] found x y
  set side [expr {[[$term getInst] getOrient] eq "MY" ? 1 : -1}]
  set channel [expr {round($x / $dbu + $side * $sram_channel / 2)}]
  dict lappend sites [list $channel [expr {round($y / $dbu)}]] [list $term $x $y]
}

set sram_centre [list 0.0 0.0]
dict for {site pins} $sites {
  foreach pin $pins {
    lassign $pin term x y
    lset sram_centre 0 [expr {[lindex $sram_centre 0] + $x / $dbu / [llength $sram_clock_terms]}]
    lset sram_centre 1 [expr {[lindex $sram_centre 1] + $y / $dbu / [llength $sram_clock_terms]}]
  }
}

# The branch starts behind the root buffer of the core_clk tree
set tap ""
foreach term [[[$block findBTerm core_clk] getNet] getITerms] {
  if {[$term isInputSignal]} {
    set tap [[[$term getInst] findITerm Y] getNet]
  }
}
if {$tap eq ""} {
  error "core_clk has no root buffer"
}
puts "SRAM branch fed from [$tap getName]"

set leaves {}
set index 0
dict for {site pins} $sites {
  set names {}
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign $pin term x y
    $term connect $tap
    lappend names "[[$term getInst] getName]/clk"
    set sum_x [expr {$sum_x + $x / $dbu}]
    set sum_y [expr {$sum_y + $y / $dbu}]
  }
  set location [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
  set leaf [insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins $names] \
    -location $location -buffer_name sram_clock_leaf_$index -net_name sram_clock_leaf_$index]
  lappend leaves "[get_full_name $leaf]/A"
  incr index
}
# The trunk stands in the rows between the two bands, below the leaves'
# centre, so that no leaf is far from it.
set lower_band_top 0
set upper_band_bottom 1e12
foreach inst [sram_instances] {
  set box [$inst getBBox]
  if {[$box yMax] / $dbu < [lindex $sram_centre 1]} {
    set lower_band_top [expr {max($lower_band_top, [$box yMax])}]
  } else {
    set upper_band_bottom [expr {min($upper_band_bottom, [$box yMin])}]
  }
}
set trunk_location [list [lindex $sram_centre 0] [expr {($lower_band_top + $upper_band_bottom) / 2.0 / $dbu}]]
set trunk [insert_buffer -buffer_cell $sram_clock_trunk_buffer -load_pins [get_pins $leaves] \
  -location $trunk_location -buffer_name sram_clock_trunk -net_name sram_clock_trunk]
set_dont_touch [concat [list $trunk] [lmap pin $leaves {get_cells -of_objects [get_pins $pin]}]]
detailed_placement
estimate_parasitics -placement
report_sram_clock

# Port budgets follow the tree from here on
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Select registers on leaves of their own
set reference [at_mean_arrival core_clk]
set reference [lindex $reference [expr {[lsearch $reference -reference_pin] + 1}]]
set select_target [expr {[clock_arrival $reference ss] + $select_clock_lag}]
report_select_clock $reference
hang_select_group request src_bank_select* $select_target $select_clock_buffers
hang_select_group response bank_rsp_engine_select* $select_target $select_clock_buffers
detailed_placement
estimate_parasitics -placement
report_select_clock $reference

report_clock_latency
report_clock_skew
report_worst_slack -max
report_tns -max
report_worst_slack -min

# Setup, then hold
repair_timing -setup -setup_margin $cts_setup_margin
detailed_placement

set before_hold [dict create]
foreach inst [$block getInsts] {
  dict set before_hold [$inst getName] 1
}
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement

set hold_cells 0
set hold_cells_at_sram 0
foreach inst [$block getInsts] {
  if {![dict exists $before_hold [$inst getName]]} {
    incr hold_cells
  }
}
foreach name [sram_input_cells] {
  if {![dict exists $before_hold $name]} {
    incr hold_cells_at_sram
  }
}
puts "Hold repair: $hold_cells cells, $hold_cells_at_sram of them on the way into the SRAM inputs"

# Hold cells on the grant inputs take setup slack back; a second setup pass
# sizes around them and keeps every buffer.
estimate_parasitics -placement
repair_timing -setup -setup_margin $cts_setup_margin -skip_buffer_removal
detailed_placement

check_placement -verbose
check_enable_tree scan_en 64
global_connect
check_supplies {VDD VSS}

estimate_parasitics -placement
report_sram_clock
report_select_clock $reference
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
report_checks -path_delay min -scenes ff -fields {fanout cap slew input} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 5_cts
