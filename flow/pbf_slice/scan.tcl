# Slice scan chains, stitched by location

source $::env(FLOW_DIR)/lib/setup.tcl
source $::env(FLOW_DIR)/lib/scan.tcl
source $::env(FLOW_DIR)/pbf_slice/settings.tcl

read_db $::env(BUILD_DIR)/4_1_global.odb
set block [ord::get_db_block]

foreach chain $scan_chains {
  lassign $chain scan_in scan_out clock
  if {[scan_stitch $scan_in $scan_out $clock $scan_exclude $scan_column] == 0} {
    error "scan chain $scan_in has no flops"
  }
}

# The flop that drives a net, looking through buffers and inverters, or
# the port when the net comes from one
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

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}

proc first_stage_of {inst clock} {
  set source [source_flop [[$inst findITerm D] getNet]]
  expr {$source eq "port" || ($source ne "" && [clock_root [$source findITerm CLK]] ne $clock)}
}

# A synchronizer's first stage can still end up last when an inverter stands
# between it and the flop of the other clock, which scan_stitch does not look
# through. The nearest flop to the end that samples its own clock is then
# taken out of its place and hung at the end.
foreach chain $scan_chains {
  lassign $chain scan_in scan_out clock
  set out_bterm [$block findBTerm $scan_out]
  set last_net [$out_bterm getNet]
  set last [net_driver $last_net]
  set candidate $last
  while {[first_stage_of $candidate $clock]} {
    set candidate [net_driver [[$candidate findITerm SI] getNet]]
    if {$candidate eq "" || ![is_flop $candidate]} {
      error "scan chain $scan_in: no flop of its own clock to end it"
    }
  }
  if {$candidate eq $last} {
    continue
  }
  set ahead_net [[$candidate findITerm SI] getNet]
  set candidate_net [[$candidate findITerm QN] getNet]
  foreach term [$candidate_net getITerms] {
    if {[[$term getMTerm] getName] eq "SI"} {
      $term disconnect
      $term connect $ahead_net
    }
  }
  [$candidate findITerm SI] disconnect
  [$candidate findITerm SI] connect $last_net
  $out_bterm disconnect
  $out_bterm connect $candidate_net
  puts "Scan chain $scan_in: [$candidate getName] moved to the end, after [$last getName]"
}

save_stage 4_2_scan
