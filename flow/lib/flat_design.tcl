# Both levels' routed netlists and parasitics in one session, with the
# slice's exceptions set again in every instance

set corner $::env(CORNER)
foreach library $::env(LIB_FILES) {
  read_liberty $library
}

read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design pbf

set slices [get_cells -filter "ref_name == pbf_slice" *]
if {[llength $slices] == 0} {
  error "the top holds no instance of pbf_slice"
}

read_spef $::env(TOP_SPEF)
foreach slice $slices {
  read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
}

# Port budgets refer to the mean clock arrival once the tree is built
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Registers of each slice instance by clock
set registers {}
foreach clock [all_clocks] {
  foreach cell [all_registers -cells -clock $clock] {
    set name [get_full_name $cell]
    set cut [string first / $name]
    if {$cut > 0} {
      dict lappend registers [list [string range $name 0 [expr {$cut - 1}]] [get_name $clock]] $cell
    }
  }
}

# Slice constraints in every instance
# The top's SDC names nothing inside a slice. Each exception of the slice's
# SDC between its two clocks is set again between the registers of those
# clocks in every instance, and its derates on library cells (the SRAM's)
# apply as they stand. Any other exception stops the session, since it
# would need its own translation.
set source [open $::env(SLICE_SDC)]
set text [string map [list "\\\n" " "] [read $source]]
close $source

set carried 0
foreach line [split $text "\n"] {
  set line [string trim $line]
  if {[regexp {^set_timing_derate\M.*\[get_lib_cells\s} $line]} {
    eval $line
    incr carried
    continue
  }
  if {![regexp {^set_(false_path|max_delay|min_delay|multicycle_path)\M} $line]} {
    continue
  }
  if {![regexp {^(\S+)\s+(.*?)\s*-from\s+\[get_clocks\s+(\w+)\]\s+-to\s+\[get_clocks\s+(\w+)\]$} $line -> command options from to]} {
    error "slice exception not between two clocks: $line"
  }
  foreach slice $slices {
    set instance [get_full_name $slice]
    foreach clock [list $from $to] {
      if {![dict exists $registers [list $instance $clock]]} {
        error "no register of $clock in $instance"
      }
    }
    $command {*}$options -from [dict get $registers [list $instance $from]] \
      -to [dict get $registers [list $instance $to]]
  }
  incr carried
}
puts "flat $corner slice constraints $carried carried into [llength $slices] instances"
