name,figure,value
pbf,bench_accesses_per_cycle,8
pbf,bench_read_after_clear_wait_cycles,7
pbf,bench_read_latency_cycles,10
pbf,cell_area_um2,3213.62
pbf,core_area_um2,162508
pbf,die_area_um2,162508
pbf,excepted_endpoints,0
pbf,exceptions,4
pbf,hold_slack_ns,0.013819
pbf,period_ns,1.111
pbf,power_mw,359.958
pbf,setup_slack_ns,0.038895
pbf,synth_cells,11883
pbf,timed_endpoints,17736
pbf,wire_length_um,924053
pbf_slice,bench_accesses_per_cycle,8
pbf_slice,bench_read_after_clear_wait_cycles,7
pbf_slice,bench_read_latency_cycles,10
pbf_slice,cell_area_um2,2466.09
pbf_slice,core_area_um2,14845.5
pbf_slice,die_area_um2,15110.2
pbf_slice,excepted_endpoints,544
pbf_slice,exceptions,12
pbf_slice,hold_slack_ns,0.010541
pbf_slice,max_delays_ns,6.222
pbf_slice,period_ns,1.111
pbf_slice,power_mw,41.7113
pbf_slice,setup_slack_ns,0.00915
pbf_slice,synth_cells,9928
pbf_slice,timed_endpoints,20266
pbf_slice,wire_length_um,139666
