# Sessions of the top once its clock tree is built

# Settings of the router's own, where its make include names a file of them
proc apply_tool_settings {} {
  if {[info exists ::env(PNR_TOOL_SETTINGS)]} {
    source $::env(PNR_TOOL_SETTINGS)
  }
}

# The SDC is read after the parasitics, so that at_mean_arrival picks its
# reference register from the tree as it will be timed.
proc open_clocked_stage {stage parasitics} {
  read_timing
  read_db $::env(BUILD_DIR)/$stage.odb
  apply_tool_settings
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -signal -layer $::signal_rc_layer_routed
  set_wire_rc -clock -layer $::clock_rc_layer
  switch $parasitics {
    placement { estimate_parasitics -placement }
    global { estimate_parasitics -global_routing }
    extracted {
      extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
    }
  }
  set ::clock_tree_built 1
  read_constraints $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}

# Slews behind the test ports count at sign-off whatever their case
# analysis, while repair leaves constant nets alone. The case analysis is
# lifted while the limits are mended.
proc repair_limits {} {
  set ports [get_ports {scan_en test_mode}]
  unset_case_analysis $ports
  repair_design -case_ports -slew_margin $::slew_margin
  set_case_analysis 0 $ports
}

# Clock arrival at the slices' clock pins, at each corner
proc report_slice_clocks {} {
  foreach clock {core_clk ring_clk} {
    foreach scene {ss ff} {
      set lates {}
      foreach pin [get_pins g_slice*/$clock] {
        with_output_to_variable text [list report_arrival -scene $scene -digits 1 $pin]
        if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
          error "no rising arrival of $clock at [get_full_name $pin]"
        }
        lappend lates $late
        puts [format "Clock %s %s at %s: %.1f early, %.1f late" $clock $scene [get_full_name $pin] $early $late]
      }
      set low [tcl::mathfunc::min {*}$lates]
      set high [tcl::mathfunc::max {*}$lates]
      puts [format "Clock %s %s at the slices: %.1f to %.1f ps late, spread %.1f ps" \
        $clock $scene $low $high [expr {$high - $low}]]
    }
  }
  report_clock_latency
}

# Crossbar handshakes through the spine centre, and the reset paths
proc report_crossbar_paths {} {
  foreach {name selects grants} {
    request src_bank_select* src_ready
    response bank_rsp_engine_select* bank_rsp_pop
  } {
    puts "Handshake $name: $selects to $grants"
    report_checks -path_delay max -scenes ss -through [get_pins g_slice*/$selects] \
      -to [get_pins g_slice*/$grants] -group_path_count 8 -endpoint_path_count 1 -format end
    report_checks -path_delay max -scenes ss -through [get_pins g_slice*/$selects] \
      -to [get_pins g_slice*/$grants] -fields {fanout cap slew} -digits 1
  }
  foreach reset {core_rst_n ring_rst_n} {
    puts "Reset $reset"
    report_checks -path_delay max -scenes ss -from [get_ports $reset] -group_path_count 4 -format end
    report_checks -path_delay max -scenes ss -to [get_pins g_slice*/$reset] -group_path_count 8 \
      -endpoint_path_count 1 -format end
    report_checks -path_delay min -scenes ff -to [get_pins g_slice*/$reset] -group_path_count 8 \
      -endpoint_path_count 1 -format end
  }
}

proc report_stage {} {
  report_design_area
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  report_checks -path_delay max -scenes ss -group_path_count 10 -format end
  report_checks -path_delay min -scenes ff -group_path_count 10 -format end
  report_checks -path_delay max -scenes ss -fields {fanout cap slew input} -digits 1
  report_checks -path_delay min -scenes ff -fields {fanout cap slew input} -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_crossbar_paths
  report_slice_clocks
}
