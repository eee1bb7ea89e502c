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
