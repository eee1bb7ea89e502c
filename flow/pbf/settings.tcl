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

# Power
set rail_strap_width 0.12
set rail_strap_spacing 0.072
set rail_strap_pitch 4.32
set mesh_width 1.6
set mesh_spacing 2.0
set mesh_pitch 21.6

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
# Reset synchronizers and distribution flops (pbf_reset_tree) clear
# asynchronously and stay out of the chains.
set scan_exclude {u_reset_tree.*}
set scan_column 20.0

# Placement
set place_density 0.5
set routing_layers M2-M7
set setup_margin 20
