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
# The M8 straps are narrow and dense. A via stack from M8 to a slice's M5
# strap leaves an M6 patch as tall as the M8 strap, and M6 may be at most
# 0.64 um tall. The slices' thin M5 straps then carry their current at most
# 2.16 um to a stack: with M8 every 21.6 um they alone dropped 35 mV. Straps
# every 2.16 um left no room for the wires into the slices' pins. The M9
# straps stand close enough that a bump's pad covers three of its rail.
# Vias between M8 and M9 go at a 0.114 um cut pitch, since the default array
# breaks the kit's spacing on those cuts.
set block [ord::get_db_block]
set die_height [expr {double([[$block getDieArea] dy]) / [$block getDbUnitsPerMicron]}]
set mesh8_straps [expr {int(floor(($die_height - $edge_margin_y - $mesh8_offset - $mesh8_pitch / 2 - $mesh8_width) / $mesh8_pitch)) + 1}]
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $rail_strap_width -spacing $rail_strap_spacing \
  -pitch $rail_strap_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $mesh8_width -spacing [expr {$mesh8_pitch / 2 - $mesh8_width}] \
  -pitch $mesh8_pitch -offset $mesh8_offset -number_of_straps $mesh8_straps
add_pdn_stripe -grid core -layer M9 -width $mesh9_width -spacing $mesh9_spacing \
  -pitch $mesh9_pitch -offset $mesh9_offset

# Port rows: a thin M8 pair along each edge, below the mesh, which the M9
# straps reach
set port_strap_pitch [expr {$die_height - 2 * $port_strap_offset - 2 * $port_strap_width - $port_strap_spacing}]
add_pdn_stripe -grid core -layer M8 -width $port_strap_width -spacing $port_strap_spacing \
  -pitch $port_strap_pitch -offset $port_strap_offset -number_of_straps 2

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
