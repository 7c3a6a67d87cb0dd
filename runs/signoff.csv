name,figure,value
acrux_rsb,bench_cycles,5779
acrux_rsb,bench_idle_begin_ns,5629.5
acrux_rsb,bench_idle_end_ns,8629.5
acrux_rsb,bench_nack_gfps,2.4
acrux_rsb,bench_nack_latency_cycles,13
acrux_rsb,bench_virus_begin_ns,1930.7
acrux_rsb,bench_virus_end_ns,5680.7
acrux_rsb,bench_workload_begin_ns,1565.7
acrux_rsb,bench_workload_end_ns,6565.7
acrux_rsb,cell_area_um2,5362.96
acrux_rsb,core_area_um2,24406.9
acrux_rsb,die_area_um2,138306
acrux_rsb,excepted_endpoints,444
acrux_rsb,exceptions,14
acrux_rsb,hold_slack_ns,0.01273
acrux_rsb,max_delays_ns,1.25
acrux_rsb,period_ns,1.25
acrux_rsb,power_mw,465.458
acrux_rsb,setup_slack_ns,0.1265
acrux_rsb,synth_cells,24825
acrux_rsb,timed_endpoints,32064
acrux_rsb,wire_length_um,410146
acrux_rsb_900,bench_cycles,5782
acrux_rsb_900,bench_idle_begin_ns,5015.8
acrux_rsb_900,bench_idle_end_ns,7684.6
acrux_rsb_900,bench_nack_gfps,2.7
acrux_rsb_900,bench_nack_latency_cycles,13
acrux_rsb_900,bench_virus_begin_ns,1719.8
acrux_rsb_900,bench_virus_end_ns,5055.8
acrux_rsb_900,bench_workload_begin_ns,1395.1
acrux_rsb_900,bench_workload_end_ns,5843.1
acrux_rsb_900,cell_area_um2,5448.21
acrux_rsb_900,core_area_um2,24406.9
acrux_rsb_900,die_area_um2,138306
acrux_rsb_900,excepted_endpoints,444
acrux_rsb_900,exceptions,14
acrux_rsb_900,hold_slack_ns,0.011981
acrux_rsb_900,max_delays_ns,1.111
acrux_rsb_900,period_ns,1.111
acrux_rsb_900,power_mw,508.709
acrux_rsb_900,setup_slack_ns,0.072231
acrux_rsb_900,synth_cells,24505
acrux_rsb_900,timed_endpoints,32058
acrux_rsb_900,wire_length_um,416322
acrux_rsb_eco,bench_cycles,5779
acrux_rsb_eco,bench_idle_begin_ns,5629.5
acrux_rsb_eco,bench_idle_end_ns,8629.5
acrux_rsb_eco,bench_nack_gfps,2.4
acrux_rsb_eco,bench_nack_latency_cycles,13
acrux_rsb_eco,bench_virus_begin_ns,1930.7
acrux_rsb_eco,bench_virus_end_ns,5680.7
acrux_rsb_eco,bench_workload_begin_ns,1565.7
acrux_rsb_eco,bench_workload_end_ns,6565.7
acrux_rsb_eco,cell_area_um2,5374.58
acrux_rsb_eco,core_area_um2,24406.9
acrux_rsb_eco,die_area_um2,138306
acrux_rsb_eco,excepted_endpoints,444
acrux_rsb_eco,exceptions,14
acrux_rsb_eco,hold_slack_ns,0.012609
acrux_rsb_eco,max_delays_ns,1.25
acrux_rsb_eco,period_ns,1.25
acrux_rsb_eco,power_mw,465.461
acrux_rsb_eco,setup_slack_ns,0.126486
acrux_rsb_eco,synth_cells,32211
acrux_rsb_eco,timed_endpoints,32064
acrux_rsb_eco,wire_length_um,412900
acrux_rsb_metal_eco,bench_cycles,5779
acrux_rsb_metal_eco,bench_idle_begin_ns,5629.5
acrux_rsb_metal_eco,bench_idle_end_ns,8629.5
acrux_rsb_metal_eco,bench_nack_gfps,2.4
acrux_rsb_metal_eco,bench_nack_latency_cycles,13
acrux_rsb_metal_eco,bench_virus_begin_ns,1930.7
acrux_rsb_metal_eco,bench_virus_end_ns,5680.7
acrux_rsb_metal_eco,bench_workload_begin_ns,1565.7
acrux_rsb_metal_eco,bench_workload_end_ns,6565.7
acrux_rsb_metal_eco,cell_area_um2,5374.58
acrux_rsb_metal_eco,core_area_um2,24406.9
acrux_rsb_metal_eco,die_area_um2,138306
acrux_rsb_metal_eco,excepted_endpoints,444
acrux_rsb_metal_eco,exceptions,14
acrux_rsb_metal_eco,hold_slack_ns,0.012609
acrux_rsb_metal_eco,max_delays_ns,1.25
acrux_rsb_metal_eco,period_ns,1.25
acrux_rsb_metal_eco,power_mw,465.465
acrux_rsb_metal_eco,setup_slack_ns,0.126486
acrux_rsb_metal_eco,synth_cells,32227
acrux_rsb_metal_eco,timed_endpoints,32066
acrux_rsb_metal_eco,wire_length_um,414369
rsb_slice,bench_cycles,5779
rsb_slice,bench_idle_begin_ns,5629.5
rsb_slice,bench_idle_end_ns,8629.5
rsb_slice,bench_nack_gfps,2.4
rsb_slice,bench_nack_latency_cycles,13
rsb_slice,bench_virus_begin_ns,1930.7
rsb_slice,bench_virus_end_ns,5680.7
rsb_slice,bench_workload_begin_ns,1565.7
rsb_slice,bench_workload_end_ns,6565.7
rsb_slice,cell_area_um2,3754.99
rsb_slice,core_area_um2,12028.2
rsb_slice,die_area_um2,12515.8
rsb_slice,excepted_endpoints,0
rsb_slice,exceptions,2
rsb_slice,hold_slack_ns,0.011041
rsb_slice,period_ns,1.25
rsb_slice,power_mw,57.0507
rsb_slice,setup_slack_ns,0.064155
rsb_slice,synth_cells,21065
rsb_slice,timed_endpoints,23073
rsb_slice,wire_length_um,187975
rsb_slice_900,bench_cycles,5782
rsb_slice_900,bench_idle_begin_ns,5015.8
rsb_slice_900,bench_idle_end_ns,7684.6
rsb_slice_900,bench_nack_gfps,2.7
rsb_slice_900,bench_nack_latency_cycles,13
rsb_slice_900,bench_virus_begin_ns,1719.8
rsb_slice_900,bench_virus_end_ns,5055.8
rsb_slice_900,bench_workload_begin_ns,1395.1
rsb_slice_900,bench_workload_end_ns,5843.1
rsb_slice_900,cell_area_um2,3743.9
rsb_slice_900,core_area_um2,12028.2
rsb_slice_900,die_area_um2,12515.8
rsb_slice_900,excepted_endpoints,0
rsb_slice_900,exceptions,2
rsb_slice_900,hold_slack_ns,0.008245
rsb_slice_900,period_ns,1.111
rsb_slice_900,power_mw,62.2603
rsb_slice_900,setup_slack_ns,0.035709
rsb_slice_900,synth_cells,20477
rsb_slice_900,timed_endpoints,23073
rsb_slice_900,wire_length_um,197357
