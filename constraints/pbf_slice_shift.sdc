# pbf_slice, scan shift mode (ps, fF)

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Shift with the distributed resets held inactive, so that only the chains
# and the unscanned reset stages are timed here.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its arcs take 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# Engine side
set engine_in [get_ports {eng_req_valid eng_req_opcode* eng_req_addr* eng_req_data* eng_req_be* eng_req_tag* eng_rsp_ready}]
set engine_out [get_ports {eng_req_ready eng_rsp_valid eng_rsp_data* eng_rsp_tag* eng_rsp_status*}]
set_input_delay {*}$core -max 4000 $engine_in
set_input_delay {*}$core -min 0 $engine_in
set_output_delay {*}$core -max 4000 $engine_out
set_output_delay {*}$core -min 0 $engine_out

# Crossbar handshakes
set offer [get_ports {src_valid src_bank* src_payload* bank_rsp_valid bank_rsp_engine* bank_rsp_payload*}]
set grant [get_ports {src_ready bank_rsp_pop}]
set_output_delay {*}$core -max 4000 $offer
set_output_delay {*}$core -min 0 $offer
set_input_delay {*}$core -max 4000 $grant
set_input_delay {*}$core -min 0 $grant

# Crossbar registers at the spine centre
set spine_in [get_ports {bank_req_valid bank_req_engine* bank_req_payload* rob_wr_valid rob_wr_payload*}]
set_input_delay {*}$core -max 4000 $spine_in
set_input_delay {*}$core -min 0 $spine_in
set_output_delay {*}$core -max 4000 [get_ports bank_credit]
set_output_delay {*}$core -min 0 [get_ports bank_credit]

# Ring
set_input_delay {*}$ring -max 4000 [get_ports {ring_in_valid ring_in_data* ring_out_ready}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data* ring_out_ready}]
set_output_delay {*}$ring -max 4000 [get_ports {ring_out_valid ring_out_data* ring_in_ready}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data* ring_in_ready}]

# Resets and identity
set_input_delay {*}$core -max 4000 [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]
set_input_delay {*}$ring -max 4000 [get_ports ring_rst_n]
set_input_delay {*}$ring -min 0 [get_ports ring_rst_n]
set_input_delay {*}$core -max 4000 [get_ports slice_id*]
set_input_delay {*}$core -min 0 [get_ports slice_id*]

# Test ports; chain 1 holds the ring flops
set_input_delay {*}$core -max 4000 [get_ports {scan_en test_mode scan_in[0]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode scan_in[0]}]
set_output_delay {*}$core -max 4000 [get_ports {scan_out[0]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0]}]
set_input_delay {*}$ring -max 4000 [get_ports {scan_in[1]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$ring -max 4000 [get_ports {scan_out[1]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[1]}]

# Crossings between core_clk and ring_clk
# The functional bound of 1.1 ns plus the 4 ns port budget of this mode, since
# slice_id enters on core_clk and is read by the ring node.
set_max_delay 5111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 5111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The two clocks have no phase relation, so a hold check across them has no meaning.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
