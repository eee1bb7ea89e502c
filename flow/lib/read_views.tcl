# Hand-off views of one level read back by the timer at one corner

source $::env(FLOW_DIR)/lib/setup.tcl

set level $::env(LEVEL)
set corner $::env(CORNER)
set views $::env(VIEW_DIR)

proc say {item text} {
  puts "views $::level $::corner $item: $text"
}

# Bits by bus: name of the bus (or the bit) to its width
proc bus_widths {directions} {
  set widths {}
  dict for {bit direction} $directions {
    if {![regexp {^(.*)\[\d+\]$} $bit -> bus]} {
      set bus $bit
    }
    dict incr widths $bus
  }
  return $widths
}

# One line per fault of a view's pins against the netlist's ports, then the counts
proc compare_pins {item ports pins} {
  set matched 0
  set faults [dict create missing 0 extra 0 direction 0 width 0]
  dict for {port direction} $ports {
    if {![dict exists $pins $port]} {
      say "$item missing" "$port ($direction)"
      dict incr faults missing
    } elseif {[dict get $pins $port] ne $direction} {
      say "$item direction" "$port netlist $direction view [dict get $pins $port]"
      dict incr faults direction
    } else {
      incr matched
    }
  }
  dict for {pin direction} $pins {
    if {![dict exists $ports $pin]} {
      say "$item extra" "$pin ($direction)"
      dict incr faults extra
    }
  }
  set port_widths [bus_widths $ports]
  set pin_widths [bus_widths $pins]
  dict for {bus width} $port_widths {
    if {[dict exists $pin_widths $bus] && [dict get $pin_widths $bus] != $width} {
      say "$item width" "$bus netlist $width view [dict get $pin_widths $bus]"
      dict incr faults width
    }
  }
  say "$item pins" "matched $matched missing [dict get $faults missing] extra [dict get $faults extra]\
    direction [dict get $faults direction] width [dict get $faults width]"
}

# Technology and cells
say "read cells" "[llength $::env(LEF_FILES)] LEF, [llength $::env(LIB_FILES)] Liberty"
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach library $::env(LIB_FILES) {
  read_liberty $library
}

# Abstract
set view_lef $views/$level.lef
say "read lef" $view_lef
read_lef $view_lef
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  error "$view_lef holds no macro $level"
}
set lef_pins {}
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies [$mterm getName]
  } else {
    dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
  }
}
say lef "macro $level class [$master getType] size [ord::dbu_to_microns [$master getWidth]]\
  x [ord::dbu_to_microns [$master getHeight]] pins [dict size $lef_pins] supply [lsort $supplies]"

