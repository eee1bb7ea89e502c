name,figure,value
pbf,bench_accesses_per_cycle,8
pbf,bench_read_after_clear_wait_cycles,8
pbf,bench_read_latency_cycles,10
pbf,cell_area_um2,2962.85
pbf,core_area_um2,162278
pbf,die_area_um2,162573
pbf,excepted_endpoints,0
pbf,exceptions,4
pbf,hold_slack_ns,0.008446
pbf,period_ns,1.111
pbf,power_mw,358.679
pbf,setup_slack_ns,0.00527
pbf,synth_cells,11863
pbf,timed_endpoints,17736
pbf,wire_length_um,905538
pbf_slice,bench_accesses_per_cycle,8
pbf_slice,bench_read_after_clear_wait_cycles,8
pbf_slice,bench_read_latency_cycles,10
pbf_slice,cell_area_um2,2489.94
pbf_slice,core_area_um2,14851.8
pbf_slice,die_area_um2,15116.5
pbf_slice,excepted_endpoints,550
pbf_slice,exceptions,12
pbf_slice,hold_slack_ns,0.010244
pbf_slice,max_delays_ns,6.222
pbf_slice,period_ns,1.111
pbf_slice,power_mw,41.746
pbf_slice,setup_slack_ns,0.002932
pbf_slice,synth_cells,9949
pbf_slice,timed_endpoints,20301
pbf_slice,wire_length_um,141512
