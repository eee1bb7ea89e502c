# Checks that stop the flow

proc check_constraints {} {
  if {[llength $::constraint_misses] > 0} {
    foreach miss $::constraint_misses {
      puts "Constraint matches nothing: $miss"
    }
    error "[llength $::constraint_misses] constraints match nothing"
  }
  if {![check_setup -unconstrained_endpoints -no_clock -verbose]} {
    error "unconstrained endpoints or unclocked registers"
  }
}

# Every macro is placed and fixed, inside the core, on the manufacturing
# grid, and clear of every other macro.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  set faults 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "Macro $name is [$inst getPlacementStatus], not fixed"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "Macro $name leaves the core"
      incr faults
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      puts "Macro $name is off the manufacturing grid"
      incr faults
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        puts "Macro $name overlaps [$other getName]"
        incr faults
      }
    }
    lappend macros $inst
  }
  if {$faults > 0} {
    error "$faults macro placement faults"
  }
  puts "Macros: [llength $macros] placed, fixed and legal"
}

# Every supply pin is on a supply net of its kind, and each supply net
# forms one connected grid.
proc check_supplies {nets} {
  set block [ord::get_db_block]
  set faults 0
  foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
      set type [[$term getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        if {$faults < 20} {
          puts "Supply pin [$inst getName]/[[$term getMTerm] getName] is not on a $type net"
        }
        incr faults
      }
    }
  }
  foreach net $nets {
    if {[catch {check_power_grid -net $net} message]} {
      puts "Grid of $net: $message"
      incr faults
    }
  }
  if {$faults > 0} {
    error "$faults supply connection faults"
  }
  puts "Supplies: every supply pin connected, grids of [join $nets {, }] whole"
}

# The scan enable must reach its flops through a buffer tree
proc check_enable_tree {port max_fanout} {
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set buffers 0
  set sinks 0
  set widest 0
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    set fanout 0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      incr fanout
      set inst [$term getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        incr buffers
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal]} {
            lappend nets [$other getNet]
          }
        }
      } else {
        incr sinks
      }
    }
    set widest [expr {max($widest, $fanout)}]
  }
  puts "Tree of $port: $sinks pins through $buffers buffers, widest fanout $widest"
  if {$widest > $max_fanout} {
    error "$port drives $widest pins from one net"
  }
}
