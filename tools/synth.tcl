# Synthesis of one level on the library set without SLVT

lassign $argv top out sdc
set sources [lrange $argv 3 end]
set tech build/tech
file mkdir $out

proc setting {name} {
    expr {[info exists ::env($name)] ? $::env($name) : ""}
}

set_thread_count 4

# Libraries: RVT and LVT cells at SS, the SRAM, then the views of hardened blocks
set handle [open $tech/liberty_SS.txt]
set libraries [split [string trim [read $handle]] "\n"]
close $handle
foreach library [concat $libraries [setting SYNTH_LIB]] {
    read_liberty $library
}

# Wires of the process
read_lef $tech/asap7/lef/asap7_tech_1x_201209.lef
read_lef $tech/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $tech/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $tech/asap7/lef/fakeram_256x64.lef
flow_source $tech/asap7/setRC.tcl

# Port budgets count from the mean clock arrival at the registers, so the
# tree's depth is left out at the ports.
set_layout_estimate -figures {latency 0}

# Cells barred: the platform's small drives, flops without a scan twin,
# scan flops and clock gates (those come from the RTL wrappers and the scan step)
set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_* DFFLQx4_* SDF* ICG*}

# Sources, with hardened blocks as black boxes and parameters as NAME=VALUE
foreach box [setting SYNTH_BLACKBOX] {
    read_rtl -blackbox $box
}
foreach parameter [setting SYNTH_PARAMETERS] {
    read_rtl -parameter $parameter
}
read_rtl -top $top {*}$sources

# Registers as written, with their names and polarity, for the equivalence
# and RTL checks
set_reset_inputs {core_rst_n ring_rst_n}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_gates -where_needed

# Constraints, then keep the clock gates that the RTL places
read_sdc -read_dir /opt/signoff $sdc
set gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize -effort high -stages $out/stages

# Results
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate > $out/estimate.txt
write_register_record $out/registers.txt
write_netlist $out/$top.v
