# Select register clocks
# The selects must leave the slice 115 ps after the reference clock
# (Constraints, "Slice ports"), which a register's clock-to-output and one
# inverter nearly fill. Where the tree builder hangs a launching register on
# a late leaf, the select misses however it is placed, and on an early one a
# hold cell lands on the port. Each group of launching registers therefore
# gets a leaf buffer of its own, tapped from the tree where the clock comes
# at the right time.

proc select_launch_registers {ports} {
  set found {}
  foreach cell [get_fanin -to [get_ports $ports] -startpoints_only -only_cells] {
    if {[llength [get_pins -quiet -of_objects $cell -filter "name == CLK"]] > 0} {
      lappend found $cell
    }
  }
  if {[llength $found] == 0} {
    error "no register launches $ports"
  }
  return $found
}

proc db_instance {cell} {
  [ord::get_db_block] findInst [get_full_name $cell]
}

proc clock_net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}

# Buffers from a register's clock pin up to the port; a clock gate on the
# way is an error, since the register would lose its enable.
proc clock_buffers_above {inst} {
  set chain {}
  set net [[$inst findITerm CLK] getNet]
  while {[set driver [clock_net_driver $net]] ne ""} {
    set master [[$driver getMaster] getName]
    if {![string match BUF* $master]} {
      error "the clock of [$inst getName] passes $master ([$driver getName])"
    }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}

# Hang one group on a new leaf buffer. Every net of the tree above the
# group's first register, and every buffer cell of the list, is tried in
# turn, and the pair that brings the registers nearest the target stays.
proc hang_select_group {name ports target buffer_cells} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells [select_launch_registers $ports]
  foreach cell $cells {
    clock_buffers_above [db_instance $cell]
  }
  set clock_pins [get_pins -of_objects $cells -filter "name == CLK"]

  set first [db_instance [lindex $cells 0]]
  set taps [list [[$first findITerm CLK] getNet]]
  foreach driver [clock_buffers_above $first] {
    lappend taps [[$driver findITerm A] getNet]
  }

  set sum_x 0.0
  set sum_y 0.0
  foreach cell $cells {
    set inst [db_instance $cell]
    set term [$inst findITerm CLK]
    $term disconnect
    $term connect [lindex $taps end]
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x / double($dbu)}]
    set sum_y [expr {$sum_y + $y / double($dbu)}]
  }
  set location [list [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]
  set leaf [insert_buffer -buffer_cell [lindex $buffer_cells 0] -load_pins $clock_pins \
    -location $location -buffer_name select_clock_$name -net_name select_clock_$name]
  set input [[$block findInst [get_full_name $leaf]] findITerm A]

  set best {}
  set best_gap 1e9
  foreach tap $taps {
    $input disconnect
    $input connect $tap
    foreach buffer_cell $buffer_cells {
      replace_cell $leaf $buffer_cell
      estimate_parasitics -placement
      set arrival [mean_arrival $clock_pins ss]
      if {abs($arrival - $target) < $best_gap} {
        set best [list $tap $buffer_cell]
        set best_gap [expr {abs($arrival - $target)}]
      }
    }
  }
  lassign $best tap buffer_cell
  $input disconnect
  $input connect $tap
  replace_cell $leaf $buffer_cell
  estimate_parasitics -placement
  set_dont_touch $leaf
  puts [format "Select clock %s: %d registers on %s from %s, at %.1f ps (ss) for a target of %.1f ps" \
    $name [llength $cells] $buffer_cell [$tap getName] [mean_arrival $clock_pins ss] $target]
}

proc report_select_clock {reference} {
  set reference_arrival [clock_arrival $reference ss]
  foreach ports {src_bank_select* bank_rsp_engine_select*} {
    set pins [get_pins -of_objects [select_launch_registers $ports] -filter "name == CLK"]
    puts [format "Select clock at ss: %s registers %.1f ps, reference %.1f ps" \
      $ports [mean_arrival $pins ss] $reference_arrival]
  }
}
