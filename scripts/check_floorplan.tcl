# Floorplan and scan targets, held against a placed DEF and the flow's settings

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set level $::env(LEVEL)
source flow/$level/settings.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc microns {value} {
  expr {double($value) / $::dbu}
}

proc box_microns {box} {
  list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

# Side of the die that a port's pin lies on
proc pin_side {bterm} {
  set die [$::block getDieArea]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box xMin] <= [$die xMin]} { return left }
      if {[$box xMax] >= [$die xMax]} { return right }
      if {[$box yMin] <= [$die yMin]} { return bottom }
      if {[$box yMax] >= [$die yMax]} { return top }
    }
  }
  return none
}

proc pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc check_sides {name pattern side {low ""} {high ""}} {
  set wrong {}
  set count 0
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || ![string match $pattern [$bterm getName]]} {
      continue
    }
    incr count
    lassign [pin_centre $bterm] x y
    set along [expr {$side in {top bottom} ? $x : $y}]
    if {[pin_side $bterm] ne $side || ($low ne "" && ($along < $low || $along > $high))} {
      lappend wrong [$bterm getName]
    }
  }
  set span [expr {$low eq "" ? "" : [format " within %.1f-%.1f um" $low $high]}]
  result "pins $name" [expr {$count > 0 && [llength $wrong] == 0}] \
    "$count on the $side edge$span, [llength $wrong] elsewhere [lrange $wrong 0 3]"
}

proc is_flop {inst} {
  regexp {^(DFF|SDF)} [[$inst getMaster] getName]
}

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

# The port at the root of a clock net, through buffers and clock gates
proc clock_port {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set next "NULL"
    foreach term [[$driver getInst] getITerms] {
      if {[$term isInputSignal] && [[$term getMTerm] getName] in {A CLK}} {
        set next [$term getNet]
      }
    }
    set net $next
  }
  return ""
}

# Nets reached from a net through buffers and inverters, the net itself first
proc buffered_nets {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets] && $index < 64} {incr index} {
    foreach term [[lindex $nets $index] getITerms] {
      set inst [$term getInst]
      if {[$term isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            lappend nets [$other getNet]
          }
        }
      }
    }
  }
  return $nets
}

# Follow a chain from its scan-in port: SI to QN through each flop, and
# scan_in[k] to scan_out[k] through each slice, until the scan-out port.
proc trace_chain {scan_in scan_out} {
  set net [[$::block findBTerm $scan_in] getNet]
  set flops {}
  set slices 0
  set seen {}
  while {$net ne "NULL"} {
    if {[dict exists $seen [$net getName]]} {
      return [list 0 $flops $slices "loop at [$net getName]"]
    }
    dict set seen [$net getName] 1
    set next "NULL"
    foreach reached [buffered_nets $net] {
      foreach bterm [$reached getBTerms] {
        if {[$bterm getName] eq $scan_out} {
          return [list 1 $flops $slices ""]
        }
      }
      foreach term [$reached getITerms] {
        set inst [$term getInst]
        set pin [[$term getMTerm] getName]
        if {$next ne "NULL"} {
          break
        }
        if {$pin eq "SI" && [is_flop $inst]} {
          lappend flops $inst
          set next [[$inst findITerm QN] getNet]
        } elseif {[$term isInputSignal] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> index] && [[$inst getMaster] isBlock]} {
          incr slices
          set next [[$inst findITerm "scan_out\[$index\]"] getNet]
        }
      }
    }
    set net $next
  }
  return [list 0 $flops $slices "broken after [llength $flops] flops"]
}

proc check_chains {chains} {
  set chained {}
  foreach chain $chains {
    lassign $chain scan_in scan_out clock expected_slices
    lassign [trace_chain $scan_in $scan_out] whole flops slices problem
    if {$expected_slices ne "" && $slices != $expected_slices} {
      set problem "through $slices slices where $expected_slices are due"
      set whole 0
    }
    set clocks {}
    foreach inst $flops {
      dict set chained [$inst getName] 1
      dict set clocks [clock_port [[$inst findITerm CLK] getNet]] 1
    }
    set ending ""
    if {[llength $flops] > 0} {
      set last [lindex $flops end]
      set driver [net_driver [[$last findITerm D] getNet]]
      if {$driver ne "" && [is_flop [$driver getInst]] &&
          [clock_port [[[$driver getInst] findITerm CLK] getNet]] ne $clock} {
        set ending "ends on a synchronizer's first stage [$last getName]"
      }
    }
    set domains [dict keys $clocks]
    set ok [expr {$whole && $ending eq "" && [llength $domains] <= 1 && ($domains eq "" || $domains eq $clock)}]
    result "scan chain $scan_in" $ok \
      "[llength $flops] flops on [join $domains {, }], $slices slices $problem $ending"
  }

  set loose {}
  set plain {}
  foreach inst [$::block getInsts] {
    if {![is_flop $inst]} {
      continue
    }
    set name [$inst getName]
    set excluded 0
    foreach pattern $::scan_exclude {
      if {[string match $pattern $name]} {
        set excluded 1
      }
    }
    if {$excluded} {
      continue
    }
    if {![string match SDF* [[$inst getMaster] getName]]} {
      lappend plain $name
    } elseif {![dict exists $chained $name]} {
      lappend loose $name
    }
  }
  result "scan flops" [expr {[llength $loose] == 0 && [llength $plain] == 0}] \
    "[dict size $chained] chained, [llength $loose] scan flops off every chain, [llength $plain] flops without scan [lrange [concat $loose $plain] 0 3]"
}

