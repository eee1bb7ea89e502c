# Worst coupled paths of one level and corner, timed again without coupling, with the nets' windows and wires

set_thread_count $::env(THREADS)
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(ODB)
read_spef $::env(SPEF)

# 0 times each input of a gate on its own, as the sign-off timer does
if {[info exists ::env(JOINT_INPUTS)]} {
  set_joint_inputs $::env(JOINT_INPUTS)
}

# With SIGNOFF_SDC the session times the level plain against the sign-off
# run's written constraints and stops. That file is in ns.
set ::clock_tree_built 1
if {[info exists ::env(SIGNOFF_SDC)]} {
  set_cmd_units -time ns -capacitance fF
  read_sdc $::env(SIGNOFF_SDC)
  set_cmd_units -time ps -capacitance fF
} else {
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}

set out [open $::env(OUT) w]
proc emit {args} {
  puts $::out [join $args \t]
}

proc ps {value} {
  format %.4f $value
}

proc net_of {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  get_full_name $net
}

foreach clock [all_clocks] {
  emit clock [get_name $clock] [ps [sta::time_sta_ui [$clock period]]]
}

# Reference registers of the port budgets
proc reference {source pin} {
  emit reference $source [get_full_name $pin] [ps [get_property $pin arrival_min_rise]] \
    [ps [get_property $pin arrival_max_rise]]
}
if {[info exists ::env(SIGNOFF_SDC)]} {
  set text [read [set file [open $::env(SIGNOFF_SDC)]]]
  close $file
  foreach name [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} $text]] {
    regexp {\{([^\}]+)\}} $name -> name
    reference signoff [get_pins $name]
  }
} else {
  foreach clock [all_clocks] {
    set budget [at_mean_arrival [get_name $clock]]
    set at [lsearch $budget -reference_pin]
    if {$at >= 0} {
      reference own [lindex $budget $at+1]
    }
    emit mean [get_name $clock] [ps [mean_clock_arrival [get_name $clock]]]
  }
  foreach pin [all_registers -clock_pins] {
    emit register [get_full_name $pin] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
  }
}

# Worst slack of every end, plain
foreach side {max min} {
  foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 \
                 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    emit slack $side [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]] \
      [ps [get_property $end slack]]
  }
  emit worst plain $side [ps [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
}
if {[info exists ::env(SIGNOFF_SDC)]} {
  emit end
  close $out
  exit
}

# Worst plain path, in the sign-off report's layout
set side [expr {$::env(CHECK) eq "setup" ? "max" : "min"}]
report_checks -path_delay $side -format full_clock_expanded -fields {slew cap fanout} -digits 4

# Switching windows at each net's driver, plain
foreach net [get_nets *] {
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  set driver [lindex [concat $drivers $ports] 0]
  if {$driver eq ""} {
    continue
  }
  set cell port
  if {[llength $drivers]} {
    set cell [get_property [get_property $driver instance] ref_name]
  }
  set window {}
  foreach bound {arrival_min_rise arrival_min_fall arrival_max_rise arrival_max_fall} {
    lappend window [get_property $driver $bound]
  }
  set clocks [lmap clock [get_property $driver clock_domains] { get_name $clock }]
  emit net [get_full_name $net] [get_full_name $driver] $cell $loads [join $clocks ,] {*}$window
}

# Routed wires, in database units
set block [ord::get_db_block]
emit units [$block getDbUnitsPerMicron]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    emit layer [$layer getName] [$layer getPitch] [$layer getWidth] [$layer getDirection]
  }
}
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      emit wire [$net getName] [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
    }
  }
}

# Coupling model at default strength, all else neutral
set_signoff_aim -share 1 -early 1 -coupling 2 -stacks 0 -ports 0 -cover 1 -pins 0
foreach check {max min} {
  emit worst coupled $check [ps [sta::time_sta_ui [sta::worst_slack_cmd $check]]]
}

# A port has no clock pin, and its name no slash
proc clock_arrival {start side} {
  if {[string first / [get_full_name $start]] < 0} {
    return ""
  }
  foreach pin [get_pins -of_objects [get_property $start instance]] {
    if {[get_property $pin is_register_clock]} {
      return [ps [get_property $pin arrival_${side}_rise]]
    }
  }
  return ""
}

proc path_points {end} {
  lmap point [get_property $end points] {
    set pin [get_property $point pin]
    list [get_full_name $pin] [ps [get_property $point arrival]] [net_of $pin]
  }
}

set ends [find_timing_paths -path_delay $side -group_path_count $::env(PATHS) \
            -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
set ends [lrange [lsort -real -command {apply {{a b} {
  expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
}}} $ends] 0 $::env(PATHS)-1]

set worst {}
foreach end $ends {
  set start [get_property $end startpoint]
  set finish [get_property $end endpoint]
  set edge [expr {[$end end_transition] eq "^" ? "-rise_to" : "-fall_to"}]
  set through {}
  foreach point [lrange [get_property $end points] 1 end-1] {
    lappend through -through [get_property $point pin]
  }
  lappend worst [list $start $through $edge $finish [path_points $end] [get_property $end slack] \
                   [get_property $end required] [clock_arrival $start $side] [$end path_group_name]]
}

# The worst path in the log, with coupling and without
proc report_worst {} {
  lassign [lindex $::worst 0] start through edge finish
  report_checks -path_delay $::side -from $start {*}$through $edge $finish -fields {cap slew} -digits 1
}
report_worst

# The same paths without coupling
set_signoff_aim -off
report_worst
set index 0
foreach path $worst {
  lassign $path start through edge finish points slack required launch group
  set plain [find_timing_paths -path_delay $side -from $start {*}$through $edge $finish]
  if {[llength $plain] != 1} {
    error "path $index to [get_full_name $finish] not found without coupling"
  }
  set plain [lindex $plain 0]
  incr index
  emit path $index $::env(CHECK) [string map {" " _} $group] [get_full_name $start] [get_full_name $finish] \
    [ps $slack] [ps [get_property $plain slack]] [ps $required] [ps [get_property $plain required]] \
    $launch [clock_arrival $start $side]
  foreach point $points {
    emit point $index coupled {*}$point
  }
  foreach point [path_points $plain] {
    emit point $index plain {*}$point
  }
}
foreach check {max min} {
  emit worst after $check [ps [sta::time_sta_ui [sta::worst_slack_cmd $check]]]
}
emit end
close $out
