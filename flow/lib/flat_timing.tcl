# Flat timing of the whole block: the top's and the slice's routed netlists
# with each level's extracted parasitics, one corner per session

set corner $::env(CORNER)
foreach library $::env(LIB_FILES) {
  read_liberty $library
}

read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design pbf

read_spef $::env(TOP_SPEF)
for {set slice 0} {$slice < 8} {incr slice} {
  read_spef -path "g_slice\[$slice\].u_slice" $::env(SLICE_SPEF)
}

# Port budgets refer to the mean clock arrival once the tree is built
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $::env(SDC_FILE)

# Figures for the comparison with each level's own run
puts "flat $corner setup worst slack [format %.1f [sta::worst_slack -max]] ps"
puts "flat $corner setup total slack [format %.1f [sta::total_negative_slack -max]] ps"
puts "flat $corner hold worst slack [format %.1f [sta::worst_slack -min]] ps"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap} -digits 1
report_checks -path_delay min -fields {slew cap} -digits 1
