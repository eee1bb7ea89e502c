# Estimate of coupling on the routed layout: the worst slack of each check
# with plain delays, then with the router's coupling model (-coupling 2, its
# estimate of wires that switch nearby) and every other factor of
# set_signoff_aim held at 1 or 0, so that only coupling moves the figures.

set_thread_count $::env(THREADS)
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(ODB)
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set label "$::env(DESIGN) $::env(CORNER)"
proc report_worst {label model} {
  foreach {side check} {max setup min hold} {
    puts [format "crosstalk %s %s %s worst %.1f ps" $label $model $check [expr {[sta::worst_slack_cmd $side] * 1e12}]]
  }
}

report_worst $label plain
set_signoff_aim -share 1 -early 1 -coupling 2 -stacks 0 -ports 0 -cover 1 -pins 0
report_worst $label coupling
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
report_checks -path_delay max -fields {slew cap} -digits 1
