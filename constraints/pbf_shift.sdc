# pbf, scan shift mode (ps, fF)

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

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# Engine request and response
set engine_in [get_ports {eng*_req_valid eng*_req_opcode* eng*_req_addr* eng*_req_data* eng*_req_be* eng*_req_tag* eng*_rsp_ready}]
set engine_out [get_ports {eng*_req_ready eng*_rsp_valid eng*_rsp_data* eng*_rsp_tag* eng*_rsp_status*}]
set_input_delay {*}$core -max 4000 $engine_in
set_input_delay {*}$core -min 0 $engine_in
set_output_delay {*}$core -max 4000 $engine_out
set_output_delay {*}$core -min 0 $engine_out

# Pass-through
set_input_delay {*}$core -max 4000 [get_ports {pt_in_data* pt_in_ctrl*}]
set_input_delay {*}$core -min 0 [get_ports {pt_in_data* pt_in_ctrl*}]
set_output_delay {*}$core -max 4000 [get_ports {pt_out_data* pt_out_ctrl*}]
set_output_delay {*}$core -min 0 [get_ports {pt_out_data* pt_out_ctrl*}]

# Ring
set_input_delay {*}$ring -max 4000 [get_ports {ring_in_valid ring_in_data* ring_out_ready}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data* ring_out_ready}]
set_output_delay {*}$ring -max 4000 [get_ports {ring_out_valid ring_out_data* ring_in_ready}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data* ring_in_ready}]

# Resets, which reach only the unscanned reset stages in test mode
set_input_delay {*}$core -max 4000 [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]
set_input_delay {*}$ring -max 4000 [get_ports ring_rst_n]
set_input_delay {*}$ring -min 0 [get_ports ring_rst_n]

# Test ports; chain 9 runs through the ring flops
set core_test_in [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_test_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay {*}$core -max 4000 $core_test_in
set_input_delay {*}$core -min 0 $core_test_in
set_output_delay {*}$core -max 4000 $core_test_out
set_output_delay {*}$core -min 0 $core_test_out
set_input_delay {*}$ring -max 4000 [get_ports {scan_in[9]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[9]}]
set_output_delay {*}$ring -max 4000 [get_ports {scan_out[9]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[9]}]
