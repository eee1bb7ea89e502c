# SRAM clock branch and its figures

proc sram_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::sram_cell} {
      lappend found $inst
    }
  }
  return $found
}

proc sram_data_pins {} {
  set names [lmap inst [sram_instances] {$inst getName}]
  get_pins -of_objects [get_cells $names] -filter "direction == input && name != clk"
}

# Clock arrival at a pin, midway between early and late, as the port
# budgets count it
proc clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no core_clk arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

proc mean_arrival {pins scene} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin $scene]}]
  }
  expr {$sum / [llength $pins]}
}

# Clock pins of the registers that launch into the SRAM inputs
proc sram_launch_clock_pins {} {
  set pins {}
  foreach cell [get_fanin -to [sram_data_pins] -startpoints_only -only_cells] {
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {[llength $clock_pin] > 0} {
      lappend pins $clock_pin
    }
  }
  return $pins
}

# How much earlier the SRAMs are clocked than the registers that feed them
proc report_sram_clock {} {
  set launch [sram_launch_clock_pins]
  set sram_clocks [get_pins -of_objects [get_cells [lmap inst [sram_instances] {$inst getName}]] -filter "name == clk"]
  foreach scene {ss ff} {
    set registers [mean_arrival $launch $scene]
    set srams [mean_arrival $sram_clocks $scene]
    puts [format "SRAM clock at %s: launching registers %.1f ps (%d), SRAM pins %.1f ps, lead %.1f ps" \
      $scene $registers [llength $launch] $srams [expr {$registers - $srams}]]
  }
}

# Cells between the launching registers and the SRAM inputs, found by
# walking back from the SRAM pins to the first register or port
proc sram_input_cells {} {
  set found [dict create]
  set nets {}
  foreach inst [sram_instances] {
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [[$term getMTerm] getName] ne "clk" && [$term getNet] ne "NULL"} {
        lappend nets [$term getNet]
      }
    }
  }
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} {
        continue
      }
      set driver [$term getInst]
      if {[[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} {
        continue
      }
      dict set found [$driver getName] 1
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  dict keys $found
}
