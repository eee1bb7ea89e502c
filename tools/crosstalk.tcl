# Coupled timing of one level, or of the flat block, in one mode and corner

set_thread_count $::env(THREADS)
set scope $::env(SCOPE)
set label "$scope $::env(MODE) $::env(CORNER)"

# Design and parasitics
# A level is read from its routed database where ODB is given, else from its
# netlist. The flat block always comes from the netlists, since a session
# holds one database only.
if {$scope eq "flat"} {
  source $::env(FLOW_DIR)/lib/flat_design.tcl
} else {
  foreach library $::env(LIB_FILES) {
    read_liberty $library
  }
  if {[info exists ::env(ODB)]} {
    read_db $::env(ODB)
  } else {
    read_verilog $::env(NETLIST)
    link_design $::env(DESIGN)
  }
  read_spef $::env(SPEF)

  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}

proc report_worst {label model checks} {
  foreach check $checks {
    set side [dict get {setup max hold min} $check]
    set ends [sta::find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      error "no $check path"
    }
    set worst [lindex $ends 0]
    puts [format "crosstalk %s %s %s worst %.1f ps at %s" $label $model $check \
            [expr {[sta::worst_slack_cmd $side] * 1e12}] [get_full_name [$worst pin]]]
  }
}

# Plain, then coupled
# The router's coupling model at its default strength, with every other
# factor of set_signoff_aim held at 1 or 0, so that only coupling moves the
# figures. Keep this line as it stands, or the figures no longer compare
# with the earlier records.
# The top's engine port window, plain and coupled, for the constraints
# document; the judge reads only the lines that start with crosstalk
set engine_window [expr {$scope eq "pbf" && $::env(MODE) eq "func"}]
if {$engine_window} {
  source $::env(FLOW_DIR)/lib/timing_figures.tcl
  report_engine_ports "$scope $::env(MODE)" "$::env(CORNER) plain"
}
report_worst $label plain $::env(CHECKS)
set_signoff_aim -share 1 -early 1 -coupling 2 -stacks 0 -ports 0 -cover 1 -pins 0
report_worst $label coupling $::env(CHECKS)
if {$engine_window} {
  report_engine_ports "$scope $::env(MODE)" "$::env(CORNER) coupling"
}

foreach check $::env(CHECKS) {
  set side [dict get {setup max hold min} $check]
  report_checks -path_delay $side -format end -group_path_count 5
  report_checks -path_delay $side -fields {slew cap} -digits 1
}
puts "crosstalk $label done"
