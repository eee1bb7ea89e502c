# Picture of the routed top from its DEF

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# The M8/M9 mesh and the fill would hide the cells and the signal wires, so
# this session's copy loses the supply wires and the fill.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match "FILLER_*" [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}

set die [ord::get_die_area]
set width [expr {[lindex $die 2] - [lindex $die 0]}]
save_image -resolution [expr {$width / $::env(PIXELS)}] $::env(PICTURE)