# Timing model
set view_lib $views/${level}_$corner.lib
say "read lib" $view_lib
read_liberty $view_lib
set cell {}
foreach candidate [get_lib_cells */$level] {
  if {[file normalize [get_property $candidate filename]] eq [file normalize $view_lib]} {
    set cell $candidate
  }
}
if {$cell eq ""} {
  error "$view_lib holds no cell $level"
}
set lib_pins {}
set clocks {}
foreach pin [get_lib_pins [get_full_name $cell]/*] {
  set direction [get_property $pin direction]
  if {$direction in {power ground} || [$pin is_bus] || [$pin is_bundle]} {
    continue
  }
  dict set lib_pins [get_name $pin] [string map {bidirect inout tristate output} $direction]
  if {[get_property $pin is_clock]} {
    lappend clocks [get_name $pin]
  }
}
say lib "cell [get_full_name $cell] area [format %.3f [get_property $cell area]] pins [dict size $lib_pins]"
say "lib clocks" [lsort $clocks]

# Arcs by role, and the data pins that none reaches
set counts [dict create setup 0 hold 0 clock-to-output 0 combinational 0 other 0]
set constrained {}
set driven {}
foreach arcs [$cell timing_arc_sets] {
  set to [get_name [$arcs to]]
  switch -- [$arcs role] {
    setup { dict incr counts setup; dict set constrained $to setup 1 }
    hold { dict incr counts hold; dict set constrained $to hold 1 }
    "Reg Clk to Q" { dict incr counts clock-to-output; dict set driven $to 1 }
    combinational { dict incr counts combinational; dict set driven $to 1 }
    default { dict incr counts other }
  }
}
say "lib arcs" $counts
set unconstrained {}
set undriven {}
set delays {}
dict for {pin direction} $lib_pins {
  if {$direction eq "input" && $pin ni $clocks} {
    if {![dict exists $constrained $pin setup] || ![dict exists $constrained $pin hold]} {
      lappend unconstrained $pin
    }
  } elseif {$direction eq "output"} {
    if {[dict exists $driven $pin]} {
      lappend delays [get_property [get_lib_pins [get_full_name $cell]/$pin] intrinsic_delay]
    } else {
      lappend undriven $pin
    }
  }
}
say "lib inputs without setup or hold" [lsort $unconstrained]
say "lib outputs without arcs" [lsort $undriven]
if {[llength $delays] > 0} {
  say "lib output delay" "outputs [llength $delays] intrinsic min\
    [format %.1f [tcl::mathfunc::min {*}$delays]] max [format %.1f [tcl::mathfunc::max {*}$delays]] ps"
}

# Netlist
set netlist $views/$level.v
say "read netlist" $netlist
read_verilog $netlist
link_design $level
set ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
  dict set ports [$bterm getName] [string tolower [$bterm getIoType]]
}
set directions [dict values $ports]
set widths [bus_widths $ports]
set buses [dict filter $widths script {bus width} {expr {$width > 1}}]
say netlist "module $level bits [dict size $ports] ports [dict size $widths] buses [dict size $buses]\
  inputs [llength [lsearch -all $directions input]] outputs [llength [lsearch -all $directions output]]\
  inouts [llength [lsearch -all $directions inout]] instances [llength [[ord::get_db_block] getInsts]]"
compare_pins lef $ports $lef_pins
compare_pins lib $ports $lib_pins

# Parasitics
set spef $views/${level}_$corner.spef
say "read spef" $spef
read_spef -name $corner $spef

# Constraints, each mode in a scene of its own
# With clock_tree_built set, the SDC takes its port budgets from the mean
# clock arrival of the routed tree, as in sign-off.
set ::clock_tree_built 1
set libraries [concat $::env(LIB_FILES) $view_lib]

# Clocks made and ports held constant, counted as the SDC runs
rename create_clock sdc_create_clock
proc create_clock {args} {
  incr ::created
  sdc_create_clock {*}$args
}
rename set_case_analysis sdc_set_case_analysis
proc set_case_analysis {value objects} {
  foreach object $objects {
    lappend ::constants [get_full_name $object]
  }
  sdc_set_case_analysis $value $objects
}

foreach mode {func shift} {
  set_mode $mode
  define_scene $mode -mode $mode -liberty $libraries -spef $corner
  if {$mode eq "func"} {
    # A driver whose net reaches nothing has no wire to extract
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    set unloaded {}
    set loaded {}
    foreach line [split $annotation "\n"] {
      if {![regexp {^\s+(\S+)\s*$} $line -> driver]} {
        continue
      }
      # An output that the ECO left without a net has no wire at all
      set term [[ord::get_db_block] findITerm $driver]
      if {$term ne "NULL" && [$term getNet] eq "NULL"} {
        lappend unloaded $driver
        continue
      }
      set pin [get_pins -quiet $driver]
      if {$pin eq ""} {
        set pin [get_ports -quiet $driver]
      }
      set net [get_nets -quiet -of_objects $pin]
      set ends 0
      if {$net ne ""} {
        set ends [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
      }
      if {$ends > 1} {
        lappend loaded $driver
      } else {
        lappend unloaded $driver
      }
    }
    if {[regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $annotation \
           -> unannotated partial]} {
      say spef "drivers unannotated $unannotated partial $partial without loads [llength $unloaded]"
    } else {
      say spef "no annotation counts"
    }
    foreach driver $loaded {
      say "spef unannotated" $driver
    }
    foreach driver $unloaded {
      say "spef unloaded" $driver
    }
  }

  set sdc $views/${level}_$mode.sdc
  say "read sdc $mode" $sdc
  set ::created 0
  set ::constants {}
  if {[catch {read_constraints $sdc} message]} {
    say "sdc $mode" "error [string map {"\n" " "} $message]"
    continue
  }
  set sources [lmap clock [all_clocks] {
    string cat [get_name $clock] = [join [lmap source [get_property $clock sources] {get_full_name $source}] ,]
  }]
  say "sdc $mode" "create_clock $::created clocks [llength [all_clocks]] misses [llength $::constraint_misses]"
  say "sdc $mode clocks" [lsort $sources]
  say "sdc $mode constants" [lsort -unique $::constants]
  foreach miss $::constraint_misses {
    say "sdc $mode miss" $miss
  }
}

say end "read back"