proc check_layers {top_layer} {
  set limit [[[[ord::get_db] getTech] findLayer $top_layer] getRoutingLevel]
  lassign [split $::routing_layers -] low high
  set high_level [[[[ord::get_db] getTech] findLayer $high] getRoutingLevel]
  set above {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $limit} {
          lappend above [$bterm getName]
        }
      }
    }
  }
  result "routing layers" [expr {$high_level <= $limit && [llength $above] == 0}] \
    "flow routes on $::routing_layers against $top_layer, [llength $above] signal pins above it"
}

set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

if {$level eq "pbf_slice"} {

  # Utilization: cells, taps and macros over the core
  set used 0.0
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER} || [string match FILLER* [$master getName]]} {
      continue
    }
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      lappend macros $inst
    }
  }
  set utilization [expr {100.0 * $used / $core_area}]
  result "utilization" [expr {abs($utilization - 100.0 * $utilization_target) <= 3.0}] \
    [format "%.1f%% of %.0f um2, target %.0f%%" $utilization $core_area [expr {100.0 * $utilization_target}]]

  # SRAM block: two bands of two mirrored pairs, pin edges facing a channel
  set faces {}
  set bad {}
  foreach inst $macros {
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    switch [$inst getOrient] {
      R0 { lappend faces [list left $x0 $y0 [$inst getName]] }
      MY { lappend faces [list right $x1 $y0 [$inst getName]] }
      default { lappend bad "[$inst getName] [$inst getOrient]" }
    }
  }
  set paired 0
  foreach face $faces {
    lassign $face side x y name
    if {$side ne "right"} {
      continue
    }
    foreach other $faces {
      lassign $other other_side other_x other_y
      if {$other_side eq "left" && abs($other_y - $y) < 0.01 && abs($other_x - $x - $sram_channel) < 0.2} {
        incr paired
      }
    }
  }
  set bands [llength [lsort -unique -real [lmap face $faces {lindex $face 2}]]]
  result "macro orientation" [expr {[llength $macros] == 8 && [llength $bad] == 0 && $paired == 4 && $bands == 2}] \
    "[llength $macros] SRAMs, $paired mirrored pairs facing $sram_channel um channels, $bands bands [lrange $bad 0 3]"

  # Halos: no row within the halo of a macro; a density cap in each channel
  set crowded {}
  foreach inst $macros {
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    foreach row [$block getRows] {
      lassign [box_microns [$row getBBox]] r0 s0 r1 s1
      if {$r0 < $x1 + $sram_halo - 0.06 && $r1 > $x0 - $sram_halo + 0.06 &&
          $s0 < $y1 + $sram_halo - 0.01 && $s1 > $y0 - $sram_halo + 0.01} {
        lappend crowded "[$row getName] at [$inst getName]"
      }
    }
  }
  result "macro halos" [expr {[llength $crowded] == 0}] "[llength $crowded] rows inside a $sram_halo um halo [lrange $crowded 0 1]"
  set caps 0
  foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
      incr caps
    }
  }
  result "channel keep-outs" [expr {$caps == 2}] "$caps density caps, one in each of the 2 channels"

  # Pins by interface
  set die_width [microns [[$block getDieArea] xMax]]
  set sram_east 0.0
  foreach inst $macros {
    set sram_east [expr {max($sram_east, [microns [[$inst getBBox] xMax]])}]
  }
  check_sides engine eng_* top $sram_east $die_width
  check_sides bank bank_* bottom
  check_sides source src_* bottom
  check_sides "ROB write" rob_wr_* bottom
  set middle [expr {$die_width / 2}]
  foreach clock {core_clk ring_clk} {
    check_sides $clock $clock bottom [expr {$middle - $clock_zone / 2}] [expr {$middle + $clock_zone / 2}]
  }
  check_sides "ring in" ring_in_* left
  check_sides "ring out" ring_out_* right
  check_sides "scan in" scan_in* left
  check_sides "scan out" scan_out* right
  check_sides "scan enable" scan_en left

  # Supply pins on M5
  set off {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M5"} {
          lappend off [$bterm getName]
        }
      }
    }
  }
  result "supply pins" [expr {[llength $off] == 0 && [$block findBTerm VDD] ne "NULL"}] "VDD and VSS pins on M5, [llength $off] elsewhere"

  check_layers M5
  check_chains $scan_chains

} else {

  # Slices: north row R0, south row R180, at most 10 um apart, no cells between
  set north {}
  set south {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set engine ""
    foreach bterm [[[$inst findITerm eng_req_valid] getNet] getBTerms] {
      regexp {^eng([0-7])_} [$bterm getName] -> engine
    }
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    if {$engine ne "" && $engine < 4 && [$inst getOrient] eq "R0"} {
      lappend north [list $x0 $x1 $y0 $y1 $engine]
    } elseif {$engine ne "" && $engine >= 4 && [$inst getOrient] eq "R180"} {
      lappend south [list $x0 $x1 $y0 $y1 $engine]
    }
  }
  set gaps {}
  set order {}
  foreach row [list $north $south] {
    set previous ""
    foreach slice [lsort -real -index 0 $row] {
      lappend order [lindex $slice 4]
      if {$previous ne ""} {
        lappend gaps [expr {[lindex $slice 0] - [lindex $previous 1]}]
        set gap_box [list [lindex $previous 1] [lindex $slice 2] [lindex $slice 0] [lindex $slice 3]]
        foreach inst [$block getInsts] {
          lassign [box_microns [$inst getBBox]] c0 d0 c1 d1
          if {![[$inst getMaster] isBlock] && $c0 < [lindex $gap_box 2] && $c1 > [lindex $gap_box 0] &&
              $d0 < [lindex $gap_box 3] && $d1 > [lindex $gap_box 1]} {
            lappend gaps cell:[$inst getName]
          }
        }
      }
      set previous $slice
    }
  }
  set ok [expr {[llength $north] == 4 && [llength $south] == 4 && $order eq {0 1 2 3 4 5 6 7}}]
  foreach gap $gaps {
    if {![string is double $gap] || $gap > 10.0 || $gap < 0} {
      set ok 0
    }
  }
  set shown [lmap gap $gaps {expr {[string is double $gap] ? [format %.2f $gap] : $gap}}]
  result "slice rows" $ok "north R0 [llength $north], south R180 [llength $south], west to east $order, gaps [lrange $shown 0 6] um"

  # Regions at the spine centre, one third and two thirds
  set die_width [microns [[$block getDieArea] xMax]]
  set found {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lassign [box_microns $box] x0 y0 x1 y1
      dict set found [$region getName] [format %.3f [expr {($x0 + $x1) / 2 / $die_width}]]
    }
  }
  set expected [dict create crossbar 0.5 pass_one [lindex $pass_stage_fractions 0] pass_two [lindex $pass_stage_fractions 1]]
  set ok 1
  dict for {name fraction} $expected {
    if {![dict exists $found $name] || abs([dict get $found $name] - $fraction) > 0.02} {
      set ok 0
    }
  }
  result "spine regions" $ok "centres at $found of the width"

  # Pins by interface
  foreach slice [concat $north $south] {
    lassign $slice x0 x1 y0 y1 engine
    check_sides "engine $engine" eng${engine}_* [expr {$engine < 4 ? "top" : "bottom"}] $x0 $x1
  }
  check_sides "pass-through in" pt_in_* left
  check_sides "pass-through out" pt_out_* right
  check_sides "ring" ring_* left
  set die_middle [expr {[microns [[$block getDieArea] yMax]] / 2}]
  foreach port {core_clk ring_clk core_rst_n ring_rst_n} {
    check_sides $port $port left [expr {$die_middle - $spine_height / 2}] [expr {$die_middle + $spine_height / 2}]
  }
  set spine_low [expr {$die_middle - $spine_height / 2}]
  set spine_high [expr {$die_middle + $spine_height / 2}]
  set off {}
  foreach bterm [$block getBTerms] {
    if {[string match scan_* [$bterm getName]]} {
      lassign [pin_centre $bterm] x y
      if {[pin_side $bterm] ni {left right} || $y < $spine_low || $y > $spine_high} {
        lappend off [$bterm getName]
      }
    }
  }
  result "pins scan" [expr {[llength $off] == 0}] "scan ports on the side edges at the spine, [llength $off] elsewhere"

  check_layers M7
  # Chains 0 to 7 cross one slice each, chain 9 all eight ring segments
  set chains {}
  for {set chain 0} {$chain < 8} {incr chain} {
    lappend chains [list "scan_in\[$chain\]" "scan_out\[$chain\]" core_clk 1]
  }
  foreach chain $scan_chains {
    lassign $chain scan_in scan_out clock
    lappend chains [list $scan_in $scan_out $clock [expr {$clock eq "ring_clk" ? 8 : 0}]]
  }
  check_chains $chains
}

if {$failures > 0} {
  puts "check_floorplan $level: $failures failed"
  exit 1
}
puts "check_floorplan $level: all passed"
