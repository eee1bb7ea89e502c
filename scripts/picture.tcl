# Layout picture of a placed level from its DEF

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Rails and vias would hide the cells: only the supply straps on M5 and above
# are kept, in this session's copy of the layout.
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getRoutingLevel] < 5} {
        odb::dbSBox_destroy $box
      }
    }
  }
}

set die [ord::get_die_area]
set width [expr {[lindex $die 2] - [lindex $die 0]}]
save_image -resolution [expr {$width / $::env(PIXELS)}] $::env(PICTURE)
