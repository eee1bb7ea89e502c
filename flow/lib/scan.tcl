# Scan replacement and stitching on the database

# Trace a clock pin back through buffers and clock gates to its port.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next "NULL"
    foreach term [$driver getITerms] {
      if {[$term isInputSignal] && [[$term getMTerm] getName] in {CLK A}} {
        set next [$term getNet]
      }
    }
    set net $next
  }
  return ""
}

proc is_flop {inst} {
  regexp {^(DFF|SDF)} [[$inst getMaster] getName]
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc port_net {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

# Swap every plain flop for its scan twin (DFFHQNx2 for SDFHx2), with SE on
# the scan enable. Flops that match the exclusions keep their cell.
proc scan_replace {scan_enable exclude} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [port_net $block $scan_enable]
  set swapped 0
  set kept 0
  set orphans {}
  foreach inst [$block getInsts] {
    if {![is_flop $inst]} {
      continue
    }
    set name [$inst getName]
    set cell [[$inst getMaster] getName]
    if {[matches_any $name $exclude]} {
      incr kept
      continue
    }
    if {[string match SDF* $cell]} {
      continue
    }
    if {![regexp {^DFF([HL])QNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $cell -> edge drive suffix]} {
      lappend orphans "$name ($cell)"
      continue
    }
    set twin [$db findMaster SDF${edge}x${drive}_$suffix]
    if {$twin eq "NULL"} {
      lappend orphans "$name ($cell)"
      continue
    }
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $enable_net
    incr swapped
  }
  puts "Scan replace: $swapped flops swapped, $kept left out by name"
  if {[llength $orphans] > 0} {
    foreach orphan [lrange $orphans 0 19] {
      puts "  no scan twin: $orphan"
    }
    error "[llength $orphans] flops have no scan twin"
  }
}

# The flop that drives a net, looking through buffers and inverters, or
# "port" when the net comes from one
proc source_flop {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return port
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || [is_flop $driver]} {
      return $driver
    }
    if {![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net "NULL"
    foreach term [$driver getITerms] {
      if {[$term isInputSignal]} {
        set net [$term getNet]
      }
    }
  }
  return ""
}

# A synchronizer's first stage samples a flop of another clock or a port.
# Synthesis often leaves an inverter or a buffer in front of it, so the
# source is traced through those.
proc first_stage {inst roots root} {
  set source [source_flop [[$inst findITerm D] getNet]]
  if {$source eq "port"} {
    return 1
  }
  if {$source eq ""} {
    return 0
  }
  set name [$source getName]
  expr {[dict exists $roots $name] && [dict get $roots $name] ne $root}
}

# Order the flops of one clock in a serpentine of columns from the scan-in
# port to the scan-out port, then wire QN to SI. The chain goes in at the head:
# whatever the scan-in port drove before now hangs on the last flop.
proc scan_stitch {scan_in scan_out clock exclude column_width} {
  set block [ord::get_db_block]
  set roots {}
  foreach inst [$block getInsts] {
    if {[is_flop $inst]} {
      dict set roots [$inst getName] [clock_root [$inst findITerm CLK]]
    }
  }

  set flops {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    if {[dict get $roots $name] ne $clock || [matches_any $name $exclude]} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
  if {[llength $flops] == 0} {
    puts "Scan chain $scan_in: no flops of $clock here"
    return 0
  }

  set in_bterm [$block findBTerm $scan_in]
  set out_bterm [$block findBTerm $scan_out]
  set from_west [expr {[[$in_bterm getBBox] xMin] <= [[$out_bterm getBBox] xMin]}]
  set width [expr {int($column_width * [$block getDbUnitsPerMicron])}]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set column [expr {$x / $width}]
    if {!$from_west} {
      set column [expr {-$column}]
    }
    set along [expr {($column % 2) ? -$y : $y}]
    lappend keyed [list $column $along $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }

  # Keep a synchronizer's first stage off the end of the chain
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![first_stage [lindex $order $index] $roots $clock]} {
      break
    }
  }
  if {$index < 0} {
    error "scan chain $scan_in: every flop is a synchronizer's first stage"
  }
  if {$index != $last} {
    set tail [lindex $order $index]
    puts "Scan chain $scan_in: [$tail getName] moved to the end, after [[lindex $order $last] getName]"
    set order [linsert [lreplace $order $index $index] end $tail]
  }

  set head_net [port_net $block $scan_in]
  set downstream {}
  foreach term [$head_net getITerms] {
    lappend downstream $term
  }
  set out_was_head [expr {[$out_bterm getNet] eq $head_net}]

  set previous $head_net
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm QN] connect $previous
    }
  }
  foreach term $downstream {
    $term disconnect
    $term connect $previous
  }
  if {$out_was_head || [constant_driven [$out_bterm getNet]]} {
    set old [$out_bterm getNet]
    $out_bterm disconnect
    $out_bterm connect $previous
    remove_dead_drivers $old
  }
  puts "Scan chain $scan_in -> $scan_out: [llength $order] flops on $clock"
  return [llength $order]
}

# A scan output that the netlist ties low, directly or through buffers
proc constant_driven {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    if {$net eq "NULL"} {
      return 1
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return [expr {[llength [$net getBTerms]] <= 1}]
    }
    set cell [[$driver getMaster] getName]
    if {[string match TIE* $cell]} {
      return 1
    }
    if {![regexp {^(BUF|HB|INV)} $cell]} {
      return 0
    }
    set net "NULL"
    foreach term [$driver getITerms] {
      if {[$term isInputSignal]} {
        set net [$term getNet]
      }
    }
  }
  return 0
}

# Remove the ties and buffers that drove a scan output and now drive nothing
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0} {
      return
    }
    set next "NULL"
    if {$driver ne ""} {
      foreach term [$driver getITerms] {
        if {[$term isInputSignal]} {
          set next [$term getNet]
        }
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $next
  }
}
