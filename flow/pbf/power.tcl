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
