name,figure,value
rsb_slice,bench_cycles,5523
rsb_slice,bench_idle_begin_ns,4989.5
rsb_slice,bench_idle_end_ns,7989.5
rsb_slice,bench_nack_gfps,2.4
rsb_slice,bench_nack_latency_cycles,13
rsb_slice,bench_virus_begin_ns,1930.7
rsb_slice,bench_virus_end_ns,5680.7
rsb_slice,bench_workload_begin_ns,1565.7
rsb_slice,bench_workload_end_ns,6565.7
rsb_slice,cell_area_um2,3778.52
rsb_slice,core_area_um2,12028.2
rsb_slice,die_area_um2,12515.8
rsb_slice,excepted_endpoints,0
rsb_slice,exceptions,2
rsb_slice,hold_slack_ns,0.010271
rsb_slice,period_ns,1.25
rsb_slice,power_mw,59.0627
rsb_slice,setup_slack_ns,0.07608
rsb_slice,synth_cells,21065
rsb_slice,timed_endpoints,23073
rsb_slice,wire_length_um,187232
