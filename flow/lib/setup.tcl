# Libraries, corners and wire estimates for both levels

set_thread_count $::env(THREADS)

proc read_physical {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
}

proc read_timing {} {
  define_corners ss ff
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner ss $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner ff $lib
  }
}

# Every get_* of the SDC must find something, so that a stale constraint
# stops the flow instead of vanishing with a warning.
proc read_constraints {sdc} {
  set ::constraint_misses {}
  foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename ::$command ::sdc_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      set found [sdc_COMMAND {*}$args]
      if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
        lappend ::constraint_misses "COMMAND $args"
      }
      return $found
    }]
  }
  set status [catch {read_sdc $sdc} message]
  foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename ::$command {}
    rename ::sdc_$command ::$command
  }
  if {$status} {
    error $message
  }

  # Margins for placement with ideal clocks
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
}

proc set_wire_estimates {signal_layer} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -signal -layer $signal_layer
  set_wire_rc -clock -layer M5
}

proc open_stage {stage} {
  read_timing
  read_db $::env(BUILD_DIR)/$stage.odb
  read_constraints $::env(SDC_FILE)
}

proc save_stage {stage} {
  write_db $::env(BUILD_DIR)/$stage.odb
}

# Libraries of one corner (ss, tt or ff) alone, for a view of that corner
proc read_corner_libraries {corner} {
  set libraries [dict create ss $::env(SLOW_LIB_FILES) tt $::env(TYPICAL_LIB_FILES) ff $::env(FAST_LIB_FILES)]
  foreach library [dict get $libraries $corner] {
    read_liberty $library
  }
}

# A copy of the SDC without set_driving_cell, for the timing views. A
# driving cell on the clock port would be counted into every arc.
proc write_view_sdc {sdc copy} {
  set source [open $sdc]
  set target [open $copy w]
  foreach line [split [read $source] "\n"] {
    if {![string match "set_driving_cell*" [string trim $line]]} {
      puts $target $line
    }
  }
  close $source
  close $target
}
