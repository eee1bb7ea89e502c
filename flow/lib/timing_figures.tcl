# Worst and total slack of each path group, in the lines the flat-timing check reads

proc clock_name {clock} {
  if {$clock eq "NULL"} {
    return ""
  }
  return [get_name $clock]
}

# One line per group and check, then the paths between two clocks that no
# exception covers. Slacks are in ps, totals count failing ends only.
proc report_figures {label corner} {
  foreach {side check} {max setup min hold} {
    set worst {}
    set total {}
    set ends {}
    set open_crossings 0
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 1000000000 \
                   -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set group [string map {" " _} [$end path_group_name]]
      set slack [sta::time_sta_ui [$end slack]]
      dict incr ends $group
      if {![dict exists $worst $group] || $slack < [dict get $worst $group]} {
        dict set worst $group $slack
      }
      if {![dict exists $total $group]} {
        dict set total $group 0.0
      }
      if {$slack < 0} {
        dict set total $group [expr {[dict get $total $group] + $slack}]
      }
      set launch [clock_name [$end startpoint_clock]]
      set capture [clock_name [$end target_clk]]
      if {$launch ne "" && $capture ne "" && $launch ne $capture && ![$end is_path_delay]} {
        incr open_crossings
      }
    }
    foreach group [lsort [dict keys $ends]] {
      puts [format "%s %s %s %s worst %.1f ps total %.1f ps ends %d" $label $corner $group $check \
              [dict get $worst $group] [dict get $total $group] [dict get $ends $group]]
    }
    puts "$label $corner $check open crossings $open_crossings"
  }
}

# Worst slack of each engine's ports, for the window that the engine side must meet
proc report_engine_ports {label corner} {
  for {set engine 0} {$engine < 8} {incr engine} {
    set inputs [get_ports -quiet [list eng${engine}_req_* eng${engine}_rsp_ready]]
    set inputs [filter_ports input $inputs]
    set outputs [filter_ports output [get_ports -quiet [list eng${engine}_req_ready eng${engine}_rsp_*]]]
    if {[llength $inputs] == 0 || [llength $outputs] == 0} {
      error "no ports of engine $engine"
    }
    foreach {side check} {max setup min hold} {
      foreach {direction ports option} [list in $inputs -from out $outputs -to] {
        set worst {}
        foreach path [sta::find_timing_paths $option $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
          set slack [sta::time_sta_ui [$path slack]]
          if {$worst eq {} || $slack < $worst} {
            set worst $slack
          }
        }
        if {$worst eq {}} {
          error "no $check path $option the ports of engine $engine"
        }
        puts [format "%s %s port eng%d %s %s worst %.1f ps" $label $corner $engine $direction $check $worst]
      }
    }
  }
}

proc filter_ports {direction ports} {
  set kept {}
  foreach port $ports {
    if {[get_property $port direction] eq $direction} {
      lappend kept $port
    }
  }
  return $kept
}
