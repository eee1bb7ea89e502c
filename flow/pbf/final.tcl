# Top fill and final database, DEF and netlist

source $::env(FLOW_DIR)/lib/setup.tcl
source $::env(FLOW_DIR)/lib/checks.tcl
source $::env(FLOW_DIR)/pbf/settings.tcl

read_db $::env(BUILD_DIR)/6_3_eco.odb

# Die-edge rows
# The rows on the north and south edges are left only in the west and east
# margins, where placement is blocked and they hold end caps alone. Their
# rails, the vias on them and the caps reached 23 nm past the outline, so
# they go here, after routing, which leaves every other cell and wire as it
# was timed, with the supply pins that the rails had at the die's corners.
# The supply straps that crossed them end at the die edge.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_low [$die yMin]
set die_high [$die yMax]
set edge_rows 0
set edge_cells 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] > $die_low && [$box yMax] < $die_high} {
    continue
  }
  foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    if {[$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax] && [$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax]} {
      if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} {
        error "cell [$inst getName] stands in the die-edge row [$row getName]"
      }
      odb::dbInst_destroy $inst
      incr edge_cells
    }
  }
  odb::dbRow_destroy $row
  incr edge_rows
}

set edge_shapes 0
set clipped 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      set box [$shape getBox]
      if {[$box yMin] >= $die_low && [$box yMax] <= $die_high} {
        continue
      }
      if {![$shape isVia] && [$box yMin] < $die_low && [$box yMax] > $die_high} {
        odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] $die_low [$box xMax] $die_high [$shape getWireShapeType]
        incr clipped
      } elseif {![$shape isVia] && [$box dy] > [$box dx]} {
        error "supply wire on [[$shape getTechLayer] getName] crosses one die edge only"
      }
      odb::dbSBox_destroy $shape
      incr edge_shapes
    }
  }
  foreach pin [[$block findBTerm $net] getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box yMin] < $die_low || [$box yMax] > $die_high} {
        odb::dbBox_destroy $box
        incr edge_shapes
      }
    }
  }
}
puts "Die-edge rows: $edge_rows rows, $edge_cells end caps and $edge_shapes supply shapes removed, $clipped straps cut at the edge"

# Every row is filled, so that wells and rails run unbroken
filler_placement $fill_cells
global_connect
check_placement -verbose
check_macros
check_supplies {VDD VSS}

save_stage 6_final
write_def $::env(BUILD_DIR)/6_final.def
write_verilog -remove_cells $fill_cells $::env(BUILD_DIR)/6_final.v
