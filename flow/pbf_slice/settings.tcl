# Slice settings, by stage

# Floorplan
set utilization_target 0.53
set core_rows 428
set core_space 0.54
set min_core_width 112.0
set signal_rc_layer M3

# SRAM block: two bands of two mirrored pairs at the north-west corner
set sram_cell fakeram_256x64
set sram_channel 9.0
set sram_pair_gap 1.0
set sram_band_gap 2.0
set sram_halo 1.0
set channel_density 60

# Taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Power
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 4.32
set strap_offset 1.0

# Pins
set pin_hor_layers M4
set pin_ver_layers M5
set clock_zone 8.0
set side_pin_span {4.0 26.0}

# Scan: chain 0 on the core clock, chain 1 on the ring clock
set scan_chains {
  {scan_in[0] scan_out[0] core_clk}
  {scan_in[1] scan_out[1] ring_clk}
}
# Reset distribution flops (pbf_reset_pipe) clear asynchronously and stay
# out of the chains; the flat netlist names them by instance only.
set scan_exclude {u_core_reset.* u_ring_reset.*}
set scan_column 10.0

# Placement
set place_density 0.62
set routing_layers M2-M5
set setup_margin 20
