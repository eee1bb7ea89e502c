# pbf_slice, functional mode (ps, fF); the port budgets are derived in Constraints, "Slice ports"

# Clocks
create_clock -name core_clk -period 1111 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan and test off in functional mode, so that shift paths are not timed
# here.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# Engine side, straight to the top's engine ports
# Inputs keep 100 ps for the top's port buffer, a hold cell and the wire.
set engine_in [get_ports {eng_req_valid eng_req_opcode* eng_req_addr* eng_req_data* eng_req_be* eng_req_tag* eng_rsp_ready}]
set engine_out [get_ports {eng_req_ready eng_rsp_valid eng_rsp_data* eng_rsp_tag* eng_rsp_status*}]
set_input_delay {*}$core -max 600 $engine_in
set_input_delay {*}$core -min 0 $engine_in
set_output_delay {*}$core -max 550 $engine_out
set_output_delay {*}$core -min 0 $engine_out

# Crossbar handshakes, closed through the arbiters at the spine centre
# The selects start the loop and the grants end it, so the slice gets only
# 115 ps from its clock to a select pin and 205 ps from a grant pin to setup.
set select [get_ports {src_bank_select* bank_rsp_engine_select*}]
set offer [get_ports {src_valid src_payload* bank_rsp_valid bank_rsp_payload*}]
set grant [get_ports {src_ready bank_rsp_pop}]
set_output_delay {*}$core -max 963 $select
set_output_delay {*}$core -min 0 $select
set_output_delay {*}$core -max 900 $offer
set_output_delay {*}$core -min 0 $offer
set_input_delay {*}$core -max 873 $grant
set_input_delay {*}$core -min 0 $grant

# Crossbar registers at the spine centre
set spine_in [get_ports {bank_req_valid bank_req_engine* bank_req_payload* rob_wr_valid rob_wr_payload*}]
set_input_delay {*}$core -max 350 $spine_in
set_input_delay {*}$core -min 0 $spine_in
set_output_delay {*}$core -max 600 [get_ports bank_credit]
set_output_delay {*}$core -min 0 [get_ports bank_credit]

# Ring
set_input_delay {*}$ring -max 4500 [get_ports {ring_in_valid ring_in_data* ring_out_ready}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data* ring_out_ready}]
set_output_delay {*}$ring -max 4500 [get_ports {ring_out_valid ring_out_data* ring_in_ready}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data* ring_in_ready}]

# Resets and identity
set_input_delay {*}$core -max 300 [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]
set_input_delay {*}$ring -max 300 [get_ports ring_rst_n]
set_input_delay {*}$ring -min 0 [get_ports ring_rst_n]
set_input_delay {*}$core -max 555 [get_ports slice_id*]
set_input_delay {*}$core -min 0 [get_ports slice_id*]

# Test ports; chain 1 holds the ring flops
set_input_delay {*}$core -max 555 [get_ports {scan_en test_mode scan_in[0]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode scan_in[0]}]
set_output_delay {*}$core -max 555 [get_ports {scan_out[0]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0]}]
set_input_delay {*}$ring -max 555 [get_ports {scan_in[1]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$ring -max 555 [get_ports {scan_out[1]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[1]}]

# Crossings between core_clk and ring_clk
# Held data and synchronizer inputs must settle within one core period, so
# that the data is stable before the synchronized request reaches its reader.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The two clocks have no phase relation, so a hold check across them has no meaning.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
