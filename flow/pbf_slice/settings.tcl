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
set strap_pitch 2.16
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
# Reset distribution flops (pbf_reset_pipe) stay out of the chains; the flat
# netlist names them by instance only.
set scan_exclude {u_core_reset.* u_ring_reset.*}
set scan_column 10.0

# Placement
set place_density 0.62
set routing_layers M2-M5
set setup_margin 20

# Clock tree
set cts_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_setup_margin 20
set hold_margin 10

# SRAM clock branch, from the root of the tree. RVT buffers put the SRAMs
# about 50 ps (ss) ahead of their launching registers; LVT ones made it 90.
set sram_clock_trunk_buffer BUFx12f_ASAP7_75t_R
set sram_clock_buffer BUFx16f_ASAP7_75t_R

# Select registers: the window between setup at ss and hold at ff is about
# 25 ps wide. A select has 148 ps from the reference clock, less 33 ps of
# uncertainty, and its register and inverter take about 83 ps at ss. The
# target counts from this stage's estimate of the reference clock. Routed, a
# target 20 ps before it gave +20.3 ps of setup and +1.9 ps of hold on the
# selects (runs/route_slice_5.rst), so the target is 8 ps before it.
set select_clock_lag -8
set select_clock_buffers {BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx6f_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R}

# The DC clock gates need about 30 ps more enable setup than the plain ones
set dont_use_cells {ICGx*DC_*}

# Route and ECO
# The ECO times extracted wires, which sign-off's extraction matches within
# about 2 ps, so its hold margin is smaller than that of the stages before.
set route_setup_margin 10
set eco_setup_margin 5
set eco_hold_margin 3
set engine_input_margin 40

# Port buffers, but for the clocks, which get their trees
set port_buffer BUFx4f_ASAP7_75t_L
set unbuffered_ports {core_clk ring_clk}

# Fill, in both flavours, since a gap beside an LVT cell takes an LVT filler
set fill_cells {}
foreach flavour {R L} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
