# One level alone on its routed netlist, parasitics and own SDC, as the flat session counts it

source $::env(FLOW_DIR)/lib/timing_figures.tcl

foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

report_figures $::env(DESIGN) $::env(CORNER)
if {$::env(DESIGN) eq "pbf"} {
  report_engine_ports $::env(DESIGN) $::env(CORNER)
  foreach clock {core_clk ring_clk} {
    puts [format "%s %s clock %s mean arrival %.1f ps" $::env(DESIGN) $::env(CORNER) $clock [mean_clock_arrival $clock]]
  }
}
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
