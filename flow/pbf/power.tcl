# Top power grid: an M8/M9 mesh over the die, via stacks down to the slices'
# M5 straps, and M1/M2 rails with M5 straps in the spine

source $::env(FLOW_DIR)/lib/setup.tcl
source $::env(FLOW_DIR)/pbf/settings.tcl

read_db $::env(BUILD_DIR)/1_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Spine rails and mesh
# Vias between M8 and M9 go at a 0.114 um cut pitch, since the default array
# breaks the kit's spacing on those cuts.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $rail_strap_width -spacing $rail_strap_spacing \
  -pitch $rail_strap_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4}]

# Port rows: a thin M8 pair along each edge, which the M9 straps reach
set block [ord::get_db_block]
set die_height [expr {double([[$block getDieArea] dy]) / [$block getDbUnitsPerMicron]}]
set port_strap_pitch [expr {$die_height - 2 * $port_strap_offset - 2 * $port_strap_width - $port_strap_spacing}]
add_pdn_stripe -grid core -layer M8 -width $port_strap_width -spacing $port_strap_spacing \
  -pitch $port_strap_pitch -offset $port_strap_offset -number_of_straps 2

# Spine: M8 pairs halfway between those of the mesh. The spine's cells draw
# their current through thin M5 straps, and with the mesh alone the crossbar
# at its centre read 2.5% of drop.
set dbu [$block getDbUnitsPerMicron]
set spine_y0 0.0
set spine_y1 $die_height
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_cell} {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
      set spine_y1 [expr {min($spine_y1, double([$box yMin]) / $dbu)}]
    } else {
      set spine_y0 [expr {max($spine_y0, double([$box yMax]) / $dbu)}]
    }
  }
}
set pair_height [expr {2 * $mesh_width + $mesh_spacing}]
set spine_offset [expr {$mesh_pitch / 4 + $mesh_pitch / 2}]
while {$spine_offset - $mesh_width / 2 < $spine_y0} {
  set spine_offset [expr {$spine_offset + $mesh_pitch}]
}
set spine_pairs [expr {int(floor(($spine_y1 - $spine_offset + $mesh_width / 2 - $pair_height) / $mesh_pitch)) + 1}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_pitch -offset $spine_offset -number_of_straps $spine_pairs

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Slices: stacks from the mesh to their M5 supply pins
# The V6 cuts of a stack also take a 0.078 um pitch, for the same reason.
define_pdn_grid -name slices -macro -cells $slice_cell -voltage_domains CORE
add_pdn_connect -grid slices -layers {M5 M8} -cut_pitch 0.078

pdngen

save_stage 2_power
