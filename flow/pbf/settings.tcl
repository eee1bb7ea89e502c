# Top settings, by stage

# Floorplan
set slice_cell pbf_slice
set slice_gap 5.4
set edge_margin_x 5.4
set edge_margin_y 2.16
set spine_height 60.48
set signal_rc_layer M4

# Placement guidance at the spine
set crossbar_patterns {u_request_xbar.* u_response_xbar.*}
set grant_pins {src_ready bank_rsp_pop}
set crossbar_density 0.45
set pass_density 0.5
set pass_stage_fractions {0.333 0.667}

# Taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Port rows along the north and south edges
set port_row_clearance 2
set port_buffer BUFx4_ASAP7_75t_R
set port_strap_width 0.4
set port_strap_spacing 0.4
set port_strap_offset 0.4

# Power
set rail_strap_width 0.12
set rail_strap_spacing 0.072
set rail_strap_pitch 2.16
set mesh8_width 0.544
set mesh8_pitch 4.32
set mesh8_offset 3.24
set mesh9_width 1.6
set mesh9_spacing 1.1
set mesh9_pitch 5.4
set mesh9_offset 6.3

# Pins
set pin_hor_layers {M4 M6}
set pin_ver_layers {M5 M7}

# Scan: chains 0 to 7 run through the slices' core chains in the netlist,
# chain 8 takes the top's own core flops and chain 9 the ring flops ahead of
# the slices' ring segments.
set scan_chains {
  {scan_in[8] scan_out[8] core_clk}
  {scan_in[9] scan_out[9] ring_clk}
}
# Reset synchronizers and distribution flops (pbf_reset_tree) stay out of
# the chains, so that shifting leaves the reset levels alone.
set scan_exclude {u_reset_tree.*}
set scan_column 20.0

# Placement
set place_density 0.5
set routing_layers M2-M7
set setup_margin 20

# Clock tree and repairs after it
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set clock_root_buffer BUFx16f_ASAP7_75t_R
set clock_rc_layer M5
set clock_max_skew 15
set clock_buffer_distance 60
set slew_margin 15
set hold_margin 12
set clock_slew_goal 64

# Routing
set clock_route_layers M4-M7
set signal_rc_layer_routed M5
set route_adjustment 0.25
set route_time_limit 3600
set eco_rounds 3

# Fill of each threshold voltage, since a row's implant follows its cells
set fill_cells {}
foreach flavour {R L} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
